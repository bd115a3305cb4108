source flow/settings.tcl

read_layouts
read_libraries
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap: the port scan_en drives no net" }

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# FLOP SWAP
# Every flop becomes the scan flop under its own name. SCD holds the flop's own output until the
# chains are stitched after the first global placement.
set swapped 0
set tied_resets 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name ni $scan_flop_masters} continue
    set name [$inst getName]
    set group [$inst getGroup]
    set data [net_of $inst D]
    set clock [net_of $inst CLK]
    set reset [net_of $inst RESET_B]
    set output [net_of $inst Q]
    if {[net_of $inst Q_N] ne "NULL"} { error "scan_swap: $name uses Q_N, which $scan_cell lacks" }
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}_q"]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    [$scan findITerm D] connect $data
    [$scan findITerm CLK] connect $clock
    [$scan findITerm RESET_B] connect $reset
    [$scan findITerm Q] connect $output
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect $output
    if {$group ne "NULL"} { $group addInst $scan }
    foreach iterm [$reset getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} { incr tied_resets; break }
    }
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low, through buffers in the larger units;
# in shift it must follow scan_en.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Where a test enable comes from, past buffers and inverter pairs: scan_en, tie (low) or other.
proc enable_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} { return [expr {$inverted ? "other" : "scan_en"}] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return other }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tielo"} { return [expr {$inverted ? "other" : "tie"}] }
        if {$master eq "sg13g2_tiehi"} { return [expr {$inverted ? "tie" : "other"}] }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return other
        }
        set net [[$driver findITerm A] getNet]
    }
    return other
}

set retied_gates 0
set spare_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} continue
    set test_net [net_of $inst SCE]
    set source [enable_source $test_net]
    if {$source eq "scan_en"} continue
    if {$source ne "tie"} {
        error "scan_swap: [$inst getName] has its test enable on [$test_net getName], which is neither scan_en nor tied low"
    }
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_enable
    lappend spare_nets [$test_net getName]
    incr retied_gates
}

# Buffers and ties left without loads go.
set removed_cells 0
set spare_nets [lsort -unique $spare_nets]
while {[llength $spare_nets] > 0} {
    set net [$block findNet [lindex $spare_nets 0]]
    set spare_nets [lrange $spare_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads > 0} continue
    set driver [net_driver $net]
    if {$driver ne ""} {
        set input [$driver findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        incr removed_cells
        if {$upstream ne "NULL"} { lappend spare_nets [$upstream getName] }
    }
    odb::dbNet_destroy $net
}

# LEFTOVER REGISTERS
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in [list $scan_cell $clock_gate_master]} continue
    if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
        error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin"
    }
}

set report [open $reports_dir/scan_swap.rpt w]
puts $report "scan_flops $swapped"
puts $report "flops_with_tied_reset $tied_resets"
puts $report "clock_gates_retied $retied_gates"
puts $report "tie_cells_removed $removed_cells"
close $report
puts "scan_swap: $swapped flops swapped, $retied_gates clock gates on scan_en"

save_stage 2_scan_swap
