source flow/settings.tcl

read_layouts
read_libraries
read_db $results_dir/5_cts.odb
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set route_threads 4
set_thread_count $route_threads

# TRACKS
# The platform's tracks miss the cell grid. Sites are 0.48 um wide and rows are nine steps of
# 0.42 um tall, and the core starts on both grids, so Metal1 to Metal5 get those pitches from the
# origin. The top metals keep theirs.
set cell_track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach grid [$block getTrackGrids] {
    if {[[$grid getTechLayer] getName] in $cell_track_layers} { odb::dbTrackGrid_destroy $grid }
}
foreach layer $cell_track_layers {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

clear_congestion $reports_dir/route_congestion.rpt
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose
save_stage 6_1_global_route

proc slack_report {file stage} {
    set report [open $file w]
    foreach corner {slow fast} {
        puts $report "${stage}_${corner}_setup_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
        puts $report "${stage}_${corner}_setup_tns_ns [format %.3f [total_negative_slack -max -corner $corner]]"
        puts $report "${stage}_${corner}_hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
        puts $report "${stage}_${corner}_hold_tns_ns [format %.3f [total_negative_slack -min -corner $corner]]"
    }
    close $report
}

estimate_parasitics -global_routing
slack_report $reports_dir/global_route_timing.rpt global_route
lassign [congestion $reports_dir/route_congestion.rpt] congested_edges overflow
set report [open $reports_dir/global_route_timing.rpt a]
puts $report "global_route_overflow_edges $congested_edges"
puts $report "global_route_overflow_tracks $overflow"
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports_dir/global_route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports_dir/global_route_hold_paths.rpt

# REPAIR ON GLOBAL ROUTES
# The scan ports are freed as in the tree step, so that shift paths keep their hold repair.
unset_case_analysis [get_ports {scan_en scan_mode}]
global_route -start_incremental
repair_design -max_utilization $repair_max_util
keep_decoders 1
repair_timing -setup -max_utilization $repair_max_util
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_util
keep_decoders 0
detailed_placement
clear_congestion $reports_dir/route_congestion_repair.rpt
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
slack_report $reports_dir/global_route_repair_timing.rpt global_route_repair

# OVERFLOW STOP
# The incremental route of the repairs gets only a few passes, so where it leaves overflow every net
# is routed again. Detailed routing starts only from a global route with no overflow.
lassign [congestion $reports_dir/route_congestion_repair.rpt] congested_edges overflow
set report [open $reports_dir/global_route_repair_timing.rpt a]
puts $report "global_route_repair_overflow_edges $congested_edges"
puts $report "global_route_repair_overflow_tracks $overflow"
if {$overflow > 0 || $congested_edges > 0} {
    file rename -force $reports_dir/route_congestion_repair.rpt $reports_dir/route_congestion_incremental.rpt
    clear_congestion $reports_dir/route_congestion_repair.rpt
    global_route -congestion_report_file $reports_dir/route_congestion_repair.rpt -verbose
    estimate_parasitics -global_routing
    lassign [congestion $reports_dir/route_congestion_repair.rpt] congested_edges overflow
    puts $report "global_route_again_overflow_edges $congested_edges"
    puts $report "global_route_again_overflow_tracks $overflow"
}
close $report
if {$overflow > 0 || $congested_edges > 0} {
    save_stage 6_1_global_route_overflow
    error "route: global routing leaves $overflow tracks of overflow on $congested_edges gcell edges, see $reports_dir/route_congestion_repair.rpt"
}

# ANTENNAS
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports_dir/antenna_global_route.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
set router_markers [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports_dir/antenna.rpt]
save_stage 6_route

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
slack_report $reports_dir/route_timing.rpt detailed_route
set report [open $reports_dir/route_timing.rpt a]
puts $report "router_markers $router_markers"
puts $report "antenna_nets $antenna_nets"
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports_dir/route_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports_dir/route_hold_paths.rpt
report_design_area > $reports_dir/route_area.rpt
