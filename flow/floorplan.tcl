source flow/settings.tcl

read_layouts
read_libraries
read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc dbu {value} { expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# AREA AFTER THE SCAN SWAP
# The swap to scan flops comes after this stage, so each flop is counted at the scan cell's area.
set scan_master [[ord::get_db] findMaster $scan_cell]
set scan_area [expr {[microns [$scan_master getWidth]] * [microns [$scan_master getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $scan_flop_masters} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# DIE AND CORE
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} { set site [$lib findSite $site_name] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area_target [expr {($cell_area + $macro_area) / $core_utilization}]
set rule_width [snap [expr {sqrt($core_area_target * $core_aspect)}] $site_width]
set rule_height [snap [expr {$rule_width / $core_aspect}] $row_height]
lassign $core_size core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is not on the site grid"
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/make_tracks.tcl

# MACROS
# Each macro is found by its master and its wrapper's path, so a renamed wrapper stops the flow here.
proc find_macro {master_name path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[string match "*${path}?*" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $master_name under $path, expected one"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $x) > 0.001 || abs([microns [$box yMin]] - $y) > 0.001} {
        error "floorplan: [$inst getName] landed at [microns [$box xMin]] [microns [$box yMin]], not $x $y"
    }
}

set burst_width [microns [[[ord::get_db] findMaster $burst_macro] getWidth]]
set burst_height [microns [[[ord::get_db] findMaster $burst_macro] getHeight]]
set metric_width [microns [[[ord::get_db] findMaster $metric_macro] getWidth]]
set metric_height [microns [[[ord::get_db] findMaster $metric_macro] getHeight]]

# Burst buffer: two facing pairs side by side along the north edge, bank 0 in the north-west corner.
# Each pair faces its pins across its channel, and the street between the pairs takes the mouth of
# bank 0's channel. Bank 0 stands back from the west core edge so that the nets leaving the west end
# of its channel have a vertical channel past u_bb1.
set pair_x0 [expr {$core_x0 + $burst_setback}]
set pair_x1 [expr {$pair_x0 + $burst_width + $burst_street}]
set bb0_y [expr {$core_y1 - $burst_height}]
set bb1_y [expr {$bb0_y - $macro_channel - $burst_height}]
set bb2_y $bb0_y
set bb3_y $bb1_y
set burst_east [expr {$pair_x1 + $burst_width}]
foreach {path x y orientation} [list u_bb0 $pair_x0 $bb0_y R0 u_bb1 $pair_x0 $bb1_y MX \
        u_bb2 $pair_x1 $bb2_y R0 u_bb3 $pair_x1 $bb3_y MX] {
    set inst [find_macro $burst_macro u_burst_buffer?$path]
    put_macro $inst $x $y $orientation
}

# Metric buffer on the east edge, low enough that the north-east quarter stays open from the north
# pins down to the middle of the die. All MX, with their pins facing north and a channel above each,
# so that u_mb0's channel faces the detector above the stack. The stack stands back from the east
# core edge so that the nets between the lower wrappers and the detector have a vertical channel past
# the east end of each macro.
set metric_x [expr {$core_x1 - $metric_setback - $metric_width}]
set metric_bottom [expr {$core_y0 + $output_room}]
set y $metric_bottom
foreach path {u_mb2 u_mb1 u_mb0} {
    set metric_y($path) $y
    set inst [find_macro $metric_macro u_trellis_detector?$path]
    put_macro $inst $metric_x $y MX
    set y [expr {$y + $metric_height + $metric_channel}]
}
set metric_top $y
if {$metric_top > $bb1_y - $macro_halo && $metric_x - $metric_west_halo < $burst_east + $macro_halo} {
    error "floorplan: the macro groups overlap"
}

# KEEP-OUTS
proc hard_blockage {x0 y0 x1 y1} {
    odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setSoft
}

# Halos go only on edges without pins; the pin edges face their channels.
foreach x [list $pair_x0 $pair_x1] {
    set east [expr {$x + $burst_width}]
    foreach y [list $bb0_y $bb1_y] {
        hard_blockage [expr {$x - $macro_halo}] $y $x [expr {$y + $burst_height}]
        hard_blockage $east $y [expr {$east + $macro_halo}] [expr {$y + $burst_height}]
    }
    hard_blockage [expr {$x - $macro_halo}] [expr {$bb1_y - $macro_halo}] [expr {$east + $macro_halo}] $bb1_y
}
hard_blockage $core_x0 [expr {$bb1_y - $macro_halo}] $pair_x0 $core_y1

# The west halos of the metric buffer are wider, because the wrappers' nets turn round the west ends
# of the macros on their way to the detector. The east ends get a halo to the core edge. The bottom
# halo also covers the corner west of the macro, where a row cell's n-well would otherwise sit closer
# to the macro's own n-well than the kit's well spacing allows.
foreach path {u_mb0 u_mb1 u_mb2} {
    set y $metric_y($path)
    hard_blockage [expr {$metric_x - $metric_west_halo}] $y $metric_x [expr {$y + $metric_height}]
    hard_blockage [expr {$metric_x + $metric_width}] $y $core_x1 [expr {$y + $metric_height}]
    hard_blockage [expr {$metric_x - $macro_halo}] [expr {max($core_y0, $y - $macro_halo)}] $core_x1 $y
}

proc unit_area {members} {
    global scan_area scan_flop_masters
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        if {[$master getName] in $scan_flop_masters} {
            set area [expr {$area + $scan_area}]
        } else {
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    return $area
}

# CHANNEL REGIONS
# Each wrapper's cells get a band along their macro's pins; the mouth and the rest of the channel are
# soft blockages so that other logic stays out of the channel.
proc wrapper_insts {path} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {[string match "*${path}?*" [$inst getName]]} { lappend members $inst }
    }
    return $members
}

proc make_region {name members boxes} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    return [llength $members]
}

# A band holds its wrapper's cells at the wrapper density, in whole rows plus two, because the
# macro edges do not lie on the row grid. A facing pair shares its channel, so a band takes at
# most half of it.
proc band_height {members width limit} {
    global row_height wrapper_density
    set area [unit_area $members]
    set rows [expr {int(ceil($area / $wrapper_density / $width / $row_height)) + 2}]
    set height [expr {min($rows * $row_height, $limit)}]
    if {$area > 0.8 * $width * ($height - 2 * $row_height)} { error "floorplan: $area um2 of wrapper cells do not fit a band of $height um" }
    return $height
}

foreach {x upper_path upper lower_path lower} [list $pair_x0 u_bb0 $bb0_y u_bb1 [expr {$bb1_y + $burst_height}] \
        $pair_x1 u_bb2 $bb2_y u_bb3 [expr {$bb3_y + $burst_height}]] {
    set band_east [expr {$x + $burst_width - $channel_mouth}]
    set band_width [expr {$band_east - $x}]
    # The self-test's decoder of the facing pair and each macro's comparator share the bands.
    set pair [expr {$upper_path eq "u_bb0" ? "bb01" : "bb23"}]
    set upper_members [concat [wrapper_insts u_burst_buffer?$upper_path] \
        [wrapper_insts u_memory_bist?u_decoder_$pair] [wrapper_insts u_memory_bist?u_check_[string range $upper_path 2 end]]]
    set lower_members [concat [wrapper_insts u_burst_buffer?$lower_path] \
        [wrapper_insts u_memory_bist?u_check_[string range $lower_path 2 end]]]
    set upper_band [band_height $upper_members $band_width [expr {$macro_channel / 2.0}]]
    set lower_band [band_height $lower_members $band_width [expr {$macro_channel / 2.0}]]
    soft_blockage $band_east $lower [expr {$x + $burst_width + $macro_halo}] $upper
    if {$upper - $upper_band > $lower + $lower_band} {
        soft_blockage $x [expr {$lower + $lower_band}] $band_east [expr {$upper - $upper_band}]
    }
    make_region channel_$upper_path $upper_members [list [list $x [expr {$upper - $upper_band}] $band_east $upper]]
    make_region channel_$lower_path $lower_members [list [list $x $lower $band_east [expr {$lower + $lower_band}]]]
    puts "floorplan: channel_$upper_path [llength $upper_members] cells in $upper_band um, channel_$lower_path [llength $lower_members] cells in $lower_band um"
}
set band_west [expr {$metric_x + $channel_mouth}]
set band_width [expr {$core_x1 - $band_west}]
foreach path {u_mb0 u_mb1 u_mb2} {
    set channel_low [expr {$metric_y($path) + $metric_height}]
    set channel_high [expr {$channel_low + $metric_channel}]
    set name [string range $path 2 end]
    set members [concat [wrapper_insts u_trellis_detector?$path] \
        [wrapper_insts u_memory_bist?u_decoder_$name] [wrapper_insts u_memory_bist?u_check_$name]]
    set band [band_height $members $band_width [expr {$metric_channel / 2.0}]]
    soft_blockage [expr {$metric_x - $macro_halo}] $channel_low $band_west $channel_high
    soft_blockage $band_west [expr {$channel_low + $band}] $core_x1 $channel_high
    make_region channel_$path $members [list [list $band_west $channel_low $core_x1 [expr {$channel_low + $band}]]]
    puts "floorplan: channel_$path [llength $members] cells in $band um"
}

# PINS
# South: samples in the west part, LLR lanes in the east part. North: the window east of the burst
# buffer.
set pin_groups {}
set pin_file [open $pin_order_file]
while {[gets $pin_file line] >= 0} {
    if {[llength $line] != 3} continue
    lassign $line edge group name
    dict lappend pin_groups "$edge $group" $name
}
close $pin_file

proc place_group {edge names x0 x1 pitch_max} {
    global core_y0 core_y1 die_y1 pin_layer
    set count [llength $names]
    set pitch [expr {min($pitch_max, ($x1 - $x0) / ($count + 1))}]
    set start [expr {($x0 + $x1) / 2.0 - $pitch * ($count - 1) / 2.0}]
    set y [expr {$edge eq "south" ? 0.0 : $die_y1}]
    set index 0
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "floorplan: pin $name of $::pin_order_file is not a port" }
        set x [expr {$start + $index * $pitch}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set sample_names [dict get $pin_groups "south sample"]
set sample_x0 [expr {$core_x0 + $pin_window_margin}]
set sample_x1 [expr {$sample_x0 + ([llength $sample_names] + 1) * $pin_pitch_max}]
place_group south $sample_names $sample_x0 $sample_x1 $pin_pitch_max
set llr_names [dict get $pin_groups "south llr"]
set llr_x1 [expr {$core_x1 - $pin_window_margin}]
set llr_x0 [expr {$llr_x1 - ([llength $llr_names] + 1) * $pin_pitch_max}]
place_group south $llr_names $llr_x0 $llr_x1 $pin_pitch_max
place_group north [dict get $pin_groups "north control"] \
    [expr {$burst_east + $macro_halo + $pin_window_margin}] [expr {$core_x1 - $pin_window_margin}] $pin_pitch_max

set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place in $pin_order_file" }
    incr placed_pins
}

# UNIT GUIDES
# Guides are regions, not fences: each unit's cells stay inside its box. The placer keeps other cells
# out of a region too, so each box is sized to its unit at the guide density and no larger.
proc unit_insts {prefix} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match "${prefix}?*" [$inst getName]]} { lappend members $inst }
    }
    return $members
}

