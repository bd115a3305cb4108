if {[llength $argv] < 3 || [llength $argv] % 2 != 1} {
    puts stderr "usage: tclsh power_clock_split.tcl UNITS.txt LOAD REPORT \[LOAD REPORT ...\]"
    exit 1
}

# The parts are given to the nearest microwatt, as units.txt is, so their sum may differ from
# its top row by rounding only.
set tolerance_mw 0.0005

proc fail {message} {
    puts stderr "clock split: $message"
    exit 1
}

proc open_input {file} {
    if {![file readable $file]} {
        fail "no file $file"
    }
    return [open $file]
}

proc plain {name} {
    string map {\\ {}} $name
}

# Rows of report_power -instances, in watts: internal, switching, leakage, total, instance.
proc read_instances {file} {
    set stream [open_input $file]
    set rows [dict create]
    set number {([-+0-9.eE]+)}
    while {[gets $stream line] >= 0} {
        if {[regexp "^\\s*$number\\s+$number\\s+$number\\s+$number\\s+(\\S+)\\s*\$" $line -> internal switching leakage total name]
                && [string is double -strict $internal] && [string is double -strict $switching]
                && [string is double -strict $leakage] && [string is double -strict $total]} {
            dict set rows [plain $name] [list $internal $switching $leakage $total]
        } elseif {![regexp {^\s*(Internal\s+Switching\s+Leakage\s+Total|Power\s+Power\s+Power\s+Power \(Watts\)|-+)\s*$} $line]} {
            fail "$file: unparsed line: $line"
        }
    }
    close $stream
    if {[dict size $rows] == 0} {
        fail "$file: no instances"
    }
    return $rows
}

# UNIT TOTALS
set units_file [lindex $argv 0]
set stream [open_input $units_file]
set header [regexp -all -inline {\S+} [gets $stream]]
set unit_top {}
while {[gets $stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "top"} {
        set unit_top [lrange $fields 1 end]
    }
}
close $stream
set loads {}
foreach {load report} [lrange $argv 1 end] {
    lappend loads $load
}
set expected [list unit]
foreach load $loads {
    lappend expected $load mW
}
if {$header ne $expected} {
    fail "$units_file: header is not \"$expected\""
}
if {[llength $unit_top] != [llength $loads]} {
    fail "$units_file: no top row with a figure for each load"
}
foreach value $unit_top {
    if {![string is double -strict $value]} {
        fail "$units_file: top row holds $value"
    }
}

