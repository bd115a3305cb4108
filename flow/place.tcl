source flow/settings.tcl

read_layouts
read_libraries
read_db $results_dir/3_pdn.odb
foreach sdc $sdc_files { read_sdc $sdc }
puts "place: constraints read"
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
set_dont_use $dont_use_cells

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# CONSTRAINT CHECK
# Any unclocked register, unconstrained endpoint or loop stops the flow here. Inputs without a delay
# are left to the sign-off's own port check, since the resets are bounded by set_max_delay alone.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
    -no_output_delay > $reports_dir/check_setup.rpt
set report [open $reports_dir/check_setup.rpt]
set setup_report [read $report]
close $report
if {[regexp {Warning} $setup_report]} { error "place: check_setup is not clean, see $reports_dir/check_setup.rpt" }

# MACRO CHECK
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { error "place: macro [$inst getName] is not fixed" }
    if {[$inst getOrient] ni {R0 MX}} { error "place: macro [$inst getName] is turned to [$inst getOrient]" }
    incr macros
}

# SPARE CELLS
source flow/fanout_trees.tcl
source flow/spares.tcl
set report [open $reports_dir/spares.rpt w]
set spare_count [place_spares $block $report]
close $report
save_stage 4_0_spares

# SELF-TEST DECODERS
puts "place: [keep_decoders 1] decoder cells kept through the timing-driven placement"

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
save_stage 4_1_global_place

# SCAN STITCHING
# A hop between flops of two clock gates crosses two branches of the tree, whose arrivals differ by
# up to the tree's whole spread, and in release 2.0's first pass 241 of the 251 scan hops that needed
# hold cells did so. The clk_core flops are therefore taken gate by gate, from west to east by the
# gates' mean place, each gate's flops in vertical stripes of about scan_stripe_flops run down and up
# in turn, and the whole order is cut into chains of equal length. A chain then changes branch only
# where one gate's flops end. The flops fenced in an SRAM's channel band are taken apart from the
# rest of their gate's, so that stripes do not run from a band past the SRAM.
set scan_stripe_flops 110
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "place: the clock of [$inst getName] has no driver" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { error "place: the clock of [$inst getName] passes [[$driver getMaster] getName]" }
        set net [$input getNet]
    }
    error "place: the clock of [$inst getName] is too deep to trace"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# The channel band that a flop is fenced in, or an empty string.
proc band {inst} {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![string match channel_* [$group getName]]} { return "" }
    return [$group getName]
}

# The clock gate that a flop's clock comes through, or the port where none does.
proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "place: the clock of [$inst getName] has no driver" }
        if {[[$driver getMaster] getName] eq $::clock_gate_master} { return [$driver getName] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { error "place: the clock of [$inst getName] passes [[$driver getMaster] getName]" }
        set net [$input getNet]
    }
    error "place: the clock of [$inst getName] is too deep to trace"
}

set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cell_sizes || [string match spare_* [$inst getName]]} continue
    switch [clock_source $inst] {
        clk_core { lappend core_flops [concat [centre $inst] [list "[clock_gate $inst] [band $inst]"]] }
        clk_cfg { lappend cfg_flops [centre $inst] }
        default { error "place: [$inst getName] is clocked from [clock_source $inst]" }
    }
}

proc serpentine {flops} {
    set by_x [lsort -integer -index 0 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 2 }
}

# Stripes of one gate's flops, down and up in turn
proc stripes {flops direction} {
    global scan_stripe_flops
    set by_x [lsort -integer -index 0 $flops]
    set count [llength $by_x]
    set stripes [expr {max(1, ($count + $scan_stripe_flops / 2) / $scan_stripe_flops)}]
    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set part [lrange $by_x [expr {$count * $stripe / $stripes}] [expr {$count * ($stripe + 1) / $stripes - 1}]]
        if {$direction} {
            set part [lsort -integer -decreasing -index 1 $part]
        } else {
            set part [lsort -integer -index 1 $part]
        }
        lappend order {*}[lmap entry $part { lindex $entry 2 }]
        set direction [expr {!$direction}]
    }
    list $order $direction
}

