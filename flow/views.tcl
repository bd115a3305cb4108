source flow/settings.tcl

# One corner a session, because with several corners loaded the fast view takes the slow
# corner's clock-to-output and would hide hold misses at the chip level.
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
file mkdir $views_dir

read_layouts
foreach lib [set ${corner}_libs] { read_liberty $lib }
read_db $results_dir/7_final.odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock port would be counted into every arc of the view, so the view is
# written from a copy of the constraints without set_driving_cell.
set clean_sdc $views_dir/func_${corner}_nodrive.sdc
set in [open constraints/func.sdc]
set out [open $clean_sdc w]
while {[gets $in line] >= 0} {
    if {[string match "set_driving_cell*" [string trim $line]]} continue
    puts $out $line
}
close $in
close $out
set ::clock_tree_built 1
read_sdc $clean_sdc
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules

# VIEWS
write_spef $views_dir/$design_top.$corner.spef
write_timing_model -library_name ${design_top}_$corner $views_dir/$design_top.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    write_verilog $views_dir/$design_top.v
    file copy -force constraints/func.sdc $views_dir/$design_top.func.sdc
    file copy -force constraints/shift.sdc $views_dir/$design_top.shift.sdc
    file copy -force $pin_order_file $views_dir/$design_top.pins
}
