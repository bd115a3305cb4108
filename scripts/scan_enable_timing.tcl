# Timing of scan_en and scan_mode to their pins, which both modes hold by case analysis, so that no
# other report times them. Reads SCAN_TIMING_DB and SCAN_TIMING_CORNER (slow or fast, one corner
# a session) and writes SCAN_TIMING_FILE. The shift mode's clocks and extracted parasitics.
source flow/settings.tcl

set report_file $::env(SCAN_TIMING_FILE)
set corner $::env(SCAN_TIMING_CORNER)
if {$corner ni {slow fast}} { error "scan_enable_timing: corner must be slow or fast, not $corner" }
read_layouts
define_corners $corner
foreach lib [set ${corner}_libs] { read_liberty -corner $corner $lib }
read_db $::env(SCAN_TIMING_DB)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules

set ports {scan_en scan_mode}
unset_case_analysis [get_ports $ports]

# DELAYS
# First each port changes at time 0, so that arrivals are the delays from the port to the pins.
set_input_delay 0.0 -clock clk_core [get_ports $ports]

set out [open $report_file w]
puts $out "corner $corner"
puts $out "shift_period_ns [get_property [get_clocks clk_core] period]"
set all_sinks {}
foreach port $ports {
    # Every pin that the port's net or its buffer tree reaches, through buffers and inverters.
    set front [list [get_nets -of_objects [get_ports $port]]]
    set sinks {}
    set tree_cells 0
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $pin]
                set lib_cell [get_lib_cells -of_objects $cell]
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                    incr tree_cells
                    foreach out_pin [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next [get_nets -of_objects $out_pin]
                    }
                } else {
                    lappend sinks $pin
                }
            }
        }
        set front $next
    }
    if {[llength $sinks] == 0} { error "scan_enable_timing: $port reaches no pin" }
    set worst_arrival 0.0
    set best_arrival 1e9
    set worst_slew 0.0
    set worst_pin ""
    set slew_pin ""
    foreach pin $sinks {
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        set arrival [expr {max($rise, $fall)}]
        set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$arrival > $worst_arrival} { set worst_arrival $arrival; set worst_pin [get_full_name $pin] }
        if {$early < $best_arrival} { set best_arrival $early }
        if {$slew > $worst_slew} { set worst_slew $slew; set slew_pin [get_full_name $pin] }
    }
    puts $out "${port}_pins [llength $sinks]"
    puts $out "${port}_tree_cells $tree_cells"
    puts $out "${port}_latest_arrival_ns [format %.3f $worst_arrival] at $worst_pin"
    puts $out "${port}_earliest_arrival_ns [format %.3f $best_arrival]"
    puts $out "${port}_worst_transition_ns [format %.3f $worst_slew] at $slew_pin"
    dict set all_sinks $port $sinks
}

# CLOCK ARRIVALS
# The clock pins of all registers, both clocks, at the same corner.
set latest_clock 0.0
set earliest_clock 1e9
foreach pin [all_registers -clock_pins] {
    foreach edge {max_rise min_rise} {
        set time [get_property $pin arrival_$edge]
        if {$time eq "" || $time > 1e6 || $time < -1e6} continue
        if {$edge eq "max_rise" && $time > $latest_clock} { set latest_clock $time }
        if {$edge eq "min_rise" && $time < $earliest_clock} { set earliest_clock $time }
    }
}
puts $out "register_clock_arrival_ns [format %.3f $earliest_clock] to [format %.3f $latest_clock]"

# THE SCAN INPUTS' BUDGET
# Then each port gets the scan inputs' budget of the shift mode, from 0 to 16 ns after the mean
# clock arrival at the registers, and the worst setup and hold of its pins against the shift clock.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 16.0 [get_ports $ports]
set_input_delay {*}$outside -min 0.0 [get_ports $ports]
puts $out "scan_input_budget_ns 0.0 16.0"
foreach port $ports {
    foreach kind {max min} {
        set paths [find_timing_paths -from [get_ports $port] -path_delay $kind -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} { error "scan_enable_timing: no $kind path from $port" }
        set path [lindex $paths 0]
        set check [expr {$kind eq "max" ? "setup" : "hold"}]
        puts $out "${port}_${check}_slack_ns [format %.3f [get_property $path slack]] at [get_full_name [get_property $path endpoint]]"
    }
}
close $out