set by_gate {}
foreach flop $core_flops { dict lappend by_gate [lindex $flop 3] $flop }
set gate_order {}
dict for {gate flops} $by_gate {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 0 }]] / double([llength $flops])}]
    lappend gate_order [list $mean_x $gate]
}
set core_order {}
set direction 1
foreach entry [lsort -real -index 0 $gate_order] {
    lassign [stripes [dict get $by_gate [lindex $entry 1]] $direction] order direction
    lappend core_order {*}$order
}
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$total * $chain / $scan_core_chains}]
    set last [expr {$total * ($chain + 1) / $scan_core_chains - 1}]
    lappend chains $chain [lrange $core_order $first $last]
}
lappend chains $scan_cfg_chain [serpentine $cfg_flops]

# A chain must not end on a synchronizer's first stage, so such a flop moves off the end.
proc settle_end {flops} {
    global sync_first_stage_match
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $sync_first_stage_match [[lindex $flops $index] getName]]} break
    }
    if {$index < 0} { error "place: a chain holds only synchronizer first stages" }
    set tail [lindex $flops $index]
    concat [lreplace $flops $index $index] [list $tail]
}

set chain_report [open $reports_dir/scan_chains.rpt w]
set chain_file [open $results_dir/scan_chains.txt w]
foreach {chain flops} $chains {
    set flops [settle_end $flops]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
    }
    foreach flop $flops {
        set shift_in [$flop findITerm SCD]
        $shift_in disconnect
        $shift_in connect $net
        set net [[$flop findITerm Q] getNet]
    }

    # The RTL ties the scan outputs low; that driver goes.
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set inputs {}
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
                }
                odb::dbInst_destroy $driver
                foreach input $inputs {
                    if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                        set tie [[lindex [$input getITerms] 0] getInst]
                        odb::dbInst_destroy $tie
                        odb::dbNet_destroy $input
                    }
                }
            }
        }
        if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net
    puts $chain_report "chain $chain length [llength $flops] clock [clock_source [lindex $flops 0]] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"

    # Chain file for the scan shift test, names as the Verilog netlist writes them
    set names [lmap flop $flops { string map {\\ {}} [$flop getName] }]
    puts $chain_file "$chain [clock_source [lindex $flops 0]] scan_in\[$chain\] scan_out\[$chain\] [llength $flops] [join $names]"
}
close $chain_report
close $chain_file
save_stage 4_2_scan_stitch

# PORT BUFFERS AND DESIGN REPAIR
# Repairs leave constant nets alone, so scan_en and scan_mode are freed here to get their buffer
# trees and the shift paths their repairs; they are held again for the reports.
unset_case_analysis [get_ports {scan_en scan_mode}]
global_placement -timing_driven -incremental -density $place_density

# UNIT GUIDES OFF
# The placer keeps every cell that is not a member out of a region, and port, repair and clock
# buffers join none, so the guides would push those to the region edges, far from their loads. They
# have steered the global placement and come off here; the channel bands stay.
foreach group [$block getGroups] {
    if {![string match guide_* [$group getName]]} continue
    set region [$group getRegion]
    foreach inst [$group getInsts] { $group removeInst $inst }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
# RESET TREES
source flow/reset_tree.tcl
set report [open $reports_dir/reset_tree.rpt w]
build_reset_tree $block rst_core_n core $report
build_reset_tree $block rst_cfg_n cfg $report
close $report

# TIES AND THE SCAN ENABLE TREE
set report [open $reports_dir/fanout_trees.rpt w]
build_tie_cells $block $report
build_port_tree $block scan_en scan_enable $report
close $report

# PORT BUFFERS AND REPAIR
buffer_ports
estimate_parasitics -placement
keep_decoders 0
repair_design -case_ports -max_utilization $repair_max_util
save_stage 4_3_repair_design

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
keep_decoders 1
repair_timing -setup -max_utilization $repair_max_util
keep_decoders 0
save_stage 4_4_repair_timing

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
save_stage 4_place
write_verilog $results_dir/4_place.v

# REPORTS
# The slow corner carries the slow libraries and the fast corner the fast ones.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
set report [open $reports_dir/place_timing.rpt w]
foreach corner {slow fast} {
    puts $report "${corner}_setup_wns_ns [format %.3f [worst_slack -max -corner $corner]]"
    puts $report "${corner}_hold_wns_ns [format %.3f [worst_slack -min -corner $corner]]"
}
puts $report "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $report "hold_tns_ns [format %.3f [total_negative_slack -min]]"
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports_dir/place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports_dir/place_hold_paths.rpt
report_design_area > $reports_dir/place_area.rpt
puts "place: $macros macros fixed, $spare_count spare cells, [llength $core_flops] clk_core and [llength $cfg_flops] clk_cfg flops in [expr {[llength $chains] / 2}] chains"
