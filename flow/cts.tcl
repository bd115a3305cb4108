source flow/settings.tcl

read_layouts
read_libraries
read_db $results_dir/4_place.odb
foreach sdc $sdc_files { read_sdc $sdc }
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_dont_use $dont_use_cells

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would balance the SRAM clock pins against the registers, but their inputs need
# about 0.9 ns of hold at the slow corner. They are taken off here and rejoined at an upper level
# of the tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    set net [$pin getNet]
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match *lgcp* [[$gate getMaster] getName]]} {
        error "cts: the clock of [$inst getName] does not come from a clock gate"
    }
    lappend sram_pins $inst $gate
    $pin disconnect
}

# CLOCK TREE
# The cell library limits fanout to 8, clock nets included, so leaf clusters hold at most 8 pins.
set cts_cluster_size 8
set cts_max_skew     0.15
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
save_stage 5_1_cts_tree

# SRAM CLOCKS AHEAD OF THE LEAVES
# Each SRAM gets a buffer at its clock pin, fed through a small tap buffer from the net of its unit's
# gated tree that brings the pin closest to sram_lead ahead of the mean register arrival (slow
# corner). The tap stands at the feeding net's driver, so the long wire to the SRAM does not slow
# the branch it leaves. Where even the gate's own output is too late, the unit's clock gate is copied
# beside the SRAM, with the same enable and test enable, and its tap is fed from the free trunk.
set sram_lead      0.75
set sram_tolerance 0.10
set sram_buffer    sg13g2_buf_8
set tap_buffer     sg13g2_buf_8
set fanout_limit   8
set feed_trials    12
estimate_parasitics -placement

proc rise_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin_name] }
    if {![regexp {\(clk_core \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    expr {$count + [llength [$net getBTerms]]}
}

# Nets of the tree below a net, through its own repeaters only, that can take one more load.
proc open_nets {net} {
    global fanout_limit
    set found {}
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            if {[load_count $current] < $fanout_limit} { lappend found $current }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sram_clock_* [$inst getName]]} continue
                if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                    lappend next [[output_of $inst] getNet]
                }
            }
        }
        set front $next
    }
    return $found
}

proc leaf_mean {} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {[string match *lgcp* [get_property [$pin instance] ref_name]]} continue
        set time [rise_arrival [get_full_name $pin] slow]
        if {$time ne ""} { lappend times $time }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc new_cell {master name x y group} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    return $inst
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Tries the likeliest candidates on the tap's input, ranked by their driver's arrival and distance,
# with the tap moved beside each driver, and keeps the one whose lead over the register mean, measured
# anew because the tap loads the trunk, comes nearest sram_lead.
proc best_feed {tap candidates sram_pin target stage_delay} {
    global feed_trials sram_lead
    set sram [[ord::get_db_block] findInst [lindex [split $sram_pin /] 0]]
    lassign [pin_centre [$sram findITerm A_CLK]] x y
    set ranked {}
    foreach net $candidates {
        set driver [driver_pin $net]
        if {$driver eq "NULL"} continue
        set time [rise_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
        if {$time eq "" || $time >= $target} continue
        lassign [pin_centre $driver] driver_x driver_y
        set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set guess [expr {$time + $stage_delay + 0.0003 * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $net $driver_x $driver_y]
    }
    set input [$tap findITerm A]
    set best ""
    set best_error 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$feed_trials - 1}]] {
        lassign $entry guess net driver_x driver_y
        $input disconnect
        $input connect $net
        $tap setLocation $driver_x $driver_y
        estimate_parasitics -placement
        set time [rise_arrival $sram_pin slow]
        if {$time eq ""} continue
        set error [expr {abs([leaf_mean] - $time - $sram_lead)}]
        if {$error < $best_error} {
            set best_error $error
            set best [list $net $driver_x $driver_y]
        }
    }
    $input disconnect
    if {$best eq ""} { return {} }
    lassign $best net driver_x driver_y
    $input connect $net
    $tap setLocation $driver_x $driver_y
    estimate_parasitics -placement
    return [list $net [rise_arrival $sram_pin slow]]
}

set root_net [[$block findBTerm clk_core] getNet]
set register_mean [leaf_mean]
set sram_target [expr {$register_mean - $sram_lead}]
set sram_cells {}
set sram_feeds {}
set index 0
foreach {sram gate} $sram_pins {
    set pin [$sram findITerm A_CLK]
    set pin_name "[$sram getName]/A_CLK"
    lassign [pin_centre $pin] x y
    set clock_net [new_clock_net sram_clock_$index]
    $pin connect $clock_net

    # The SRAM's buffer and gate copy go just outside its pin edge, in the wrapper's channel band.
    set box [$sram getBBox]
    set outward [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? -1 : 1}]
    set group [$block findGroup channel_[lindex [split [$sram getName] .] end-1]]
    set buffer [new_cell $sram_buffer sram_clock_buffer_$index $x [expr {$y + $outward * 4000}] $group]
    [$buffer findITerm X] connect $clock_net
    set tap [new_cell $tap_buffer sram_clock_tap_$index $x $y NULL]
    set tap_net [new_clock_net sram_clock_tap_$index]
    [$tap findITerm X] connect $tap_net
    [$buffer findITerm A] connect $tap_net
    lappend sram_cells $buffer $tap
    set candidates [open_nets [[$gate findITerm GCLK] getNet]]
    set feed [best_feed $tap $candidates $pin_name $sram_target 0.35]
    set stage_delay 0.35
    set kind buffer

    if {![llength $feed] || [lindex $feed 1] - $sram_target > $sram_tolerance} {
        set copy [new_cell [[$gate getMaster] getName] sram_clock_gate_$index $x [expr {$y + $outward * 8000}] $group]
        foreach pin_copied {GATE SCE} { [$copy findITerm $pin_copied] connect [[$gate findITerm $pin_copied] getNet] }
        set copy_net [new_clock_net sram_clock_gated_$index]
        [$copy findITerm GCLK] connect $copy_net
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $copy_net
        [$copy findITerm CLK] connect $tap_net
        lappend sram_cells $copy
        set candidates [open_nets $root_net]
        set stage_delay 0.55
        set feed [best_feed $tap $candidates $pin_name $sram_target $stage_delay]
        if {![llength $feed]} { error "cts: no trunk net brings $pin_name near [format %.3f $sram_target] ns" }
        set kind gate_copy
    }
    lappend sram_feeds [list $sram $tap $kind $candidates $stage_delay]
    incr index
}

