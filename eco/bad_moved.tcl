# Fault injection for the ECO stage's own check that no start cell moves (make eco-layout-bad).
# Appended to a copy of the gate patch: after legalization, one cell of the start database is moved
# by one site, and the stage must stop with "start cells moved".
rename detailed_placement eco_bad_detailed_placement
proc detailed_placement {args} {
    eco_bad_detailed_placement {*}$args
    set block [ord::get_db_block]
    set new_names {}
    foreach gate $::eco_gates { lappend new_names [lindex $gate 0] }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_names [$inst getName]] >= 0} continue
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $site_width}] $y
        $inst setPlacementStatus $status
        puts "eco-bad: [$inst getName] moved by one site from ($x, $y)"
        return
    }
    error "eco-bad: no placed start cell to move"
}
