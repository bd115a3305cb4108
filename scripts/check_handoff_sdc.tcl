source flow/settings.tcl

set sdc_file   $::env(SDC_CHECK_SDC)
set slack_file $::env(SDC_CHECK_SLACKS)
set reference  [expr {[info exists ::env(SDC_CHECK_REFERENCE)] ? $::env(SDC_CHECK_REFERENCE) : ""}]

read_libraries
read_verilog $::env(SDC_CHECK_NETLIST)
link_design $design_top
# Each corner is named, because a read_spef without a corner annotates only the first one.
if {[info exists ::env(SDC_CHECK_SPEF)]} {
    foreach scene {slow fast} { read_spef -corner $scene $::env(SDC_CHECK_SPEF) }
}

# CONSTRAINTS
# A warning from the reader fails the file, because an object that matches nothing is only a
# warning. The source constraints need the tree flag, and the hand-off ones carry no variables.
set failures {}
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$status} { lappend failures "$sdc_file does not read: $message" }
foreach line [split $said \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend failures "$sdc_file: $line" }
}

# CLOCKS AND PORTS WITHOUT DELAYS
set lines {}
set clock_ports {}
foreach clock [all_clocks] {
    set sources [get_full_name [get_property $clock sources]]
    lappend clock_ports {*}$sources
    lappend lines "clock [get_name $clock] $sources [format %.4f [get_property $clock period]] propagated [get_property $clock is_propagated]"
}
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set said [sta::redirect_string_end]
set kind ""
foreach line [split $said \n] {
    if {[regexp {missing set_(input|output)_delay} $line -> kind]} continue
    if {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} { lappend lines "delay $kind $name missing" }
}

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each output, at each corner.
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach scene {slow fast} {
        foreach side {max min} {
            set ends [find_timing_paths $option $port -path_delay $side -scenes $scene]
            set slack [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
            lappend lines "port $name $scene $side $slack"
        }
    }
}
set out [open $slack_file w]
puts $out [join $lines \n]
close $out

# COMPARISON WITH THE SOURCE
# The source's procedure picks the register nearest the mean arrival again in each session, and in
# this timer that may be another register a fraction of a picosecond away, so slacks agree to 1 ps.
set tolerance 0.001
if {$reference ne ""} {
    set in [open $reference]
    set expected [split [string trim [read $in]] \n]
    close $in
    set found {}
    foreach line $lines { dict set found [lrange $line 0 end-1] [lindex $line end] }
    set wanted {}
    foreach line $expected { dict set wanted [lrange $line 0 end-1] [lindex $line end] }
    dict for {key value} $wanted {
        if {![dict exists $found $key]} {
            lappend failures "[join $key]: missing, source $value"
        } elseif {[dict get $found $key] ne $value && (![string is double -strict [dict get $found $key]]
                  || ![string is double -strict $value] || abs([dict get $found $key] - $value) > $tolerance)} {
            lappend failures "[join $key]: [dict get $found $key], source $value"
        }
    }
    dict for {key value} $found {
        if {![dict exists $wanted $key]} { lappend failures "[join $key]: $value, not in the source" }
    }
    if {[info commands at_mean_arrival] ne ""} { lappend failures "$sdc_file loads the sign-off's SDC procedures" }
}

foreach failure $failures { puts "FAIL $failure" }
puts "handoff sdc $sdc_file: [llength $lines] items, [llength $failures] failed"
if {[llength $failures]} { exit 1 }
