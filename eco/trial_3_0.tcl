# Trial change on release 3.0's layout: MBIST_STATUS.refused reaches the register file's read
# multiplexer through two spare inverters of the status block's island, which leaves the function
# as it is. It shows the ECO stage, the cell digest, the GDS layer comparison and the floorplan
# check's form for used spares on release 3.0's database; it is no part of release 3.0.

# The flag's flop, by its instance name, since its output net takes a synthesis name.
set refused_flop {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_memory_bist.u_status.refused$*} [$inst getName]]} { lappend refused_flop $inst }
}
if {[llength $refused_flop] != 1} { error "trial: [llength $refused_flop] flops for MBIST_STATUS.refused" }
expect_master [lindex $refused_flop 0] sg13g2_sdfrbpq_1
set refused [pin_net [lindex $refused_flop 0] Q]

# READ LOAD
# The one load of the flag outside the status block that is no scan input.
set read_load {}
foreach iterm [[net_by_name $refused] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_memory_bist.u_status.* [$inst getName]]} continue
    if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
    lappend read_load [list $inst [[$iterm getMTerm] getName]]
}
if {[llength $read_load] != 1} { error "trial: [llength $read_load] loads of $refused outside the status block" }
lassign [lindex $read_load 0] read_cell read_pin

use_spare spare_memory_bist_1_inv_1_0 [list A $refused Y eco_refused_n]
use_spare spare_memory_bist_1_inv_1_1 [list A eco_refused_n Y eco_refused]
rewire $read_cell $read_pin eco_refused