# SPLIT OF EACH LOAD
set parts {clock_tree flop_clock_pins clock_gate port_buffer rest}
foreach {load report} [lrange $argv 1 end] {
    set power [read_instances $report.instances]

    set stream [open_input $report.roles]
    set roles [dict create]
    while {[gets $stream line] >= 0} {
        if {![regexp {^(clock_tree|clock_gate|port_buffer|flop|other) (\S+) (\S+)$} $line -> role cell name]} {
            fail "$report.roles: unparsed line: $line"
        }
        dict set roles [plain $name] $role
    }
    close $stream
    if {[dict size $roles] != [dict size $power]} {
        fail "$report.roles holds [dict size $roles] cells, $report.instances [dict size $power]"
    }

    foreach part $parts {
        set sum($load,$part) 0.0
        set cells($load,$part) 0
    }
    foreach part {unit_clock_gates flops flop_clock} {
        set sum($load,$part) 0.0
        set cells($load,$part) 0
    }
    set top 0.0
    dict for {name row} $power {
        if {![dict exists $roles $name]} {
            fail "$report.roles: no role for $name"
        }
        set role [dict get $roles $name]
        set total [lindex $row 3]
        if {[string match u_* $name]} {
            switch $role {
                clock_gate { set part unit_clock_gates }
                flop { set part flops }
                default { continue }
            }
        } else {
            set top [expr {$top + $total}]
            switch $role {
                clock_tree - clock_gate - port_buffer { set part $role }
                default { set part rest }
            }
        }
        set sum($load,$part) [expr {$sum($load,$part) + $total}]
        incr cells($load,$part)
    }

    # A tree cell's switching power charges its net's pins and wire alike, so the flops' clock
    # pins take the share of their capacitance in the net's.
    set stream [open_input $report.clock_nets]
    if {[gets $stream] ne "driver net flop_pins flop_pin_cap pin_cap wire_cap net_cap"} {
        fail "$report.clock_nets: no header"
    }
    set nets 0
    set pins 0
    while {[gets $stream line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        lassign $fields driver net flop_pins flop_cap pin_cap wire_cap net_cap
        if {[llength $fields] != 7 || ![string is integer -strict $flop_pins]
                || ![string is double -strict $flop_cap] || ![string is double -strict $net_cap]} {
            fail "$report.clock_nets: unparsed line: $line"
        }
        set driver [plain $driver]
        if {[string match u_* $driver]} {
            continue
        }
        if {![dict exists $power $driver] || [dict get $roles $driver] ne "clock_tree"} {
            fail "$report.clock_nets: $driver is not a clock tree cell of $report.instances"
        }
        if {$net_cap <= 0.0 || $flop_cap < 0.0 || $flop_cap > $net_cap} {
            fail "$report.clock_nets: flop pins of $flop_cap F on a net of $net_cap F ($net)"
        }
        set share [expr {1e3 * [lindex [dict get $power $driver] 1] * $flop_cap / $net_cap}]
        set sum($load,flop_clock_pins) [expr {$sum($load,flop_clock_pins) + $share / 1e3}]
        incr nets
        incr pins $flop_pins
    }
    close $stream
    if {$nets == 0} {
        fail "$report.clock_nets: no clock net driven at the top"
    }
    set sum($load,clock_tree) [expr {$sum($load,clock_tree) - $sum($load,flop_clock_pins)}]
    set cells($load,flop_clock_pins) $pins

    # The flops' internal power with every pin but the clock at rest, from the same session.
    set resting [read_instances $report.flop_clock]
    foreach {part} {flops flop_clock} {
        set internal($load,$part) 0.0
    }
    dict for {name row} $resting {
        if {![dict exists $roles $name] || [dict get $roles $name] ne "flop"} {
            fail "$report.flop_clock: $name is not a flop"
        }
        set clock_internal [lindex $row 0]
        set all_internal [lindex [dict get $power $name] 0]
        if {$clock_internal > $all_internal * 1.001 + 1e-12} {
            fail "$report.flop_clock: $name has more internal power at rest than in the run"
        }
        set internal($load,flop_clock) [expr {$internal($load,flop_clock) + $clock_internal}]
        set internal($load,flops) [expr {$internal($load,flops) + $all_internal}]
    }
    set cells($load,flop_clock) [dict size $resting]
    if {[dict size $resting] != $cells($load,flops)} {
        fail "$report.flop_clock holds [dict size $resting] flops, the units $cells($load,flops)"
    }
    set sum($load,top) $top
}

# TABLE
proc row {label count values} {
    set line [format "%-30s %6s" $label $count]
    foreach value $values {
        append line [format " %14.3f" [expr {1e3 * $value}]]
    }
    puts $line
}

set line [format "%-30s %6s" "top part" cells]
foreach load $loads {
    append line [format " %14s" "$load mW"]
}
puts $line
set labels {clock_tree "clock tree buffers" flop_clock_pins "flop clock pins" clock_gate "clock gates"
            port_buffer "port buffers" rest "rest"}
set first [lindex $loads 0]
foreach part $parts {
    set values {}
    foreach load $loads {
        lappend values $sum($load,$part)
    }
    set count $cells($first,$part)
    if {$part eq "flop_clock_pins"} {
        set count "${count}p"
    }
    row [dict get $labels $part] $count $values
}

set failed 0
set sums {}
set differences {}
foreach load $loads figure $unit_top {
    set parts_sum 0.0
    foreach part $parts {
        set parts_sum [expr {$parts_sum + $sum($load,$part)}]
    }
    lappend sums $parts_sum
    set difference [expr {1e3 * $parts_sum - $figure}]
    lappend differences [expr {$difference / 1e3}]
    if {abs($difference) > $tolerance_mw + 1e-9} {
        set failed 1
    }
}
row "sum of the parts" "" $sums
row "top in units.txt" "" [lmap figure $unit_top {expr {$figure / 1e3}}]
row "difference" "" $differences

puts ""
puts "In the units, not part of the top:"
row "clock gates" $cells($first,unit_clock_gates) [lmap load $loads {set sum($load,unit_clock_gates)}]
row "flop internal power" $cells($first,flops) [lmap load $loads {set internal($load,flops)}]
row "  of it with data at rest" $cells($first,flop_clock) [lmap load $loads {set internal($load,flop_clock)}]

if {$failed} {
    puts "CLOCK SPLIT FAIL: the parts differ from the top's total by more than $tolerance_mw mW"
    exit 1
}
puts "CLOCK SPLIT PASS: the parts add up to the top's total within $tolerance_mw mW"
