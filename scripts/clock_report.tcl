source flow/settings.tcl

set database   $::env(CLOCK_REPORT_DB)
set mode       $::env(CLOCK_REPORT_MODE)
set mode_sdc   $::env(CLOCK_REPORT_SDC)
set parasitics [expr {[info exists ::env(CLOCK_REPORT_PARASITICS)] ? $::env(CLOCK_REPORT_PARASITICS) : "placement"}]
set report_file $::env(CLOCK_REPORT_FILE)
set clock_names {clk_core clk_cfg}
set corners {slow fast}

read_layouts
read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
switch $parasitics {
    placement { estimate_parasitics -placement }
    extracted { extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules }
    default { error "clock_report: parasitics must be placement or extracted, not $parasitics" }
}

set block [ord::get_db_block]

# TREE WALK
# From each clock port through buffers, inverters and clock gates down to the register and SRAM
# clock pins, counting the cells of the tree on the way.
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return macro }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]} { return repeater }
    if {[string match sg13g2_*lgcp* $name]} { return gate }
    if {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]} { return register }
    return other
}

proc walk_clock {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_report: no net on clock port $port_name" }
    set found [dict create registers {} macros {} repeaters 0 gates 0 depth 0 others {}]
    set front [list [list [$bterm getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
                switch [cell_kind [$inst getMaster]] {
                    repeater - gate {
                        dict incr found [expr {[cell_kind [$inst getMaster]] eq "gate" ? "gates" : "repeaters"}]
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [list [$out getNet] [expr {$depth + 1}]] }
                        }
                    }
                    register {
                        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                            dict lappend found registers $pin_name
                            dict set found depth [expr {max([dict get $found depth], $depth)}]
                        }
                    }
                    macro { dict lappend found macros $pin_name }
                    default { dict lappend found others $pin_name }
                }
            }
        }
        set front $next
    }
    return $found
}

# ARRIVALS
# Midway between early and late rising arrival at the corner, as the port budgets take it.
proc rise_arrival {pin_name clock corner} {
    set pin [get_pins $pin_name]
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    if {![llength $values]} { return {- - -} }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] [lindex $sorted end] $mean
}

proc ns {value} { expr {$value eq "-" ? "-" : [format %.3f $value]} }

# TABLE
set report [open $report_file w]
set header [format "%-6s %-9s %-5s %-7s %6s %6s %6s %6s %5s %6s %6s %6s %6s" \
    mode clock corner leaves min max mean skew srams sram_min sram_max sram_mean lead]
puts $report $header
set failures {}
foreach clock $clock_names {
    if {[llength [get_clocks -quiet $clock]] == 0} {
        lappend failures "clock $clock is not defined in $mode_sdc"
        continue
    }
    set tree [walk_clock $clock]
    set registers [dict get $tree registers]
    set macros [dict get $tree macros]
    if {![llength $registers]} { lappend failures "clock $clock reaches no register" }
    if {[dict get $tree repeaters] == 0} { lappend failures "clock $clock has no tree" }
    foreach corner $corners {
        set leaf_times {}
        set missing 0
        foreach pin $registers {
            set time [rise_arrival $pin $clock $corner]
            if {$time eq ""} { incr missing; continue }
            lappend leaf_times $time
        }
        set macro_times {}
        foreach pin $macros {
            set time [rise_arrival $pin $clock $corner]
            if {$time ne ""} { lappend macro_times $time }
        }
        lassign [summary $leaf_times] low high mean
        lassign [summary $macro_times] macro_low macro_high macro_mean
        set skew [expr {$low eq "-" ? "-" : $high - $low}]
        set lead [expr {$macro_mean eq "-" || $mean eq "-" ? "-" : $mean - $macro_mean}]
        puts $report [format "%-6s %-9s %-5s %-7d %6s %6s %6s %6s %5d %6s %6s %6s %6s" \
            $mode $clock $corner [llength $leaf_times] [ns $low] [ns $high] [ns $mean] [ns $skew] \
            [llength $macro_times] [ns $macro_low] [ns $macro_high] [ns $macro_mean] [ns $lead]]
        if {$missing > 0} { lappend failures "$missing $clock register pins have no arrival at $corner" }
        if {![llength $leaf_times] && [llength $registers]} { lappend failures "clock $clock has no timed register at $corner" }
    }
    puts $report "# $clock: [llength $registers] registers, [llength $macros] SRAM pins, [dict get $tree repeaters] repeaters, [dict get $tree gates] gates, depth up to [dict get $tree depth]"
    foreach pin [dict get $tree others] { puts $report "# $clock also reaches $pin" }
}
close $report

set text [open $report_file]
puts [read $text]
close $text
if {[llength $failures]} { error "clock_report: [join $failures {; }]" }
