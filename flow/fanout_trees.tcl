# CONSTANTS AND THE SCAN ENABLE
# Synthesis gives each constant one tie cell for the whole design, and the scan swap puts scan_en on
# every flop. The repairs then treated the two constant nets like data: timing-driven placement hung
# 842 repeaters on the tie-high net into 4,650 reset pins of flops without a reset, design repair gave
# each of 1,060 tied SRAM pins a tie cell of its own, and scan_en got 1,026 repeaters for 5,407 pins
# where 772 reach them all at the library's fanout limit of 8. Here both are rebuilt from the placed
# pins, in the placement step ahead of design repair, and kept from later repairs.
#
# Ties: the pins of each constant are cut into groups of at most tree_fanout and tie_span um of half
# perimeter, and each group gets one tie cell at its centre. SRAM pins are grouped by macro, at their
# own places on its edge and within tie_macro_span, so that the ties' wires in the channels stay short,
# and the pins of cells fenced in an SRAM's channel band are grouped apart from the rest.
#
# Scan enable: a tree cut from the placed pins like the reset trees, with a strong root beside the
# port, its leaf groups kept within one channel band. scan_en is held by case analysis in both modes,
# so the tree is built for slew and fanout only.
set tree_fanout       8
set tie_span          150.0
set tie_macro_span    40.0
set scan_enable_span  200.0
set scan_enable_leaf_cell   sg13g2_buf_2
set scan_enable_branch_cell sg13g2_buf_8
set scan_enable_root_cell   sg13g2_buf_16

proc tree_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tree_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

# Place of a pin: its own shape on a macro, else its cell's centre.
proc tree_pin_location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits items {x y payload} into groups of at most fanout items and max_span of half perimeter,
# each cut across the longer side of its bounding box so that the groups stay compact.
proc tree_groups {items fanout max_span} {
    set count [llength $items]
    set groups [expr {($count + $fanout - 1) / $fanout}]
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$groups <= 1 && ($count == 1 || $width + $height <= $max_span)} { return [list $items] }
    if {$groups <= 1} { set groups 2 }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set first_groups [expr {$groups / 2}]
    set cut [expr {($count * $first_groups + $groups / 2) / $groups}]
    concat [tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $fanout $max_span] \
        [tree_groups [lrange $sorted $cut end] $fanout $max_span]
}

# The channel band that a pin's cell is fenced in, or an empty string. Leaf groups stay within one
# band, so that no leaf net runs from a band past an SRAM to the logic beyond it.
proc tree_band {iterm} {
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL" || ![string match channel_* [$group getName]]} { return "" }
    return [$group getName]
}

proc tree_band_groups {items fanout max_span} {
    set parts {}
    foreach item $items { dict lappend parts [tree_band [lindex $item 2]] $item }
    set groups {}
    dict for {band part} $parts { lappend groups {*}[tree_groups $part $fanout $max_span] }
    return $groups
}

proc tree_cell {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "fanout trees: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set core [$block getCoreArea]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
    return $inst
}

# Every input pin that a net reaches through repeaters, with the repeaters passed and the parity of
# the inverters on the way: a list {pins repeaters}, each pin as {iterm inverted}.
proc tree_sinks {net} {
    set sinks {}
    set repeaters {}
    set stack [list [list $net 0]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] current inverted
        set stack [lrange $stack 0 end-1]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[tree_repeater $inst]} {
                lappend repeaters $inst
                set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
                set next [[tree_output $inst] getNet]
                if {$next ne "NULL"} { lappend stack [list $next [expr {$inverted ^ $flip}]] }
            } else {
                lappend sinks [list $iterm $inverted]
            }
        }
        if {[llength [$current getBTerms]] > 0 && $current ne $net} {
            error "fanout trees: [$current getName] reaches a port through repeaters"
        }
    }
    list $sinks $repeaters
}

