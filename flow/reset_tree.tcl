# RESET TREES
# Synthesis buffers each reset by fanout alone, before placement. The repairs then cut every long
# net ahead of a reset pin against coupling noise with small slew and rebuffer cells, which strung
# up to 35 stages to the farthest flop. Here those repeaters come out and each reset gets a tree cut
# from the placed sinks: groups of at most reset_fanout pins and reset_leaf_span um of half
# perimeter, split across the longer side of their box, one buffer at the centre of each group,
# level by level up to a root buffer beside the bypass mux. Branches use the strongest buffer, since
# the repairs' noise check flagged 1.4 mm branches behind the 8x buffer. The tree is kept from later
# repairs, so that it reaches the routed layout as built here.
set reset_fanout       8
set reset_leaf_span    200.0
set reset_leaf_cell    sg13g2_buf_4
set reset_branch_cell  sg13g2_buf_16
set reset_root_cell    sg13g2_buf_16

proc reset_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc reset_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc reset_pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that drives a net through buffers, or an empty string
proc reset_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![reset_repeater $driver]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The cell that drives a net, behind any buffers that timing repair put in
proc reset_driver {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { error "reset tree: [$net getName] has no driver" }
        if {![reset_repeater $driver]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    error "reset tree: no cell behind the buffers on [$net getName]"
}

# The bypass mux is found from the port: the mux2 cell that the port's net reaches through port
# buffers, with scan_mode at its select. Its output is the domain's reset, or its complement where
# synthesis put inverters ahead of both mux inputs; the second item of the result says which.
proc reset_bypass {block port} {
    set net [[$block findBTerm $port] getNet]
    set inverted 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
                if {[reset_source [[$inst findITerm S] getNet]] ne "scan_mode"} {
                    error "reset tree: the mux [$inst getName] on $port is not selected by scan_mode"
                }
                return [list $inst $inverted]
            }
            if {[reset_repeater $inst]} {
                set next [[reset_output $inst] getNet]
                set next_inverted [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
            }
        }
        if {$next eq "NULL"} break
        set net $next
        set inverted $next_inverted
    }
    error "reset tree: no bypass mux behind $port"
}

# Splits items {x y payload} into groups of at most reset_fanout, each cut across the longer side
# of its bounding box so that the groups stay compact.
proc reset_groups {items max_span} {
    global reset_fanout
    set count [llength $items]
    set groups [expr {($count + $reset_fanout - 1) / $reset_fanout}]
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
    concat [reset_groups [lrange $sorted 0 [expr {$cut - 1}]] $max_span] \
        [reset_groups [lrange $sorted $cut end] $max_span]
}

proc reset_buffer {block master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "reset tree: no cell $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
    return $inst
}

