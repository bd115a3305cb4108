# Writes every instance of a saved layout database with its master, place and pin nets, and every
# port with its net, for scripts/layout_cells.py. Reads CELL_DUMP_DB, writes CELL_DUMP_FILE.
source flow/settings.tcl
read_layouts
read_db $::env(CELL_DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(CELL_DUMP_FILE) w]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t$name"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set dir [expr {[$iterm isOutputSignal] ? "o" : "i"}]
        lappend pins "[[$iterm getMTerm] getName]:$dir:[$net getName]"
    }
    set box [$inst getBBox]
    puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$box xMin]\t[$box yMin]\t[$master getWidth]\t[$master getHeight]\t[join $pins { }]"
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { puts $out "clocknet\t[$net getName]" }
}
close $out
