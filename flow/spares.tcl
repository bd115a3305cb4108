# Spare cells for metal-only changes. Each island of spare_islands gets one set of spare_mix and its
# own tie cells, in two rows as near its planned centre as the keep-outs allow. The cells are fixed
# and marked do-not-touch, so that placement works round them and no later repair, resize, buffer,
# scan, tie, fill or decap step takes, moves or removes one.

proc spare_keepouts {block} {
    global spare_macro_keepout
    set keepouts {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        if {![string match channel_* [$region getName]]} continue
        foreach box [$region getBoundaries] {
            lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set halo [expr {round($spare_macro_keepout * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $keepouts
}

proc spare_free {box keepouts taken} {
    lassign $box x0 y0 x1 y1
    foreach other [concat $keepouts $taken] {
        lassign $other a0 b0 a1 b1
        if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} { return 0 }
    }
    return 1
}

proc place_spares {block report} {
    global spare_islands spare_mix spare_high_pins spare_island_width spare_edge_band spare_search
    global tree_fanout tie_span
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {
        list [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] [[$row getBBox] yMax] [$row getOrient]
    }]]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set band [expr {round($spare_edge_band * $units)}]
    set keepouts [spare_keepouts $block]
    set island_width [expr {round($spare_island_width * $units)}]
    set search [expr {round($spare_search * $units)}]
    set taken {}
    set spare_count 0
    set tie_count 0

    # ISLAND CONTENT
    # The tie cells are counted from the mix: each constant's pins in groups of tree_fanout.
    set cells {}
    set low_pins 0
    set high_pins 0
    foreach {master_name count} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        for {set index 0} {$index < $count} {incr index} { lappend cells [list $master_name "[string range $master_name 7 end]_$index"] }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            if {[$mterm getName] in $spare_high_pins} { incr high_pins $count } else { incr low_pins $count }
        }
    }
    set low_ties [expr {($low_pins + $tree_fanout - 1) / $tree_fanout}]
    set high_ties [expr {($high_pins + $tree_fanout - 1) / $tree_fanout}]
    for {set index 0} {$index < $low_ties} {incr index} { lappend cells [list sg13g2_tielo tie_lo_$index] }
    for {set index 0} {$index < $high_ties} {incr index} { lappend cells [list sg13g2_tiehi tie_hi_$index] }
    set width 0
    foreach cell $cells { incr width [[[ord::get_db] findMaster [lindex $cell 0]] getWidth] }
    set island_rows [expr {($width + $island_width - 1) / $island_width}]

    foreach island $spare_islands {
        lassign $island name unit x_um y_um
        set x [expr {round($x_um * $units)}]
        set y [expr {round($y_um * $units)}]

        # PLACE
        # Candidate origins on the site and row grid, nearest the planned centre first.
        set height [expr {$island_rows * $row_height}]
        set best {}
        foreach row $rows {
            lassign $row row_x0 row_y0 row_x1 row_y1
            set dy [expr {abs($row_y0 + $height / 2 - $y)}]
            if {$dy > $search} continue
            if {$row_y0 < [$core yMin] + $band || $row_y0 + $height > [$core yMax] - $band} continue
            set ideal [expr {$x - $island_width / 2}]
            set first [expr {$row_x0 + round(double($ideal - $row_x0) / $site_width) * $site_width}]
            for {set step 0} {$step <= $search / $site_width} {incr step} {
                foreach sign {1 -1} {
                    set x0 [expr {$first + $sign * $step * $site_width}]
                    set box [list $x0 $row_y0 [expr {$x0 + $island_width}] [expr {$row_y0 + $height}]]
                    if {$x0 < [$core xMin] + $band || $x0 + $island_width > [$core xMax] - $band} continue
                    if {![spare_free $box $keepouts $taken]} continue
                    set distance [expr {abs($x0 - $first) + $dy}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $box] }
                    break
                }
            }
        }
        if {$best eq ""} { error "spares: island $name has no free place within $spare_search um of $x_um $y_um" }
        set box [lindex $best 1]
        lappend taken $box
        lassign $box x0 y0

        # CELLS
        set insts {}
        set cursor $x0
        set row_y $y0
        foreach cell $cells {
            lassign $cell master_name suffix
            set master [[ord::get_db] findMaster $master_name]
            if {$cursor + [$master getWidth] > $x0 + $island_width} {
                set cursor $x0
                incr row_y $row_height
            }
            set orient [lindex [lsearch -inline -integer -index 1 $rows $row_y] 4]
            set inst_name "spare_${name}_$suffix"
            set inst [odb::dbInst_create $block $master $inst_name]
            if {$inst eq "NULL"} { error "spares: cannot create $inst_name" }
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            lappend insts [list $inst $suffix]
            incr cursor [$master getWidth]
        }

        # TIES
        # Each constant's pins are cut into groups as the design's own ties are, and each group takes
        # the island's next tie cell of that value.
        set items(lo) {}
        set items(hi) {}
        foreach entry $insts {
            lassign $entry inst suffix
            if {[string match tie_* $suffix]} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                set value [expr {[$mterm getName] in $spare_high_pins ? "hi" : "lo"}]
                lappend items($value) [concat [tree_pin_location $iterm] [list $iterm]]
            }
        }
        foreach value {lo hi} {
            set ties [lmap entry $insts { if {![string match tie_${value}_* [lindex $entry 1]]} continue; lindex $entry 0 }]
            if {[llength $items($value)] == 0} continue
            set groups [tree_groups $items($value) $tree_fanout [expr {$tie_span * $units}]]
            if {[llength $groups] != [llength $ties]} { error "spares: island $name needs [llength $groups] tie cells of $value, not [llength $ties]" }
            foreach group $groups tie $ties {
                set net [odb::dbNet_create $block "[$tie getName]_net"]
                $net setSigType SIGNAL
                [tree_output $tie] connect $net
                foreach item $group { [lindex $item 2] connect $net }
                $net setDoNotTouch 1
                incr tie_count
            }
        }
        foreach entry $insts { [lindex $entry 0] setDoNotTouch 1 }
        incr spare_count [expr {[llength $insts] - $low_ties - $high_ties}]
        puts $report "island $name unit $unit planned $x_um $y_um placed [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] moved_um [expr {[lindex $best 0] / double($units)}] rows $island_rows"
    }
    puts $report "spares $spare_count tie_cells $tie_count islands [llength $spare_islands]"
    return $spare_count
}
