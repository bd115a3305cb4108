# Delay that a metal-only change adds when it takes a register's output to a spare cell some distance
# away and back to a register, at the slow corner. A launch flop drives the spare's input over one
# wire of the distance, and the spare drives the capture flop's D over another. Each wire is a chain
# of RC sections with the platform's signal wire values.

source flow/settings.tcl
set out_file $::env(SPARE_DELAY_FILE)
set work_dir [file dirname $out_file]
file mkdir $work_dir

set handle [open $platform_dir/setRC.tcl]
set rc_text [read $handle]
close $handle
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> wire_r wire_c]} {
    error "spare_wire_delay: no signal wire values in the platform's setRC.tcl"
}
# kilo-ohm and picofarad per micron to ohm and femtofarad
set ohm_per_um [expr {$wire_r * 1000.0}]
set ff_per_um [expr {$wire_c * 1000.0}]

foreach lib $slow_libs { read_liberty $lib }

# NETLIST
# Spare inputs other than the one on the path are tied low, as the spares' ties hold them.
set cells {
    sg13g2_inv_1   A {}
    sg13g2_nand2_1 A {B 1}
    sg13g2_mux2_1  A0 {A1 0 S 0}
    sg13g2_buf_4   A {}
}
set handle [open $work_dir/spare_path.v w]
puts $handle "module spare_path (clk, q_out, q_direct);"
puts $handle "  input clk;"
puts $handle "  output \[3:0\] q_out;"
puts $handle "  output q_direct;"
puts $handle "  wire direct_q;"
puts $handle "  sg13g2_dfrbpq_1 launch_direct (.CLK(clk), .D(q_direct), .RESET_B(1'b1), .Q(direct_q));"
puts $handle "  sg13g2_dfrbpq_1 capture_direct (.CLK(clk), .D(direct_q), .RESET_B(1'b1), .Q(q_direct));"
set index 0
foreach {cell pin others} $cells {
    puts $handle "  wire launch_q_$index, spare_y_$index;"
    puts $handle "  sg13g2_dfrbpq_1 launch_$index (.CLK(clk), .D(q_out\[$index\]), .RESET_B(1'b1), .Q(launch_q_$index));"
    set connections [list ".$pin\(launch_q_$index\)"]
    foreach {other value} $others { lappend connections ".$other\(1'b$value\)" }
    set output [expr {[string match *mux2* $cell] ? "X" : ([string match *buf* $cell] ? "X" : "Y")}]
    lappend connections ".$output\(spare_y_$index\)"
    puts $handle "  $cell spare_$index ([join $connections {, }]);"
    puts $handle "  sg13g2_dfrbpq_1 capture_$index (.CLK(clk), .D(spare_y_$index), .RESET_B(1'b1), .Q(q_out\[$index\]));"
    incr index
}
puts $handle "endmodule"
close $handle
read_verilog $work_dir/spare_path.v
link_design spare_path
create_clock -name clk -period 8.33 [get_ports clk]
set_propagated_clock [get_clocks clk]

# PARASITICS
proc write_spef {file distance} {
    global ohm_per_um ff_per_um cells
    set sections 10
    set handle [open $file w]
    puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spare_path\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $handle "*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set index 0
    foreach {cell pin others} $cells {
        set output [expr {[string match *mux2* $cell] || [string match *buf* $cell] ? "X" : "Y"}]
        foreach {net driver load} [list launch_q_$index launch_$index:Q spare_$index:$pin \
                spare_y_$index spare_$index:$output capture_$index:D] {
            set total [expr {$ff_per_um * $distance}]
            puts $handle "*D_NET $net [format %.4f $total]"
            puts $handle "*CONN\n*I $driver O\n*I $load I"
            puts $handle "*CAP"
            set cap_index 1
            for {set node 1} {$node <= $sections} {incr node} {
                puts $handle "$cap_index $net:$node [format %.6f [expr {$total / $sections}]]"
                incr cap_index
            }
            puts $handle "*RES"
            set resistance [expr {max(0.001, $ohm_per_um * $distance / $sections)}]
            set previous $driver
            for {set node 1} {$node <= $sections} {incr node} {
                puts $handle "$node $previous $net:$node [format %.6f $resistance]"
                set previous $net:$node
            }
            puts $handle "[expr {$sections + 1}] $previous $load 0.001"
            puts $handle "*END\n"
        }
        incr index
    }
    close $handle
}

# DELAYS
# The loss of slack against the same path with the spare beside both registers, and the spare's own
# delay against the two registers joined directly.
set report [open $out_file w]
puts $report "# slow corner, signal wire [format %.3f $ohm_per_um] ohm/um and [format %.4f $ff_per_um] fF/um, two wires of the distance"
puts $report "distance_um [join [lmap {cell pin others} $cells { set cell }] { }]"
set direct_slack [get_property [lindex [find_timing_paths -to [get_pins capture_direct/D] -path_delay max] 0] slack]
set base {}
foreach distance {0 50 100 150 200 250 300 400 500} {
    write_spef $work_dir/spare_path_$distance.spef $distance
    read_spef $work_dir/spare_path_$distance.spef
    set row [list $distance]
    set index 0
    foreach {cell pin others} $cells {
        set path [lindex [find_timing_paths -to [get_pins capture_$index/D] -path_delay max] 0]
        set slack [get_property $path slack]
        if {$distance == 0} { dict set base $index $slack }
        lappend row [format %.3f [expr {[dict get $base $index] - $slack}]]
        incr index
    }
    puts $report [join $row " "]
    if {$distance == 0} {
        set own [list cell_alone]
        foreach index [lsort -integer [dict keys $base]] {
            lappend own [format %.3f [expr {$direct_slack - [dict get $base $index]}]]
        }
        set own_row [join $own " "]
    }
}
puts $report $own_row
close $report
