# Setup of the memory self-test's paths beside the functional ones at the slow corner in func:
# the SRAMs' BIST inputs against their functional inputs, the read data into the capture
# registers (one path for a test read and a functional read, both timed by the A_CLK arcs), and
# the compare from the capture registers to the sequencers' flags. Reads MBIST_TIMING_DB and
# writes MBIST_TIMING_FILE, with extracted parasitics.
source flow/settings.tcl

set report_file $::env(MBIST_TIMING_FILE)
read_layouts
define_corners slow
foreach lib $slow_libs { read_liberty -corner slow $lib }
read_db $::env(MBIST_TIMING_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules

proc worst {pins} {
    if {[llength $pins] == 0} { error "mbist_timing: no pins" }
    set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    if {[llength $path] == 0} { error "mbist_timing: no timed path to [llength $pins] pins" }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

set out [open $report_file w]
puts $out "corner slow mode func period_ns [get_property [get_clocks clk_core] period]"
puts $out "group pins worst_setup_ns from to"
foreach {group pattern} {
    burst_functional_inputs  {A_MEN A_WEN A_REN A_ADDR* A_DIN*}
    burst_bist_inputs        {A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN*}
    metric_functional_inputs {A_MEN A_WEN A_REN A_ADDR* A_DIN*}
    metric_bist_inputs       {A_BIST_MEN A_BIST_WEN A_BIST_REN A_BIST_ADDR* A_BIST_DIN*}
} {
    set macros [get_cells -quiet [expr {[string match burst_* $group] ? "u_burst_buffer.u_bb*.u_macro" : "u_trellis_detector.u_mb*.u_macro"}]]
    if {[llength $macros] == 0} { error "mbist_timing: no macros for $group" }
    set pins {}
    foreach macro $macros {
        foreach name $pattern { lappend pins {*}[get_pins -quiet [get_full_name $macro]/$name] }
    }
    lassign [worst $pins] slack from to
    puts $out [format "%s %d %.3f %s %s" $group [llength $pins] $slack $from $to]
}

# The capture registers load A_DOUT after a read of either port.
foreach {group prefix} {burst_read_capture u_burst_buffer.u_bb* metric_read_capture u_trellis_detector.u_mb*} {
    set pins [get_pins -quiet "$prefix.capture*/D"]
    lassign [worst $pins] slack from to
    puts $out [format "%s %d %.3f %s %s" $group [llength $pins] $slack $from $to]
}

# The compares end at the sequencers' flags.
foreach {group prefix} {burst_compare u_memory_bist.u_sequencer_bb.flags* metric_compare u_memory_bist.u_sequencer_mb.flags*} {
    set pins [get_pins -quiet "$prefix/D"]
    lassign [worst $pins] slack from to
    puts $out [format "%s %d %.3f %s %s" $group [llength $pins] $slack $from $to]
}
close $out
