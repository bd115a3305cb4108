source flow/settings.tcl

read_layouts
foreach lib [concat $slow_libs $fast_libs] { read_liberty $lib }
read_db $results_dir/6_route.odb
set ::clock_tree_built 1

# MODES AND CORNERS
# Both modes at both corners in one session, so that the repairs see the shift paths' hold as well
# as the functional setup.
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set scenes {}
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    lappend scenes ${mode}_slow ${mode}_fast
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_thread_count 4

set block [ord::get_db_block]
set rc_rules $platform_dir/IHP_rcx_patterns.rules

proc eco_report {file stage} {
    global scenes
    set report [open $file w]
    foreach scene $scenes {
        puts $report "${stage}_${scene}_setup_wns_ns [format %.3f [worst_slack -max -scene $scene]]"
        puts $report "${stage}_${scene}_setup_tns_ns [format %.3f [total_negative_slack -max -scene $scene]]"
        puts $report "${stage}_${scene}_hold_wns_ns [format %.3f [worst_slack -min -scene $scene]]"
        puts $report "${stage}_${scene}_hold_tns_ns [format %.3f [total_negative_slack -min -scene $scene]]"
    }
    puts $report "${stage}_max_slew_violations [sta::max_slew_violation_count]"
    puts $report "${stage}_max_capacitance_violations [sta::max_capacitance_violation_count]"
    puts $report "${stage}_max_fanout_violations [sta::max_fanout_violation_count]"
    close $report
}

proc path_reports {stage} {
    global reports_dir
    report_checks -path_delay max -scene func_slow -group_path_count 5 -format full_clock_expanded > $reports_dir/${stage}_setup_paths.rpt
    report_checks -path_delay min -scene func_fast -group_path_count 5 -format full_clock_expanded > $reports_dir/${stage}_hold_paths.rpt
    report_checks -path_delay min -scene shift_fast -group_path_count 5 -format full_clock_expanded > $reports_dir/${stage}_shift_hold_paths.rpt
}

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $rc_rules
eco_report $reports_dir/eco_before.rpt eco_before
path_reports eco_before

# REPAIR
# Each cell's master and place, and each net's pins, are kept so that the nets that the repairs
# touch can lose their wires and be routed again.
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set nets_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_design -max_utilization $repair_max_util
keep_decoders 1
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_util
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util
keep_decoders 0
detailed_placement
check_placement -verbose

set changed_cells 0
set added_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { incr added_cells; continue }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed_cells
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            set inst [$iterm getInst]
            if {[dict get $cells_before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: $added_cells cells added, $changed_cells moved or resized, $rerouted nets lose their wires"

clear_congestion $reports_dir/eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
lassign [congestion $reports_dir/eco_congestion.rpt] congested_edges overflow
if {$overflow > 0 || $congested_edges > 0} {
    error "eco: the incremental global route leaves $overflow tracks of overflow on $congested_edges gcell edges"
}

# ROUTING
set antenna_diode sg13g2_antennanp
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports_dir/eco_antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas $antenna_diode -ratio_margin 10
    detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $reports_dir/eco_antenna.rpt]
}
set router_markers [detailed_route_num_drvs]
save_stage 6_eco

# REPORTS
extract_parasitics -for_timing -ext_model_file $rc_rules
eco_report $reports_dir/eco_after.rpt eco_after
path_reports eco_after
set report [open $reports_dir/eco_after.rpt a]
puts $report "eco_cells_added $added_cells"
puts $report "eco_cells_changed $changed_cells"
puts $report "eco_nets_rerouted $rerouted"
puts $report "router_markers $router_markers"
puts $report "antenna_nets $antenna_nets"
close $report
if {$router_markers > 0 || $antenna_nets > 0} {
    error "eco: $router_markers router markers and $antenna_nets antenna violations remain"
}
