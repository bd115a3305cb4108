source flow/settings.tcl

set step $::env(VIEW_STEP)
set views_dir $::env(VIEW_DIR)
set spef_file $views_dir/$design_top.spef
set view_threads 4
set_thread_count $view_threads
file mkdir $views_dir $reports_dir

read_layouts
if {$step eq "timing"} {
    set corner $::env(VIEW_CORNER)
    foreach lib [set ${corner}_libs] { read_liberty $lib }
} else {
    read_libraries
}
read_db $results_dir/7_final.odb
set block [ord::get_db_block]

switch $step {
    layout {
        # ABSTRACT
        # The abstract blocks Metal1 to TopMetal1 over the whole die, and TopMetal2 only where its
        # VDD and VSS pins are. TopMetal1 carries the block's vertical supply stripes and their vias
        # up to the pins, and the block was timed and checked with nothing else on that layer, so the
        # chip gets none of it. TopMetal2 stays open to the chip between the pin stripes.
        set lef_file $views_dir/$design_top.lef
        write_abstract_lef -bloat_occupied_layers $lef_file
        set in [open $lef_file]
        set text [read $in]
        close $in
        if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs_range]} { error "views: no OBS section in $lef_file" }

        set units [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set die_rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $units}] \
            [expr {double([$die yMin]) / $units}] [expr {double([$die xMax]) / $units}] \
            [expr {double([$die yMax]) / $units}]]

        set obs [list "  OBS"]
        set layer ""
        foreach line [split [string range $text {*}$obs_range] \n] {
            if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
                if {$layer ni {TopMetal1 TopMetal2}} { lappend obs $line }
            } elseif {[regexp {^\s+RECT } $line]} {
                if {$layer ni {TopMetal1 TopMetal2}} { lappend obs $line }
            }
        }
        lappend obs "    LAYER TopMetal1 ;" $die_rect "  END"
        set out [open $lef_file w]
        puts -nonewline $out [string replace $text [lindex $obs_range 0] [lindex $obs_range 1] "\n[join $obs \n]\n"]
        close $out

        # NETLISTS
        write_verilog $views_dir/$design_top.v
        write_verilog -include_pwr_gnd $views_dir/$design_top.power.v

        # PARASITICS
        # One extraction with the kit's rules serves both corners.
        extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
        write_spef $spef_file
    }

    timing {
        # TIMING MODEL
        # A driving cell on the clock port would be counted into every arc of the model, so the
        # model is written from a copy of the constraints without set_driving_cell.
        set nodrive_sdc $reports_dir/func_nodrive_$corner.sdc
        set in [open constraints/func.sdc]
        set out [open $nodrive_sdc w]
        while {[gets $in line] >= 0} {
            if {[string match "set_driving_cell*" [string trim $line]]} continue
            puts $out $line
        }
        close $in
        close $out
        set ::clock_tree_built 1
        read_sdc $nodrive_sdc
        read_spef $spef_file
        write_timing_model -library_name ${design_top}_$corner $views_dir/$design_top.$corner.lib

        # MEAN CLOCK ARRIVAL
        # The port budgets count from this arrival, which the Liberty cannot carry.
        set out [open $views_dir/$design_top.$corner.arrival w]
        foreach clock {clk_core clk_cfg} {
            puts $out "$clock [format %.4f [mean_clock_arrival $clock]]"
        }
        close $out
    }

    constraints {
        # HAND-OFF CONSTRAINTS
        # The mode's constraints are read after the tree with the final parasitics and both corners,
        # so each port budget takes as its reference pin the register nearest the mean arrival at
        # both corners, and the timer writes them out as plain SDC. The driving cells are written
        # against the slow library by name, which the file must not carry.
        set mode $::env(VIEW_MODE)
        read_spef $spef_file
        set ::clock_tree_built 1
        read_sdc constraints/$mode.sdc
        set written_sdc $reports_dir/$mode.written.sdc
        write_sdc -digits 4 $written_sdc
        set in [open $written_sdc]
        set out [open $views_dir/$design_top.$mode.sdc w]
        while {[gets $in line] >= 0} {
            regsub {^(set_driving_cell) -library \S+ } $line {\1 } line
            puts $out $line
        }
        close $in
        close $out
    }

    default { error "views: unknown step $step" }
}
