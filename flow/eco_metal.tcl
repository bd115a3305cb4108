source flow/settings.tcl

# Metal-only ECO on release 2.2's final database. The change file (ECO_CHANGE) connects spare
# cells and moves existing input pins. No cell is added, moved, resized or removed, so only the
# wires of the nets whose pins changed are routed again.
set start_dir   $::env(ECO_START)
set change_file $::env(ECO_CHANGE)
set route_threads 6

read_layouts
read_libraries
read_db $start_dir/7_final.odb
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set_thread_count $route_threads

# CELLS BEFORE
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}

# LOOK-UPS
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc net_by_name {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is on no net" }
    [$iterm getNet] getName
}

proc net_driver {name} {
    foreach iterm [[net_by_name $name] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: net $name has no driving cell"
}

# A register by the name of its output net.
proc flop {register} {
    set inst [net_driver $register]
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        error "eco: $register is driven by [[$inst getMaster] getName], not a scan flop"
    }
    return $inst
}

proc expect_master {inst master} {
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: [$inst getName] is [[$inst getMaster] getName], not $master"
    }
}

# The bit-15 flop loads count[15] ^ carry through an xor2, or its complement of an active-low
# carry through an xnor2. Returns the carry net and whether it is active low.
proc top_carry {register} {
    set top [net_by_name $register]
    set driver [net_driver [pin_net [flop $register] D]]
    set inputs {}
    foreach pin {A B} {
        if {[pin_net $driver $pin] ne [$top getName]} { lappend inputs [pin_net $driver $pin] }
    }
    if {[llength $inputs] != 1} { error "eco: the D driver of $register does not take it on one pin" }
    switch [[$driver getMaster] getName] {
        sg13g2_xor2_1  { return [list [lindex $inputs 0] 0] }
        sg13g2_xnor2_1 { return [list [lindex $inputs 0] 1] }
        default        { error "eco: the D driver of $register is [[$driver getMaster] getName]" }
    }
}

proc expect_carry {counter polarity} {
    set low [set ::carry_low($counter)]
    if {($polarity eq "active_low") != $low} { error "eco: the $counter carry is not $polarity" }
}

proc expect_status_select {name} {
    expect_master [net_driver $name] sg13g2_nor2_1
}

# EDITS
# Every net whose pins change is kept, so that its wires can go and be routed again.
set ::touched_nets {}
set ::lost_pin_nets {}
set ::used_spares {}

proc touch {net} {
    if {[lsearch -exact $::touched_nets [$net getName]] < 0} { lappend ::touched_nets [$net getName] }
}

proc net_or_new {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    return $net
}

# Spares and their tie nets are marked do-not-touch, which the edit lifts and then restores.
proc move_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        if {[lsearch -exact $::lost_pin_nets [$old getName]] < 0} { lappend ::lost_pin_nets [$old getName] }
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    set net [net_or_new $name]
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    touch $net
}

# A spare's used input must sit on one of its island's tie nets, and a used output must be open.
proc use_spare {name connections} {
    set inst [find_instance $name]
    if {![string match spare_* $name]} { error "eco: $name is not a spare cell" }
    if {[lsearch -exact $::used_spares $name] >= 0} { error "eco: $name is used twice" }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
        set old [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$old ne "NULL"} { error "eco: output $name/$pin is already on [$old getName]" }
        } elseif {$old eq "NULL" || ![string match spare_*_tie_* [$old getName]]} {
            error "eco: input $name/$pin is not on its tie"
        }
        move_pin $inst $pin $net
    }
    lappend ::used_spares $name
}

proc rewire {inst pin net} {
    if {[string match spare_* [$inst getName]]} { error "eco: rewire a spare by use_spare" }
    move_pin $inst $pin $net
}

proc tap_clock {name net} { move_pin [find_instance $name] CLK $net }
proc tap_reset {name net} { move_pin [find_instance $name] RESET_B $net }
proc tap_scan_enable {name net} { move_pin [find_instance $name] SCE $net }

# The new flop takes the scan input of the link's second flop, and drives it. The link may pass
# through hold delay cells, which stay before the new flop.
set ::stitches {}
proc stitch {name chain from_register to_register} {
    set inst [find_instance $name]
    set from [flop $from_register]
    set to [flop $to_register]
    set link [pin_net $to SCD]
    set source [net_driver $link]
    while {[string match sg13g2_dlygate* [[$source getMaster] getName]] || [string match sg13g2_buf_* [[$source getMaster] getName]]} {
        set source [net_driver [pin_net $source A]]
    }
    if {$source ne $from} { error "eco: $to_register does not follow $from_register in a chain" }
    move_pin $inst SCD $link
    move_pin $to SCD [pin_net $inst Q]
    lappend ::stitches [list $chain [string map {\\ {}} [$from getName]] [string map {\\ {}} [$to getName]] \
        [string map {\\ {}} $name]]
}

