# Fault injection for the stage's trunk rule (make eco3-layout-bad). Appended to a copy of the gate patch,
# with the same net left off the list of trunks with wire below M6: the router no longer holds that net to
# M6 and M7 and its wire stays as it was, so the rule check of the saved layout must fail.
set eco_bad_list [open $::env(LOW_TRUNKS).all]
set eco_bad_trunk [lindex [split [string trim [read $eco_bad_list]] "\n"] 0]
close $eco_bad_list
rename step_hook eco_bad_step_hook
proc step_hook {step} {
    if {$step eq "before_detailed_route"} {
        set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $::eco_bad_trunk]
        puts "eco-bad: $::eco_bad_trunk is not held to M6 and M7"
    }
    eco_bad_step_hook $step
}