proc guide_box {members x0 x1 y_edge direction} {
    global guide_density
    set height [expr {[unit_area $members] / $guide_density / ($x1 - $x0)}]
    if {$direction eq "up"} { return [list $x0 $y_edge $x1 [expr {$y_edge + $height}]] }
    return [list $x0 [expr {$y_edge - $height}] $x1 $y_edge]
}

# The bank sits above the sample pins, set back from the south edge, in the west half.
set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
set bank_members [unit_insts u_correlator_bank]
set bank_box [guide_box $bank_members $core_x0 $core_middle [expr {$core_y0 + $bank_setback}] up]
make_region guide_correlator_bank $bank_members [list $bank_box]

# The detector stands on the metric buffer, the LLR output in the south-east corner under the stack.
# A corridor between the detector and the burst buffer carries the nets between the north-east
# quarter and the units west of the stack.
set detector_members [unit_insts u_trellis_detector]
set detector_west [expr {max($core_middle, $burst_east + $macro_halo + $detector_corridor)}]
set detector_box [guide_box $detector_members $detector_west $core_x1 $metric_top up]
make_region guide_trellis_detector $detector_members [list $detector_box]

set output_members [unit_insts u_llr_output]
set output_box [guide_box $output_members [expr {$llr_x0 - $pin_window_margin}] $core_x1 $core_y0 up]
make_region guide_llr_output $output_members [list $output_box]
proc boxes_overlap {a b} {
    expr {min([lindex $a 2], [lindex $b 2]) > max([lindex $a 0], [lindex $b 0])
          && min([lindex $a 3], [lindex $b 3]) > max([lindex $a 1], [lindex $b 1])}
}
if {[lindex $output_box 3] > $metric_bottom - $macro_halo || [lindex $bank_box 3] > $bb1_y - $macro_halo
        || [lindex $detector_box 3] > $core_y1
        || [boxes_overlap $bank_box $detector_box] || [boxes_overlap $output_box $detector_box]} {
    error "floorplan: the unit guides overlap"
}
puts "floorplan: guides bank $bank_box detector $detector_box output $output_box"

