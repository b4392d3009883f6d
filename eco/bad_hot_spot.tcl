# Fault injection for the ECO stage's own check that no new gate lies near the VDD hot spot
# (make eco-layout-bad). Appended to a copy of the gate patch: after legalization, the first new gate
# is put on the hot spot of the start layout, and the stage must stop with "within the hot spot's
# radius".
rename detailed_placement eco_bad_detailed_placement
proc detailed_placement {args} {
    eco_bad_detailed_placement {*}$args
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst [lindex [lindex $::eco_gates 0] 0]]
    if {$inst eq "NULL"} { error "eco-bad: no new gate to move" }
    $inst setLocation [expr {int(20.36 * $dbu)}] [expr {int(154.17 * $dbu)}]
    puts "eco-bad: [$inst getName] put on the hot spot"
}
