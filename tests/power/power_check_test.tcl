set root [file normalize [file join [file dirname [info script]] .. ..]]
set check [file join $root scripts power_check.tcl]
set folder [file join [pwd] build power_check_test]
file mkdir $folder

# A report in the layout of report_power, with the macros and the standard cells apart.
proc write_report {file cells macros {unmatched 0} {errors 0}} {
    set stream [open $file w]
    puts $stream "Group                  Internal  Switching    Leakage      Total"
    puts $stream "                          Power      Power      Power      Power (Watts)"
    puts $stream "----------------------------------------------------------------"
    puts $stream [format "Sequential           %.4e %.4e %.4e %.4e  50.0%%" [expr {0.5 * $cells}] 0.0 0.0 [expr {0.5 * $cells}]]
    puts $stream [format "Combinational        %.4e %.4e %.4e %.4e  30.0%%" [expr {0.3 * $cells}] 0.0 0.0 [expr {0.3 * $cells}]]
    puts $stream [format "Clock                %.4e %.4e %.4e %.4e  20.0%%" [expr {0.2 * $cells}] 0.0 0.0 [expr {0.2 * $cells}]]
    puts $stream [format "Macro                %.4e %.4e %.4e %.4e   0.0%%" $macros 0.0 0.0 $macros]
    puts $stream "Pad                  0.0000e+00 0.0000e+00 0.0000e+00 0.0000e+00   0.0%"
    puts $stream "----------------------------------------------------------------"
    set total [expr {$cells + $macros}]
    puts $stream [format "Total                %.4e %.4e %.4e %.4e 100.0%%" $total 0.0 0.0 $total]
    close $stream
    set stream [open $file.activity w]
    puts $stream "window_ns 34125.0"
    puts $stream "nets_simulated 1000"
    puts $stream "nets_matched [expr {1000 - $unmatched}]"
    puts $stream "nets_unmatched $unmatched"
    puts $stream "unknown_share 0.0010"
    puts $stream "bench_errors $errors"
    close $stream
}

# CASES
# name, expected exit code, a line the output must hold, then standard-cell and macro power (W)
# of full load, acquisition and idle, with optional counts of unmatched nets and testbench errors
set cases {
    within_bounds      0 {^idle .* 10.0%.*pass$}         {10e-3 5e-3} {6.0e-3 1e-3}    {1.0e-3 1e-3}
    macros_left_out    0 {^acquisition .* 64.0%.*pass$}  {10e-3 1e-3} {6.4e-3 9e-3}    {1.4e-3 9e-3}
    idle_too_high      1 {^idle .* 16.0%.*FAIL$}         {10e-3 5e-3} {6.0e-3 1e-3}    {1.6e-3 1e-3}
    acquisition_high   1 {^acquisition .* 66.0%.*FAIL$}  {10e-3 5e-3} {6.6e-3 1e-3}    {1.0e-3 1e-3}
    no_full_load_power 1 {^no positive full-load}        {0.0 5e-3}   {6.0e-3 1e-3}    {1.0e-3 1e-3}
    unmatched_nets     1 {^acquisition: .* 5.0% of the}  {10e-3 5e-3} {6.0e-3 1e-3 50} {1.0e-3 1e-3}
    bench_errors       1 {^full: the testbench found 2}  {10e-3 5e-3 0 2} {6.0e-3 1e-3} {1.0e-3 1e-3}
}

set passed 0
set failed 0
proc run_check {name expected pattern reports} {
    global check passed failed
    set code [catch {exec tclsh $check {*}$reports} output options]
    set status 0
    if {$code != 0} {
        set status [lindex [dict get $options -errorcode] 2]
        if {$status eq ""} {
            set status 1
        }
    }
    if {$status == $expected && [regexp -line -- $pattern $output]} {
        incr passed
        puts "ok   $name (exit $status)"
    } else {
        incr failed
        puts "FAIL $name: exit $status, expected $expected with a line like $pattern"
        puts $output
    }
}

foreach {name expected pattern full acquisition idle} $cases {
    set reports {}
    foreach load {full acquisition idle} figures [list $full $acquisition $idle] {
        set file [file join $folder $name.$load.rpt]
        write_report $file {*}$figures
        lappend reports $file
    }
    run_check $name $expected $pattern $reports
}

# A missing report or activity summary, a report without its total and a wrong argument count
# must fail too.
set good [lmap load {full acquisition idle} { file join $folder within_bounds.$load.rpt }]
run_check missing_report 1 {^idle: no report} [lreplace $good 2 2 [file join $folder absent.rpt]]
set stream [open [file join $folder no_total.rpt] w]
puts $stream "Sequential           1.0e-03 0.0 0.0 1.0e-03  100.0%"
close $stream
file copy -force [lindex $good 1].activity [file join $folder no_total.rpt.activity]
run_check no_total_row 1 {^acquisition: no Total row} [lreplace $good 1 1 [file join $folder no_total.rpt]]
run_check two_reports 1 {^usage} [lrange $good 0 1]
file copy -force [lindex $good 0] [file join $folder no_summary.rpt]
file delete -force [file join $folder no_summary.rpt.activity]
run_check no_activity_summary 1 {^full: no report .* activity summary} [lreplace $good 0 0 [file join $folder no_summary.rpt]]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
