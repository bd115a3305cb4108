set root [file normalize [file join [file dirname [info script]] .. ..]]
set split [file join $root scripts power_clock_split.tcl]
set folder [file join [pwd] build power_clock_split_test]
file mkdir $folder

# A made-up design in the layout of the session's files. One tree buffer at the top drives a
# net of 40 fF, 10 fF of it flop clock pins, so a quarter of its switching power goes to them.
set instances {
    clkbuf_leaf_0_clk_core {0.2e-3 1.0e-3 0.0 1.2e-3}
    input1                 {0.1e-3 0.1e-3 0.0 0.2e-3}
    rebuffer2              {0.05e-3 0.05e-3 0.0 0.1e-3}
    u_unit.u_gate          {0.3e-3 0.1e-3 0.0 0.4e-3}
    {u_unit.state\[0\]}    {0.8e-3 0.1e-3 0.0 0.9e-3}
    u_unit._0001_          {0.1e-3 0.2e-3 0.0 0.3e-3}
}
set roles {
    clock_tree  sg13g2_buf_8    clkbuf_leaf_0_clk_core
    port_buffer sg13g2_buf_1    input1
    other       sg13g2_buf_1    rebuffer2
    clock_gate  sg13g2_slgcp_1  u_unit.u_gate
    flop        sg13g2_sdfrbpq_1 u_unit.state\[0\]
    other       sg13g2_nand2_1  u_unit._0001_
}
set clock_nets {
    clkbuf_leaf_0_clk_core clknet_leaf_0_clk_core 1 1.0e-14 1.5e-14 2.5e-14 4.0e-14
}
set flop_clock {{u_unit.state\[0\]} {0.6e-3 0.0 0.0 0.6e-3}}
set top_mw 1.500

proc write_instances {file rows} {
    set stream [open $file w]
    puts $stream "   Internal  Switching    Leakage      Total"
    puts $stream "      Power      Power      Power      Power (Watts)"
    puts $stream "--------------------------------------------"
    foreach {name figures} $rows {
        if {[string is double -strict [lindex $figures 0]]} {
            puts $stream [format " %.4e %.4e %.4e %.4e %s" {*}$figures $name]
        } else {
            puts $stream " $figures $name"
        }
    }
    close $stream
}

proc write_case {name {changes {}}} {
    global folder instances roles clock_nets flop_clock top_mw
    set base [file join $folder $name]
    set lines(instances) $instances
    set lines(roles) $roles
    set lines(clock_nets) $clock_nets
    set lines(flop_clock) $flop_clock
    set lines(top) $top_mw
    foreach {key value} $changes {
        set lines($key) $value
    }
    write_instances $base.rpt.instances $lines(instances)
    write_instances $base.rpt.flop_clock $lines(flop_clock)
    set stream [open $base.rpt.roles w]
    foreach {role cell instance} $lines(roles) {
        puts $stream "$role $cell $instance"
    }
    close $stream
    set stream [open $base.rpt.clock_nets w]
    puts $stream "driver net flop_pins flop_pin_cap pin_cap wire_cap net_cap"
    foreach {driver net pins flop pin wire total} $lines(clock_nets) {
        puts $stream "$driver $net $pins $flop $pin $wire $total"
    }
    close $stream
    set stream [open $base.units.txt w]
    puts $stream [format "%-22s %14s" unit "workload mW"]
    puts $stream [format "%-22s %14.3f" top $lines(top)]
    puts $stream [format "%-22s %14.3f" u_unit 1.600]
    close $stream
    return $base
}

set passed 0
set failed 0
proc run_split {name expected patterns arguments} {
    global split passed failed
    set code [catch {exec tclsh $split {*}$arguments 2>@1} output options]
    set status 0
    if {$code != 0} {
        set status [lindex [dict get $options -errorcode] 2]
        if {$status eq ""} {
            set status 1
        }
    }
    set matched 1
    foreach pattern $patterns {
        if {![regexp -line -- $pattern $output]} {
            set matched 0
        }
    }
    if {$status == $expected && $matched} {
        incr passed
        puts "ok   $name (exit $status)"
    } else {
        incr failed
        puts "FAIL $name: exit $status, expected $expected with lines like $patterns"
        puts $output
    }
}
proc run_case {name expected patterns {changes {}}} {
    set base [write_case $name $changes]
    run_split $name $expected $patterns [list $base.units.txt workload $base.rpt]
}

# CASES
run_case good 0 {
    {^clock tree buffers +1 +0\.950$}
    {^flop clock pins +1p +0\.250$}
    {^port buffers +1 +0\.200$}
    {^rest +1 +0\.100$}
    {^clock gates +1 +0\.400$}
    {^flop internal power +1 +0\.800$}
    {^  of it with data at rest +1 +0\.600$}
    {^CLOCK SPLIT PASS}
}
run_case parts_differ 1 {{^difference +-0\.002$} {^CLOCK SPLIT FAIL}} {top 1.502}
run_case unparsed_instance 1 {{unparsed line: .*garbled}} \
    [list instances [concat $instances {garbled {x 1 2 3}}]]
run_case cell_without_role 1 {{holds 5 cells, .* 6$}} [list roles [lrange $roles 0 end-3]]
run_case unknown_role 1 {{rpt.roles: unparsed line: sleeper}} \
    [list roles [lreplace $roles end-2 end-2 sleeper]]
run_case flop_pins_above_net 1 {{flop pins of 5.0e-14 F on a net of 4.0e-14 F}} \
    [list clock_nets {clkbuf_leaf_0_clk_core clknet_leaf_0_clk_core 1 5.0e-14 1.5e-14 2.5e-14 4.0e-14}]
run_case clock_net_of_a_buffer 1 {{rebuffer2 is not a clock tree cell}} \
    [list clock_nets {rebuffer2 net9 1 1.0e-14 1.5e-14 2.5e-14 4.0e-14}]
run_case flop_clock_above_run 1 {{more internal power at rest than in the run}} \
    [list flop_clock {{u_unit.state\[0\]} {0.9e-3 0.0 0.0 0.9e-3}}]

# A missing input, a units.txt without its top row and a wrong argument count must fail too.
set base [write_case missing_roles]
file delete $base.rpt.roles
run_split missing_roles 1 {{no file .*missing_roles.rpt.roles}} [list $base.units.txt workload $base.rpt]
set base [write_case no_top_row]
set stream [open $base.units.txt w]
puts $stream [format "%-22s %14s" unit "workload mW"]
close $stream
run_split no_top_row 1 {{no top row}} [list $base.units.txt workload $base.rpt]
run_split wrong_load_name 1 {{header is not}} [list $base.units.txt idle $base.rpt]
run_split no_report 1 {^usage} [list $base.units.txt workload]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
