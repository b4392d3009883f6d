
# failing run of the stage's check: a pillar on the first site that the patch left to a signal wire
if {![llength $grid_blocked_sites]} { error "eco-bad: the patch left no site to a signal wire" }
lappend grid_pillars [lindex $grid_blocked_sites 0]
puts "eco-bad: a pillar added at [lindex $grid_blocked_sites 0], where a signal wire runs"
