source flow/settings.tcl

read_layouts
read_libraries
read_db $results_dir/2_scan_swap.odb

set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 stripes are the block's supply pins, so the chip grid feeds it across its whole area.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# The SRAMs' supply pins run upright on Metal4, and VDD! and VDDARRAY! cover separate bands of the
# height (only 18.9 um of VDDARRAY! on the 64x64). Metal5 straps are therefore laid per instance
# into the bands that its orientation gives, read from the LEF pins, never at a fixed pitch.
proc pin_band {inst pin_name} {
    set master [$inst getMaster]
    set height [microns [$master getHeight]]
    set low $height
    set high 0.0
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set low [expr {min($low, [microns [$box yMin]])}]
            set high [expr {max($high, [microns [$box yMax]])}]
        }
    }
    # Short pins set the band: a strap must cross every pin of the net.
    foreach mpin [[$master findMTerm $pin_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal4"} continue
            set low [expr {max($low, [microns [$box yMin]])}]
            set high [expr {min($high, [microns [$box yMax]])}]
        }
    }
    if {$high - $low < 1.0} { error "pdn: no common band for $pin_name on [$master getName]" }
    switch [$inst getOrient] {
        R0 - MY { return [list $low $high] }
        MX - R180 { return [list [expr {$height - $high}] [expr {$height - $low}]] }
        default { error "pdn: [$inst getName] is turned by [$inst getOrient]" }
    }
}

set macro_straps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set grid macro_[regsub -all {[^A-Za-z0-9]} $name _]
    define_pdn_grid -macro -name $grid -instances [list "^[string map {. \\. [ \\[ ] \\]} $name]\$"] -grid_over_boundary
    set height [microns [[$inst getMaster] getHeight]]
    set step [expr {$macro_strap_width + $macro_strap_gap}]
    # pdngen centres each strap on its offset.
    foreach band [list [pin_band $inst VDD!] [pin_band $inst VDDARRAY!]] {
        lassign $band low high
        set position [expr {$low + 5.0}]
        while {$position + $step + $macro_strap_width <= $high - 1.0} {
            foreach net {VDD VSS} {
                add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -pitch [expr {2.0 * $height}] \
                    -offset $position -nets $net -number_of_straps 1
                set position [expr {$position + $step}]
                incr macro_straps
            }
            set position [expr {$position + $step}]
        }
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
puts "pdn: $macro_straps Metal5 straps over the SRAMs"

pdngen

# CHECKS
# Every cell and macro supply pin must sit on its net, and each net must reach its pins.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} { error "pdn: $unconnected supply pins are on no net" }
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