# CHANGE
global_route -start_incremental
source $change_file

# WIRES OF THE TOUCHED NETS
# A net that lost a pin loses its wires, which would still reach that pin. A net that only gained
# pins keeps them, and the router adds the branches to the new pins.
set rerouted 0
foreach name $::lost_pin_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [llength $::used_spares] spares used, [llength $::touched_nets] nets touched, $rerouted lose their wires"

# The layer range stays that of the routed database: with a lower top layer the router routes
# every net that has wire above it again (4,825 nets here). It chooses the layers of the new wires
# by their resistance, over the guides' layers, so some of them take Metal5.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
clear_congestion $reports_dir/eco_metal_congestion.rpt
global_route -end_incremental -congestion_report_file $reports_dir/eco_metal_congestion.rpt
lassign [congestion $reports_dir/eco_metal_congestion.rpt] congested_edges overflow
if {$overflow > 0 || $congested_edges > 0} {
    error "eco: the incremental global route leaves $overflow tracks of overflow on $congested_edges gcell edges"
}
save_stage eco_1_map

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/eco_metal_drc.rpt -verbose 1
set router_markers [detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports_dir/eco_metal_antenna.rpt]
save_stage eco_2_route

# BASE LAYERS
# Every cell keeps its master, place, orientation and status.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $cells_before $name]} {
        lappend changed "added $name"
    } elseif {[dict get $cells_before $name] ne $now} {
        lappend changed "changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} { lappend changed "cell count" }
if {[llength $changed] > 0} { error "eco: the base layers changed: [lrange $changed 0 9]" }

# FINAL DATABASE
save_stage 7_final
write_verilog $results_dir/7_final.v
write_verilog -include_pwr_gnd $results_dir/7_final_power.v

# SCAN CHAINS
set chains_in [open $start_dir/scan_chains.txt]
set chains_out [open $results_dir/scan_chains.txt w]
while {[gets $chains_in line] >= 0} {
    set fields [split $line]
    set flops [lrange $fields 5 end]
    foreach link $::stitches {
        lassign $link chain from to new
        if {[lindex $fields 0] ne $chain} continue
        set index [lsearch -exact $flops $from]
        if {$index < 0 || [lindex $flops [expr {$index + 1}]] ne $to} { error "eco: chain $chain has no link $from $to" }
        set flops [linsert $flops [expr {$index + 1}] $new]
    }
    puts $chains_out [join [concat [lrange $fields 0 3] [llength $flops] $flops]]
}
close $chains_in
close $chains_out

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set report [open $reports_dir/eco_metal.rpt w]
puts $report "eco_spares_used [llength $::used_spares]"
puts $report "eco_nets_touched [llength $::touched_nets]"
puts $report "eco_nets_rerouted $rerouted"
puts $report "router_markers $router_markers"
puts $report "antenna_nets $antenna_nets"
foreach corner {slow fast} {
    puts $report "${corner}_setup_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
    puts $report "${corner}_hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
}
foreach name $::used_spares { puts $report "spare_used $name" }
close $report

# Worst path through each touched net, setup at the slow corner and hold at the fast one. A path
# of the change must keep the ECO's setup margin and the flow's hold margin, and a touched driver
# the Liberty fanout limit, since no repair may follow on base layers.
set short {}
set paths [open $reports_dir/eco_metal_paths.rpt w]
foreach name [lsort $::touched_nets] {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    foreach {delay corner margin} [list max slow $eco_setup_margin min fast $hold_margin] {
        set ends [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
        if {[llength $ends] == 0} {
            puts $paths "$name $delay unconstrained"
            continue
        }
        set slack [expr {[[lindex $ends 0] slack] * 1e9}]
        puts $paths "$name $delay [format %.3f $slack]"
        if {$slack < $margin} { lappend short "$name $delay [format %.3f $slack]" }
    }
    set loads [expr {[llength [[$block findNet $name] getITerms]] - 1}]
    if {$loads > 8} { lappend short "$name fanout $loads" }
}
close $paths
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $reports_dir/eco_metal_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $reports_dir/eco_metal_hold_paths.rpt
if {$router_markers > 0 || $antenna_nets > 0} {
    error "eco: $router_markers router markers and $antenna_nets antenna violations remain"
}
if {[llength $short] > 0} {
    error "eco: paths or drivers of the change short of their margins: $short"
}
