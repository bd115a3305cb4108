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

# CELL ROLES
# Each cell's role, for the split of the top's power: clock gates and flops by their library
# cells, then the clock tree, the port buffers and the rest.
set corner [sta::cmd_corner]
set roles [dict create]
set flops {}
foreach cell [get_cells * -filter "is_memory == 0"] {
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $library_cell is_clock_gate]} {
        dict set roles [get_full_name $cell] clock_gate
    } elseif {[get_property $library_cell is_sequential]} {
        dict set roles [get_full_name $cell] flop
        # Spare flops have their clock pins tied, so they have no clock share to report.
        if {![string match spare_* [get_full_name $cell]]} { lappend flops $cell }
    }
}

# CLOCK NETS
# Switching power is booked to a net's driver and is proportional to the net's whole load, pins
# and wire, so the flops' clock pins take their share of it by capacitance.
set clock_nets [open $report.clock_nets w]
puts $clock_nets "driver net flop_pins flop_pin_cap pin_cap wire_cap net_cap"
foreach net [get_nets *] {
    set drivers {}
    set flop_pins 0
    set flop_cap 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[get_property $pin direction] eq "output"} {
            if {[sta::is_clock $pin]} {
                lappend drivers $cell
            }
        } elseif {[get_property $pin is_register_clock] && [dict exists $roles $cell]
                  && [dict get $roles $cell] eq "flop"} {
            incr flop_pins
            set flop_cap [expr {$flop_cap + [[$pin liberty_port] capacitance $corner max]}]
        }
    }
    foreach driver $drivers {
        if {![dict exists $roles $driver]} {
            dict set roles $driver clock_tree
        }
        puts $clock_nets [format "%s %s %d %.6e %.6e %.6e %.6e" $driver [get_full_name $net] $flop_pins $flop_cap \
            [$net pin_capacitance $corner max] [$net wire_capacitance $corner max] [$net capacitance $corner max]]
    }
}
close $clock_nets

# PORT BUFFERS
# A port buffer is a cell on a port's net, or a buffer that passes a port's signal on its own to
# such a cell. The hold buffers of the outputs sit between the output buffer and the port, so the
# chain is followed through buffers whose net between them has no other load.
proc buffer_cell {cell} {
    set library_cell [get_lib_cells -of_objects $cell]
    expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}
}
proc pins_facing {object direction} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $object] {
        if {[get_property $pin direction] eq $direction} {
            lappend pins $pin
        }
    }
    return $pins
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {[get_full_name $port] in $clock_sources || $net eq ""} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        while 1 {
            if {![dict exists $roles [get_full_name $cell]]} {
                dict set roles [get_full_name $cell] port_buffer
            }
            if {![buffer_cell $cell]} {
                break
            }
            if {[get_property $port direction] eq "input"} {
                set ends [pins_facing [get_nets -of_objects [pins_facing $cell output]] input]
            } else {
                set between [get_nets -of_objects [pins_facing $cell input]]
                set ends [pins_facing $between output]
                if {[llength [pins_facing $between input]] != 1} {
                    break
                }
            }
            if {[llength $ends] != 1 || ![buffer_cell [get_cells -of_objects $ends]]} {
                break
            }
            set cell [get_cells -of_objects $ends]
        }
    }
}

set stream [open $report.roles w]
foreach cell [get_cells * -filter "is_memory == 0"] {
    set name [get_full_name $cell]
    set role other
    if {[dict exists $roles $name]} {
        set role [dict get $roles $name]
    }
    puts $stream "$role [get_property $cell ref_name] $name"
}
close $stream

# FLOP CLOCK POWER
# The flops' own clock power is their internal power with every pin but the clock at rest. Each
# pin keeps its duty, since the clock pin's power depends on the state of the others. All duties
# are read before the first is set, because a read after a change propagates the activity of the
# whole design again.
set rests {}
foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
        if {![get_property $pin is_register_clock]} {
            lappend rests $pin [lindex [get_property $pin activity] 1]
        }
    }
}
foreach {pin duty} $rests {
    set_power_activity -pins $pin -density 0 -duty $duty
}
report_power -digits 4 -instances $flops > $report.flop_clock
