
# failing run of the stage: the first pillar moves onto the nearest reserved M6 line
source $kit/reserved_tracks.tcl
set bad_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bad_track [dict get $reserved_tracks M6]
set bad_offset [expr {round([dict get $bad_track offset] * $bad_dbu)}]
set bad_period [expr {round([dict get $bad_track period] * $bad_dbu)}]
lassign [lindex $grid_pillars 0] bad_net bad_x bad_y
set bad_line [expr {$bad_offset + round(double($bad_y - $bad_offset) / $bad_period) * $bad_period}]
lset grid_pillars 0 [list $bad_net $bad_x $bad_line]
puts "eco-bad: the pillar at $bad_x $bad_y moves to the reserved M6 line at $bad_line"
