source flow/settings.tcl
source flow/reset_tree.tcl

set database    $::env(RESET_REPORT_DB)
set mode        $::env(RESET_REPORT_MODE)
set report_file $::env(RESET_REPORT_FILE)
set corners {slow fast}

read_layouts
read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/IHP_rcx_patterns.rules
set block [ord::get_db_block]

# TREE WALK
# From the bypass mux through buffers and inverters to the reset pins, with the depth of each.
proc walk_reset {port} {
    lassign [reset_bypass [ord::get_db_block] $port] mux
    set sinks {}
    set repeaters 0
    set widest 0
    set front [list [list [[reset_output $mux] getNet] 0]]
    while {[llength $front] > 0} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set inst [$iterm getInst]
                if {[reset_repeater $inst]} {
                    incr repeaters
                    lappend next [list [[reset_output $inst] getNet] [expr {$depth + 1}]]
                } else {
                    lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set front $next
    }
    list $mux $sinks $repeaters $widest
}

proc path_slack {args} {
    with_output_to_variable text { report_checks {*}$args -group_path_count 1 -digits 3 }
    if {![regexp {(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { return "" }
    return $slack
}

proc data_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 [get_pins $pin_name] }
    set late ""
    foreach {match early_time late_time} [regexp -all -inline { r (-?[0-9.]+|---):(-?[0-9.]+)} $text] {
        if {$late eq "" || $late_time > $late} { set late $late_time }
    }
    return $late
}

# REPORT
set report [open $report_file w]
puts $report "mode $mode database [file tail $database]"
foreach {domain port} {core rst_core_n cfg rst_cfg_n} {
    lassign [walk_reset $port] mux sinks repeaters widest
    set depths [lmap sink $sinks { lindex $sink 1 }]
    puts $report "$domain sinks [llength $sinks] repeaters $repeaters depth_min [tcl::mathfunc::min {*}$depths] depth_max [tcl::mathfunc::max {*}$depths] fanout_max $widest"
    set pins [get_pins [lmap sink $sinks { lindex $sink 0 }]]
    foreach corner $corners {
        set arrivals {}
        foreach sink $sinks {
            set time [data_arrival [lindex $sink 0] $corner]
            if {$time eq ""} { error "reset_report: no arrival at [lindex $sink 0] in $mode at $corner" }
            lappend arrivals $time
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        puts $report [format "%s %s arrival_min_ns %.3f arrival_max_ns %.3f spread_ns %.3f" $domain $corner $earliest $latest [expr {$latest - $earliest}]]
        if {$mode eq "func"} {
            set recovery [path_slack -to $pins -path_delay max -corner $corner]
            set removal [path_slack -to $pins -path_delay min -corner $corner]
            if {$recovery eq "" || $removal eq ""} { error "reset_report: no recovery or removal path to the $domain reset pins at $corner" }
            puts $report "$domain $corner recovery_slack_ns $recovery removal_slack_ns $removal"
        }
        set bound [path_slack -from [get_ports $port] -path_delay max -corner $corner]
        if {$bound eq ""} { error "reset_report: no bounded path from $port at $corner" }
        puts $report "$domain $corner port_bound_slack_ns $bound"
    }
}
close $report
