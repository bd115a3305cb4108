# Standard-cell power bounds of the specification, as shares of full load.
set bounds {acquisition 0.65 idle 0.15}

# The bank is to be changed first when acquisition-only passes this share (Power plan).
set bank_review 0.55

# Nets of the netlist that the simulation did not record get estimated activity only.
set unmatched_limit 0.01

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh power_check.tcl FULL.rpt ACQUISITION.rpt IDLE.rpt"
    exit 1
}

# READ REPORTS
# Each report is the text of report_power, with the activity summary of the same run beside it.
# Standard-cell power is the total less macros and pads.
set failed 0
set figures [dict create]
foreach load {full acquisition idle} file $argv {
    if {![file readable $file] || ![file readable $file.activity]} {
        puts "$load: no report $file with its activity summary"
        set failed 1
        continue
    }
    set stream [open $file]
    set groups [dict create]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]
                && [string is double -strict $total]} {
            dict set groups $group $total
        }
    }
    close $stream
    set stream [open $file.activity]
    set activity [dict create]
    while {[gets $stream line] >= 0} {
        if {[llength $line] == 2} {
            dict set activity {*}$line
        }
    }
    close $stream

    set complete 1
    foreach group {Total Macro Pad} {
        if {![dict exists $groups $group]} {
            puts "$load: no $group row in $file"
            set complete 0
        }
    }
    foreach key {window_ns nets_matched nets_unmatched unknown_share bench_errors} {
        if {![dict exists $activity $key] || ![string is double -strict [dict get $activity $key]]} {
            puts "$load: no $key in $file.activity"
            set complete 0
        }
    }
    if {!$complete} {
        set failed 1
        continue
    }
    set nets [expr {[dict get $activity nets_matched] + [dict get $activity nets_unmatched]}]
    set unmatched [expr {$nets > 0 ? double([dict get $activity nets_unmatched]) / $nets : 1.0}]
    if {[dict get $activity window_ns] <= 0.0 || $unmatched > $unmatched_limit} {
        puts [format "%s: window of %s ns, %.1f%% of the nets without simulated activity" $load \
            [dict get $activity window_ns] [expr {100.0 * $unmatched}]]
        set failed 1
        continue
    }
    # Activity from a run that the testbench found wrong still gives figures, but no verdict.
    if {[dict get $activity bench_errors] != 0} {
        puts "$load: the testbench found [dict get $activity bench_errors] errors in the run"
        set failed 1
    }
    set total [dict get $groups Total]
    set macros [dict get $groups Macro]
    set cells [expr {$total - $macros - [dict get $groups Pad]}]
    dict set figures $load [list $total $macros $cells [dict get $activity window_ns] [dict get $activity unknown_share]]
}

# RATIOS
puts [format "%-12s %10s %10s %10s %12s %10s %12s" load "total mW" "macros mW" "cells mW" "window ns" "time at X" "of full load"]
set full_cells 0.0
foreach load {full acquisition idle} {
    if {![dict exists $figures $load]} {
        continue
    }
    lassign [dict get $figures $load] total macros cells window unknown
    set row [format "%-12s %10.3f %10.3f %10.3f %12.0f %9.1f%%" $load [expr {1e3 * $total}] [expr {1e3 * $macros}] \
        [expr {1e3 * $cells}] $window [expr {100.0 * $unknown}]]
    if {$load eq "full"} {
        set full_cells $cells
    } elseif {$full_cells > 0.0} {
        set ratio [expr {$cells / $full_cells}]
        set bound [dict get $bounds $load]
        set verdict pass
        if {$ratio > $bound} {
            set verdict FAIL
            set failed 1
        }
        append row [format " %11.1f%%   bound %.0f%%, %s" [expr {100.0 * $ratio}] [expr {100.0 * $bound}] $verdict]
        if {$load eq "acquisition" && $ratio > $bank_review} {
            append row [format "\n%12s acquisition-only is %.1f points above the %.0f%% at which the bank is changed" "" \
                [expr {100.0 * ($ratio - $bank_review)}] [expr {100.0 * $bank_review}]]
        }
    }
    puts $row
}
if {$full_cells <= 0.0} {
    puts "no positive full-load standard-cell power, so no ratio"
    set failed 1
}
foreach load {acquisition idle} {
    if {![dict exists $figures $load]} {
        puts "$load: no ratio"
        set failed 1
    }
}

if {$failed} {
    puts "POWER FAIL"
    exit 1
}
puts "POWER PASS"
