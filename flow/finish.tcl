source flow/settings.tcl

read_layouts
read_libraries
read_db $results_dir/6_eco.odb
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# DECAP AND FILL
# The rows take decap wherever it fits, largest first, and plain fill closes the gaps that are
# narrower than the smallest decap cell.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set fill_cells  {sg13g2_fill_2 sg13g2_fill_1}
filler_placement [concat $decap_cells $fill_cells]
check_placement -verbose

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
if {$unconnected > 0} { error "finish: $unconnected supply pins are on no net" }

# FINAL DATABASE
save_stage 7_final
write_verilog $results_dir/7_final.v
write_verilog -include_pwr_gnd $results_dir/7_final_power.v

# REPORTS
set fillers 0
set decap_area 0.0
set units [$block getDbUnitsPerMicron]
foreach name $decap_cells { set count($name) 0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} { incr fillers }
    if {[$master getName] in $decap_cells} {
        incr count([$master getName])
        set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
}
set antenna_nets [check_antennas -report_file $reports_dir/final_antenna.rpt]
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set report [open $reports_dir/final.rpt w]
foreach corner {slow fast} {
    puts $report "${corner}_setup_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
    puts $report "${corner}_setup_tns_ns [format %.3f [total_negative_slack -max -corner $corner]]"
    puts $report "${corner}_hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
    puts $report "${corner}_hold_tns_ns [format %.3f [total_negative_slack -min -corner $corner]]"
}
puts $report "fill_cells $fillers"
foreach name $decap_cells {
    puts $report "decap_cells_$name $count($name)"
}
puts $report "decap_area_um2 [format %.1f $decap_area]"
puts $report "antenna_nets $antenna_nets"
close $report
report_design_area > $reports_dir/final_area.rpt