proc build_reset_tree {block port domain report} {
    global reset_leaf_cell reset_branch_cell reset_root_cell reset_leaf_span

    # SINKS BEHIND THE SYNTHESIZED REPEATERS
    # Sinks that take the reset inverted (clock gate enables that open in reset) are logic inputs,
    # never a flop's reset pin; they keep one inverter or the mux's complement output.
    lassign [reset_bypass $block $port] mux mux_inverted
    set root_net [[reset_output $mux] getNet]
    set sinks {}
    set inverted_sinks {}
    set repeaters {}
    set stack [list [list $root_net $mux_inverted]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net inverted
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[reset_repeater $inst]} {
                lappend repeaters $inst
                set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend stack [list [[reset_output $inst] getNet] [expr {$inverted ^ $flip}]]
            } elseif {$inverted} {
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { error "reset tree: [$inst getName] takes $port inverted" }
                lappend inverted_sinks $iterm
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {[llength $sinks] == 0} { error "reset tree: $port reaches no sink" }

    # OLD REPEATERS OUT
    foreach inst $repeaters {
        set net [[reset_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }

    # LEVELS, LEAVES FIRST
    set items [lmap iterm $sinks { concat [reset_pin_location $iterm] [list $iterm] }]
    set level 0
    set buffers 0
    set kept {}
    while {1} {
        set max_span [expr {$level == 0 ? $reset_leaf_span * [$block getDbUnitsPerMicron] : 1e12}]
        set groups [reset_groups $items $max_span]
        set last [expr {[llength $groups] == 1}]
        set cell [expr {$last ? $reset_root_cell : ($level == 0 ? $reset_leaf_cell : $reset_branch_cell)}]
        set parents {}
        set index 0
        foreach group $groups {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            if {$last} {
                lassign [reset_pin_location [reset_output $mux]] x y
            }
            set name "reset_${domain}_l${level}_$index"
            set buffer [reset_buffer $block $cell $name $x $y]
            set net [odb::dbNet_create $block "${name}_net"]
            lappend kept $buffer $net
            [reset_output $buffer] connect $net
            foreach item $group {
                set iterm [lindex $item 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend parents [list $x $y [$buffer findITerm A]]
            incr index
            incr buffers
        }
        incr level
        set items $parents
        if {$last} break
    }
    lassign [reset_pin_location [reset_output $mux]] mux_x mux_y
    set true_net $root_net
    if {$mux_inverted} {
        set inverter [reset_buffer $block sg13g2_inv_8 "reset_${domain}_true" $mux_x $mux_y]
        set true_net [odb::dbNet_create $block "reset_${domain}_true_net"]
        [$inverter findITerm A] connect $root_net
        [reset_output $inverter] connect $true_net
        lappend kept $inverter $true_net
    }
    [lindex $items 0 2] connect $true_net

    # ACTIVE-HIGH LOADS
    set high_net [expr {$mux_inverted ? $root_net : "NULL"}]
    if {[llength $inverted_sinks] > 0 && $high_net eq "NULL"} {
        set inverter [reset_buffer $block sg13g2_inv_4 "reset_${domain}_high" $mux_x $mux_y]
        set high_net [odb::dbNet_create $block "reset_${domain}_high_net"]
        [$inverter findITerm A] connect $root_net
        [reset_output $inverter] connect $high_net
    }
    foreach iterm $inverted_sinks {
        $iterm disconnect
        $iterm connect $high_net
    }

    # SYNCHRONIZER BESIDE THE ROOT
    # The tree draws the mux to the middle of its sinks, and the two stages are moved beside it so
    # that the wire between them stays short for the synchronizer's resolution time.
    lassign [$mux getLocation] mux_x mux_y
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set stage [reset_driver [[$mux findITerm A0] getNet]]
    set first [reset_driver [[$stage findITerm D] getNet]]
    set stages [list $stage $first]
    set offset 0
    foreach flop $stages {
        if {![string match sg13g2_*df* [[$flop getMaster] getName]]} { error "reset tree: [$flop getName] is no synchronizer stage" }
        set offset [expr {$offset + [[$flop getMaster] getWidth] + 2 * $site}]
        $flop setLocation [expr {$mux_x - $offset}] $mux_y
    }

    # PORT FEED
    # One strong buffer beside the port drives the synchronizer and the bypass, so the long wire to
    # the middle is not strung with repeaters.
    set port_net [[$block findBTerm $port] getNet]
    set port_box [[$block findBTerm $port] getBBox]
    set core [$block getCoreArea]
    set feed_x [expr {max([$core xMin], min([$core xMax], ([$port_box xMin] + [$port_box xMax]) / 2))}]
    set feed_y [expr {max([$core yMin], min([$core yMax], ([$port_box yMin] + [$port_box yMax]) / 2))}]
    set feed [reset_buffer $block $reset_root_cell "reset_${domain}_feed" $feed_x $feed_y]
    set feed_net [odb::dbNet_create $block "reset_${domain}_feed_net"]
    set feed_loads {}
    set inverted_feed_loads {}
    set port_repeaters {}
    set stack [list [list $port_net 0]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net inverted
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[reset_repeater $inst]} {
                lappend port_repeaters $inst
                set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
                lappend stack [list [[reset_output $inst] getNet] [expr {$inverted ^ $flip}]]
            } elseif {$inverted} {
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} { error "reset tree: [$inst getName] takes $port inverted" }
                lappend inverted_feed_loads $iterm
            } else {
                lappend feed_loads $iterm
            }
        }
    }
    foreach inst $port_repeaters {
        set net [[reset_output $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    foreach iterm $feed_loads {
        $iterm disconnect
        $iterm connect $feed_net
    }
    [$feed findITerm A] connect $port_net
    [reset_output $feed] connect $feed_net
    lappend kept $feed $feed_net
    incr buffers
    if {[llength $inverted_feed_loads] > 0} {
        lassign [reset_pin_location [reset_output $mux]] mux_x mux_y
        set inverter [reset_buffer $block sg13g2_inv_4 "reset_${domain}_feed_invert" $mux_x $mux_y]
        set inverted_feed_net [odb::dbNet_create $block "reset_${domain}_feed_invert_net"]
        [$inverter findITerm A] connect $feed_net
        [reset_output $inverter] connect $inverted_feed_net
        foreach iterm $inverted_feed_loads {
            $iterm disconnect
            $iterm connect $inverted_feed_net
        }
        lappend kept $inverter $inverted_feed_net
    }

    foreach object [concat $kept [list $root_net]] { $object setDoNotTouch 1 }

    puts $report "$domain port $port bypass [$mux getName] net [$root_net getName]"
    puts $report "$domain sinks [llength $sinks] inverted_sinks [llength $inverted_sinks] mux_inverted $mux_inverted removed_repeaters [llength $repeaters] tree_buffers $buffers levels $level feed_loads [llength $feed_loads] inverted_feed_loads [llength $inverted_feed_loads] feed_removed_repeaters [llength $port_repeaters]"
    return $level
}