proc tree_remove {repeaters} {
    foreach inst $repeaters {
        set net [[tree_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# TIES
proc build_tie_cells {block report} {
    global tree_fanout tie_span tie_macro_span
    set units [$block getDbUnitsPerMicron]
    set high {}
    set low {}
    set old_ties 0
    set old_repeaters 0
    set ports 0
    set ties {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} { lappend ties $inst }
    }
    foreach inst $ties {
        set master_name [[$inst getMaster] getName]
        set net [[tree_output $inst] getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { incr ports; continue }
        lassign [tree_sinks $net] sinks repeaters
        set value [expr {$master_name eq "sg13g2_tiehi"}]
        foreach sink $sinks {
            lassign $sink iterm inverted
            set item [concat [tree_pin_location $iterm] [list $iterm]]
            if {$value ^ $inverted} { lappend high $item } else { lappend low $item }
        }
        tree_remove $repeaters
        incr old_repeaters [llength $repeaters]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr old_ties
    }
    set new_ties 0
    foreach {value items master_name} [list hi $high sg13g2_tiehi lo $low sg13g2_tielo] {
        if {[llength $items] == 0} continue
        # SRAM pins are grouped by macro and kept short, since their ties stand in the channels.
        set parts {}
        foreach item $items {
            set inst [[lindex $item 2] getInst]
            set key [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "cells"}]
            dict lappend parts $key $item
        }
        set groups {}
        set macro_ties 0
        dict for {key part} $parts {
            if {$key eq "cells"} {
                set part_groups [tree_band_groups $part $tree_fanout [expr {$tie_span * $units}]]
            } else {
                set part_groups [tree_groups $part $tree_fanout [expr {$tie_macro_span * $units}]]
                incr macro_ties [llength $part_groups]
            }
            lappend groups {*}$part_groups
        }
        puts $report "ties $value cells [llength $groups] at_sram_pins $macro_ties"

        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set name "tie_${value}_$index"
            set tie [tree_cell $block $master_name $name $x $y]
            set net [odb::dbNet_create $block "${name}_net"]
            [tree_output $tie] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            $tie setDoNotTouch 1
            $net setDoNotTouch 1
            incr index
            incr new_ties
        }
    }
    puts $report "ties old_tie_cells $old_ties old_repeaters $old_repeaters tied_pins_high [llength $high] tied_pins_low [llength $low] new_tie_cells $new_ties port_ties_kept $ports"
    return $new_ties
}

# SCAN ENABLE
proc build_port_tree {block port prefix report} {
    global tree_fanout scan_enable_span scan_enable_leaf_cell scan_enable_branch_cell scan_enable_root_cell
    set units [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} { error "fanout trees: $port drives no net" }
    lassign [tree_sinks $port_net] sinks repeaters
    foreach sink $sinks {
        if {[lindex $sink 1]} { error "fanout trees: [[[lindex $sink 0] getInst] getName] takes $port inverted" }
    }
    if {[llength $sinks] == 0} { error "fanout trees: $port reaches no pin" }
    tree_remove $repeaters

    set items [lmap sink $sinks { concat [tree_pin_location [lindex $sink 0]] [list [lindex $sink 0]] }]
    set port_box [$bterm getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set level 0
    set cells 0
    set kept {}
    while {1} {
        if {$level == 0} {
            set groups [tree_band_groups $items $tree_fanout [expr {$scan_enable_span * $units}]]
        } else {
            set groups [tree_groups $items $tree_fanout 1e12]
        }
        set last [expr {[llength $groups] == 1}]
        set cell [expr {$last ? $scan_enable_root_cell : ($level == 0 ? $scan_enable_leaf_cell : $scan_enable_branch_cell)}]
        set parents {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            if {$last} {
                set x $port_x
                set y $port_y
            }
            set name "${prefix}_l${level}_$index"
            set buffer [tree_cell $block $cell $name $x $y]
            set net [odb::dbNet_create $block "${name}_net"]
            lappend kept $buffer $net
            [tree_output $buffer] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend parents [list $x $y [$buffer findITerm A]]
            incr index
            incr cells
        }
        incr level
        set items $parents
        if {$last} break
    }
    [lindex $items 0 2] connect $port_net
    foreach object [concat $kept [list $port_net]] { $object setDoNotTouch 1 }
    puts $report "$prefix port $port sinks [llength $sinks] removed_repeaters [llength $repeaters] tree_buffers $cells levels $level"
    return $cells
}
