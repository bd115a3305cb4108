# DESIGN
set design_top     karnali_bdm
set results_dir    $::env(FLOW_RESULTS)
set reports_dir    $::env(FLOW_REPORTS)
set netlist_file   $::env(FLOW_NETLIST)
set sdc_files      [list constraints/func.sdc]
set pin_order_file flow/karnali_bdm.pins

# PLATFORM
set kit_dir        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's technology and cell views are the ones the sign-off reads; the 512x32 SRAM comes
# from the kit because the platform has none. The 64x64 SRAM's Liberty comes from the kit too,
# because the platform's copy gives its outputs a max_capacitance of 6.4e-14 pF, which the repairs
# read as no load at all; the two copies differ in nothing else.
set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lef       $platform_dir/lef/sg13g2_stdcell.lef
set burst_macro    RM_IHPSG13_1P_512x32_c2_bm_bist
set metric_macro   RM_IHPSG13_1P_64x64_c2_bm_bist
set macro_lefs     [list $kit_dir/sg13g2_sram/lef/$burst_macro.lef $platform_dir/lef/$metric_macro.lef]
set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${burst_macro}_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${metric_macro}_slow_1p08V_125C.lib]
set fast_libs [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/${burst_macro}_fast_1p32V_m55C.lib \
    $kit_dir/sg13g2_sram/lib/${metric_macro}_fast_1p32V_m55C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# FLOORPLAN
# Utilization counts cells after the scan swap plus macros over the core.
set core_utilization  0.53
if {[info exists ::env(FLOW_UTILIZATION)]} {
    set core_utilization $::env(FLOW_UTILIZATION)
}
set core_aspect       1.6
# Release 2.0's core, which the rule above gave from its folded synthesis. Later releases keep it,
# so that the chip can take them in place of release 2.0.
set core_size         {1871.04 1171.80}
set site_name         CoreSite
set core_margin_x     10.08
set core_margin_y     11.34
set macro_channel     120.0
set metric_channel    60.0
set macro_halo        20.0
set metric_setback    80.64
set metric_west_halo  40.0
set burst_street      120.0
set burst_setback     20.16
set output_room       120.0
set detector_corridor 60.0
set channel_mouth     40.0
set wrapper_density   0.6
set pin_layer         Metal2
set pin_pitch_max     8.4
set pin_window_margin 30.0
set bank_setback      60.0
set guide_density     0.6
set unit_guides       {slot_control {795.0 185.0 965.0 345.0} register_port {1003.52 540.0 1063.52 1100.0}}
# The self-test's sequencers stand by their macro groups, the burst buffer's in the junction of
# the two channels and the metric buffer's west of the top macro's channel mouth, and its status
# block beside the register file, south of the burst buffer and west of the register port, out of
# the path of the burst buffer's read data to the estimator and the detector.
set mbist_guides      {sequencer_bb {476.88 896.0 556.88 968.0} sequencer_mb {896.0 446.0 976.0 508.0} status {883.52 552.0 1003.52 640.0}}

# SCAN
set scan_cell              sg13g2_sdfrbpq_1
# Timing-driven placement may upsize a scan flop, so the chains take every size.
set scan_cell_sizes        {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set scan_flop_masters      {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set clock_gate_master      sg13g2_slgcp_1
set scan_core_chains       7
set scan_cfg_chain         7
set sync_first_stage_match {*stage_first*}

# POWER GRID
set rail_width        0.44
set top1_width        2.2
set top1_pitch        75.6
set top1_offset       13.6
set top2_width        2.2
set top2_pitch        75.6
set top2_offset       13.6
set macro_strap_width 4.0
set macro_strap_gap   4.0

# ROUTING
set signal_layers     Metal2-Metal5
set clock_layers      Metal2-Metal5
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# PLACEMENT
set place_density     0.60
set repair_max_util   85
set hold_margin       0.1

# SPARES
# Each island holds one set of the mix and its ties. The islands' places come from the plan's
# generator (spare_islands.tcl) and the cells are fixed before the first global placement.
set spare_mix {
    sg13g2_inv_1 6 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2
    sg13g2_and2_1 2 sg13g2_or2_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
    sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_sdfrbpq_1 2 sg13g2_antennanp 2
}
set spare_high_pins     {RESET_B}
set spare_share_aim     0.02
set spare_dense_units   {register_port slot_control llr_output memory_bist}
set spare_dense_weight  4.0
# memory_bist's registers stand in three places (a sequencer by each macro group and the status
# block by the register file), so it has an island by each.
set spare_minimum_islands {memory_bist 3}
set spare_island_width  52.0
set spare_island_height 7.56
set spare_edge_band     20.0
set spare_macro_keepout 20.0
set spare_tile          40.0
set spare_crowded_use   0.35
set spare_search        30.0
set spare_unit_reach    100.0
source flow/spare_islands.tcl

# ECO
# The repairs before routing stop at zero slack on estimated wires, and routing left some drivers
# weak for their wires (a 1x gate on 380 um of wire cost 0.9 ns). The ECO repair on extracted wires
# therefore works on every path under this slack, mostly by resizing.
set eco_setup_margin  0.9

# The self-test's decoders beside each macro have the same inputs, so the timing repair would merge
# them into one and run the decoded bits from channel to channel round the macro ends. They are
# kept from the timing repairs, and left to the design repairs, which size and buffer their long
# nets to the macro pins.
proc keep_decoders {keep} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_memory_bist.u_decoder_* [$inst getName]]} {
            $inst setDoNotTouch $keep
            incr count
        }
    }
    if {$count == 0} { error "keep_decoders: no self-test decoder cells found" }
    return $count
}

proc read_libraries {} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
}

proc read_layouts {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}

# The router accepts a route whose gcells exceed their adjusted capacity while free tracks remain,
# so overflow is read from its congestion report: the gcell edges listed and the tracks over. A route
# that leaves no overflow writes the markers of the one before it, so these are cleared first.
proc clear_congestion {file} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
    file delete -force $file
}

proc congestion {file} {
    if {![file exists $file]} { return {0 0} }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set edges [regexp -all {violation type:} $text]
    set tracks 0
    foreach {match over} [regexp -all -inline {congestion:([0-9]+)} $text] { incr tracks $over }
    if {[regexp -all {comment:} $text] != $edges} { error "unparsed entries in $file" }
    list $edges $tracks
}
