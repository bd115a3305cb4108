# Run by tools.mk; every input arrives in the environment
set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set stages   $::env(SYNTH_STAGES)
set hints    $::env(SYNTH_HINTS)

# LIBRARIES
# Standard cells come first because the first library sets the units.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# The library bars its clock gate, which the RTL instantiates and the inferred gates use.
unset_dont_use $::env(SYNTH_CLOCK_GATE)
read_lef -tech $::env(SYNTH_TECH_LEF)
set_thread_count $::env(SYNTH_THREADS)

# DESIGN RULES
# Registers keep their names and polarity so the RTL check and eqcheck pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart until the netlist is written, so cells carry their unit's path.
set_keep_hierarchy {*}$::env(SYNTH_UNITS)

# CLOCK GATES
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# SOURCES
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) { lappend parameters -parameter $assignment }
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) { read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc }

synthesize -stages $stages

# The hints tell eqcheck which enables became clock gates; they include the stages.
write_hints $hints

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_hierarchy.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
report_estimate > $out_dir/synth_estimate.rpt
write_register_record -flat $out_dir/synth_registers.tsv

write_netlist -flat -paths $out_dir/$top.v