# The new loads move the register arrivals, so the feeds are chosen again until the mean settles.
set report [open $reports_dir/cts_sram_clocks.rpt w]
set sram_rounds 2
for {set round 1} {$round <= $sram_rounds} {incr round} {
    set mean_before $register_mean
    set register_mean [leaf_mean]
    set sram_target [expr {$register_mean - $sram_lead}]
    puts $report "round $round register_mean_slow_ns [format %.3f $register_mean] sram_target_slow_ns [format %.3f $sram_target]"
    if {$round > 1 && abs($register_mean - $mean_before) < 0.02} break
    foreach entry $sram_feeds {
        lassign $entry sram tap kind candidates stage_delay
        lassign [best_feed $tap $candidates "[$sram getName]/A_CLK" $sram_target $stage_delay] feed time
        puts $report "  [$sram getName] $kind feed [$feed getName] arrival_slow_ns [format %.3f $time]"
    }
}
foreach entry $sram_feeds {
    set sram [lindex $entry 0]
    set time [rise_arrival "[$sram getName]/A_CLK" slow]
    puts $report "[$sram getName] [lindex $entry 2] arrival_slow_ns [format %.3f $time] lead_ns [format %.3f [expr {$register_mean - $time}]]"
}
close $report
foreach cell $sram_cells { set_dont_touch [get_cells [$cell getName]] }
detailed_placement
save_stage 5_2_sram_clocks

# TIMING AFTER THE TREE
# Port delays now count from the mean clock arrival, so the constraints are read again. The scan
# ports are freed for the repairs so that shift paths get hold repair, and held again for reports.
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
repair_design -max_utilization $repair_max_util
repair_timing -setup -max_utilization $repair_max_util
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util

# CHANNEL BANDS
# Repair, hold and clock buffers join no region, so the legalizer pushed those of the SRAM wrappers
# out of their channel bands, and every such buffer doubled the nets through the channel mouth,
# which global routing could not carry. A buffer, inverter or delay cell that connects to one band's
# cells or SRAM, on nets of a few pins, joins that band while the band stays under channel_fill.
set channel_fill 0.85
set short_net_pins 16
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set channel_of_macro {}
set band_room {}
foreach group [$block getGroups] {
    if {![string match channel_* [$group getName]]} continue
    set region [$group getRegion]
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + [microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
    }
    set used 0.0
    foreach inst [$group getInsts] { set used [expr {$used + [cell_area $inst]}] }
    dict set band_room [$group getName] [expr {$channel_fill * $area - $used}]
    set path [string range [$group getName] 8 end]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.${path}.*" [$inst getName]]} { dict set channel_of_macro [$inst getName] $group }
    }
}
set joined 0
set refused 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set master_name [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]
        && ![string match sg13g2_dlygate* $master_name]} continue
    set groups {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] > $short_net_pins} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            set group [$peer getGroup]
            if {$group eq "NULL" && [dict exists $channel_of_macro [$peer getName]]} { set group [dict get $channel_of_macro [$peer getName]] }
            if {$group ne "NULL" && [string match channel_* [$group getName]] && $group ni $groups} { lappend groups $group }
        }
    }
    if {[llength $groups] != 1} continue
    set group [lindex $groups 0]
    set room [dict get $band_room [$group getName]]
    if {[cell_area $inst] > $room} { incr refused; continue }
    $group addInst $inst
    dict set band_room [$group getName] [expr {$room - [cell_area $inst]}]
    incr joined
}
puts "cts: $joined cells joined their channel bands, $refused found no room"

detailed_placement
check_placement -verbose
save_stage 5_cts

# REPORTS
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

# Hold cells in front of SRAM inputs, for the review of SRAM input hold.
proc feeds_sram {inst added} {
    set front [list $inst]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            set out [output_of $cell]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            foreach iterm [[$out getNet] getITerms] {
                set load [$iterm getInst]
                if {[[$load getMaster] isBlock]} { return 1 }
                if {[dict exists $added [$load getName]] && ![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return 0
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { dict set added [$inst getName] $inst }
}
set sram_hold_cells 0
dict for {name inst} $added {
    if {[feeds_sram $inst $added]} { incr sram_hold_cells }
}

set report [open $reports_dir/cts_timing.rpt w]
foreach corner {slow fast} {
    puts $report "${corner}_setup_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
    puts $report "${corner}_setup_tns_ns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $report "${corner}_hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
    puts $report "${corner}_hold_tns_ns [format %.3f [total_negative_slack -min -corner $corner]]"
}
puts $report "cells_added [dict size $added]"
puts $report "sram_hold_cells $sram_hold_cells"
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports_dir/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports_dir/cts_hold_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded > $reports_dir/cts_hold_slow_paths.rpt
report_design_area > $reports_dir/cts_area.rpt
puts "cts: [llength $sram_cells] cells at the SRAM clock pins, [dict size $added] cells from repair, $sram_hold_cells before SRAM inputs"