# slot_control and the register port get fixed boxes, at their places in release 2.1, because the
# spare islands planned for their likely changes stand there and the placer otherwise moved them.
set guides $unit_guides
foreach {part box} $mbist_guides { lappend guides memory_bist.u_$part $box }
foreach {unit box} $guides {
    set members [unit_insts u_$unit]
    lassign $box x0 y0 x1 y1
    if {[unit_area $members] / $guide_density > ($x1 - $x0) * ($y1 - $y0)} {
        error "floorplan: u_$unit does not fit its guide at $guide_density"
    }
    foreach other [list $bank_box $detector_box $output_box {*}[lmap {name other} $guides {
            if {$name eq $unit} continue; set other }]] {
        if {[boxes_overlap $box $other]} { error "floorplan: the guide of u_$unit overlaps another" }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[boxes_overlap $box [list [microns [$area xMin]] [microns [$area yMin]] [microns [$area xMax]] [microns [$area yMax]]]]} {
            error "floorplan: the guide of u_$unit overlaps a blockage"
        }
    }
    make_region guide_$unit $members [list $box]
    puts "floorplan: guide $unit [llength $members] cells in $box"
}

# ROWS
cut_rows

# REPORT
set core_box [$block getCoreArea]
set core_um2 [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set report [open $reports_dir/floorplan.rpt w]
puts $report "rule_core_um $rule_width x $rule_height"
puts $report "core_width_um [microns [$core_box dx]]"
puts $report "core_height_um [microns [$core_box dy]]"
puts $report "scan_flops $flop_count"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]"
puts $report "placed_pins $placed_pins"
close $report

save_stage 1_floorplan
