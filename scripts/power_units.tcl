if {[llength $argv] == 0 || [llength $argv] % 2 != 0} {
    puts stderr "usage: tclsh power_units.tcl LOAD REPORT.instances \[LOAD REPORT.instances ...\]"
    exit 1
}

set loads {}
set units [dict create]
foreach {load file} $argv {
    lappend loads $load
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
            continue
        }
        set name [string map {\\ {}} [lindex $fields 4]]
        set unit [lindex [split $name .] 0]
        if {![string match u_* $unit]} {
            set unit top
        }
        dict incr units $unit 0
        set key [list $unit $load]
        if {![info exists sum($key)]} {
            set sum($key) 0.0
        }
        set sum($key) [expr {$sum($key) + [lindex $fields 3]}]
        if {![info exists total($load)]} {
            set total($load) 0.0
        }
        set total($load) [expr {$total($load) + [lindex $fields 3]}]
    }
    close $stream
}

set header [format "%-22s" unit]
foreach load $loads {
    append header [format " %14s" "$load mW"]
}
puts $header
foreach unit [lsort [dict keys $units]] {
    set row [format "%-22s" $unit]
    foreach load $loads {
        set value 0.0
        if {[info exists sum([list $unit $load])]} {
            set value $sum([list $unit $load])
        }
        append row [format " %14.3f" [expr {1e3 * $value}]]
    }
    puts $row
}
set row [format "%-22s" total]
foreach load $loads {
    append row [format " %14.3f" [expr {1e3 * $total($load)}]]
}
puts $row
