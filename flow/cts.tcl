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

# SRAM CLOCKS
# The SRAM inputs need about 0.9 ns of hold at the slow corner. Up to release 2.0 their clock pins
# arrived 0.75 ns ahead of the registers, which the tree builder built as skew: every subtree
# behind the burst buffer's and the detector's gates carried that lead as padding, and the rest of
# the tree was balanced to it, so the tree ran 1.5 to 2.3 ns deep and took about 1 mW more at full
# load (runs record Clock and idle power). The SRAM clocks now arrive with the registers, and hold
# repair delays the SRAM inputs instead, on data that toggles only while the unit works. A
# negative latency on the pins would ask the tree builder for a lead again; sram_lead keeps that
# choice in one place.
set sram_lead 0.0
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend sram_clock_pins "[$inst getName]/A_CLK" }
}
set_clock_latency [expr {-$sram_lead}] [get_pins $sram_clock_pins]

# CLOCK TREE
# The cell library limits fanout to 8, clock nets included, so leaf clusters hold at most 8 pins.
# The tree is built of 2x to 8x buffers and inverters: the 16x cells served mostly as single
# padding stages, each with an input of 17 to 44 fF that switches in every cycle. The tree
# builder's own options (skew bound, slew aim, latency built as skew) come from the tool settings.
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
if {![info exists ::env(CTS_TOOL_ARGS)]} { error "cts: CTS_TOOL_ARGS is not set" }
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers {*}$::env(CTS_TOOL_ARGS)
unset_clock_latency [get_pins $sram_clock_pins]
save_stage 5_1_cts_tree

# SRAM LEAD
proc rise_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin_name] }
    if {![regexp {\(clk_core \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc leaf_mean {corner} {
    set times {}
    foreach pin [all_registers -clock_pins] {
        if {[string match *lgcp* [get_property [$pin instance] ref_name]]} continue
        if {[get_property [$pin instance] is_macro]} continue
        set time [rise_arrival [get_full_name $pin] $corner]
        if {$time ne ""} { lappend times $time }
    }
    expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

estimate_parasitics -placement
set report [open $reports_dir/cts_sram_clocks.rpt w]
foreach corner {slow fast} {
    set mean [leaf_mean $corner]
    puts $report "${corner}_register_mean_ns [format %.3f $mean]"
    foreach pin $sram_clock_pins {
        set time [rise_arrival $pin $corner]
        puts $report "  $pin ${corner}_arrival_ns [format %.3f $time] lead_ns [format %.3f [expr {$mean - $time}]]"
    }
}
close $report

# CHANNEL BANDS
# Repair, hold and clock buffers join no region, so the legalizer pushed those of the SRAM wrappers
# out of their channel bands, and every such buffer doubled the nets through the channel mouth,
# which global routing could not carry. A buffer, inverter or delay cell whose every net is short and
# ends only at one band's cells or SRAM joins that band while the band stays under channel_fill.
set channel_fill 0.85
set short_net_pins 16
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
proc join_channel_bands {} {
    global channel_fill short_net_pins
    set block [ord::get_db_block]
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
    for {set pass 0} {$pass < 4} {incr pass} {
        set joined_before $joined
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set master_name [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_inv_* $master_name]
                && ![string match sg13g2_dlygate* $master_name]} continue
            set groups {}
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                if {[llength [$net getITerms]] > $short_net_pins || [llength [$net getBTerms]] > 0} { set outside 1; break }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$peer eq $inst} continue
                    set group [$peer getGroup]
                    if {$group eq "NULL" && [dict exists $channel_of_macro [$peer getName]]} { set group [dict get $channel_of_macro [$peer getName]] }
                    if {$group eq "NULL" || ![string match channel_* [$group getName]]} { set outside 1; break }
                    if {$group ni $groups} { lappend groups $group }
                }
                if {$outside} break
            }
            if {$outside || [llength $groups] != 1} continue
            set group [lindex $groups 0]
            set room [dict get $band_room [$group getName]]
            if {[cell_area $inst] > $room} { incr refused; continue }
            $group addInst $inst
            dict set band_room [$group getName] [expr {$room - [cell_area $inst]}]
            incr joined
        }
        if {$joined == $joined_before} break
    }
    puts "cts: $joined cells joined their channel bands, $refused found no room"
}

join_channel_bands
detailed_placement
save_stage 5_2_channel_bands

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
keep_decoders 1
repair_timing -setup -max_utilization $repair_max_util
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util
keep_decoders 0

# The new buffers join their bands too, and timing is repaired again where the moves cost it.
# Setup repair leaves cells of its own far from the SRAM inputs that they drive, so slew and load
# are repaired once more ahead of the last hold repair.
join_channel_bands
detailed_placement
estimate_parasitics -placement
keep_decoders 1
repair_timing -setup -max_utilization $repair_max_util
keep_decoders 0
repair_design -max_utilization $repair_max_util
keep_decoders 1
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util
keep_decoders 0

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
puts "cts: [dict size $added] cells from repair, $sram_hold_cells before SRAM inputs"
