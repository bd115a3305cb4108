# LIBRARIES
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach liberty $::env(POWER_LIBS) {
    read_liberty $liberty
}

# DESIGN
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# A routed design has its clock tree, so its clocks are propagated.
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
    set spef $::env(POWER_SPEF)
}
set ::clock_tree_built [expr {$spef ne ""}]
foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
}

# PARASITICS
# Without a SPEF the nets carry only their pin loads, since the libraries name no default wire
# load, so switching power before layout is low.
if {$spef ne ""} {
    read_spef $spef
}

# PORT ACTIVITY
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
read_saif -scope $scope $activity

# NET ACTIVITY
# The simulator records nets, not the pins of library cells, and the SAIF reader takes pins only.
# Each net of the scope therefore hands its toggle count and duty to every pin on it.
set stream [open $activity]
set path {}
set inside [split $scope /]
lappend inside NET
set duration 0
set tick_ns 0.0
set unknown 0
set rows [dict create]
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns|us)\)} $line -> value unit]} {
        set tick_ns [expr {$value * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION\s+([0-9]+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {[regexp {^\((\S+) \(T0 [0-9]+\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)} $line -> name high x toggles]} {
        if {$path eq $inside} {
            dict set rows [string map {\\ {}} $name] [list $toggles $high]
            set unknown [expr {$unknown + $x}]
        }
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    }
}
close $stream
if {$duration == 0 || $tick_ns == 0.0 || [dict size $rows] == 0} {
    error "no net activity under $scope in $activity"
}
set window_ns [expr {$duration * $tick_ns}]

set matched 0
set missing 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $rows $name]} {
        incr missing
        continue
    }
    lassign [dict get $rows $name] toggles high
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / $duration}]
    }
    incr matched
}

# REPORTS
set report $::env(POWER_REPORT)
set summary [open $report.activity w]
puts $summary "window_ns [format %.1f $window_ns]"
puts $summary "nets_simulated [dict size $rows]"
puts $summary "nets_matched $matched"
puts $summary "nets_unmatched $missing"
puts $summary "unknown_share [format %.4f [expr {double($unknown) / ($duration * [dict size $rows])}]]"
close $summary
report_activity_annotation > $report.annotation
report_power -digits 4 > $report
set memories [get_cells -quiet * -filter "is_memory == 1"]
report_power -digits 4 -instances [get_cells -quiet * -filter "is_memory == 0"] > $report.instances
if {[llength $memories] > 0} {
    report_power -digits 4 -instances $memories > $report.macros
}
