source flow/setup.tcl
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every cell of the start database stays where it is
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells [list $inst [$inst getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name in the start database" }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name in the start database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
    return $iterm
}

global_route -start_incremental

# new gates and their nets
set new_insts {}
set touched {}
foreach gate $eco_gates {
    lassign $gate name cell pin inputs
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "eco: no master $cell" }
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_[string tolower $pin]"]
    [$inst findITerm $pin] connect $out
    lappend new_insts $inst
    lappend touched $out
}
foreach gate $eco_gates {
    lassign $gate name cell pin inputs
    set inst [$block findInst $name]
    foreach {input source} $inputs {
        lassign $source kind net_name
        set net [find_net $net_name]
        [$inst findITerm $input] connect $net
        lappend touched $net
    }
}

# loads of the repaired net move to the joined net
set result [find_net $eco_result]
foreach load $eco_loads {
    lassign $load inst_name pin
    set iterm [find_iterm $inst_name $pin]
    $iterm disconnect
    $iterm connect $result
}
lappend touched [find_net $eco_net]
global_connect

# placement
# Each new gate goes to the middle of the cells that drive and load it, but never within reach of the
# VDD hot spot of the start layout, where the static drop is highest. Fillers and decaps within a small
# window give up their sites, every start cell is locked, and the legalizer moves only the new gates.
set hot_spot [list [expr {20.36 * $dbu}] [expr {154.17 * $dbu}]]
set hot_radius [expr {25.0 * $dbu}]
set window [expr {4.0 * $dbu}]

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc neighbours {inst new_insts} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell in $new_insts} continue
            lappend points [cell_centre $cell]
        }
    }
    return $points
}

set placed {}
set pending $new_insts
while {[llength $pending] > 0} {
    set next {}
    foreach inst $pending {
        set points [neighbours $inst $new_insts]
        foreach other $placed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach shared [$net getITerms] {
                    if {[$shared getInst] eq $other} { lappend points [cell_centre $other] }
                }
            }
        }
        if {[llength $points] == 0} {
            lappend next $inst
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {$x / [llength $points]}]
        set y [expr {$y / [llength $points]}]
        set dx [expr {$x - [lindex $hot_spot 0]}]
        set dy [expr {$y - [lindex $hot_spot 1]}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $hot_radius} {
            set scale [expr {$distance > 0 ? $hot_radius / $distance : 1.0}]
            set x [expr {int([lindex $hot_spot 0] + $dx * $scale)}]
            set y [expr {int([lindex $hot_spot 1] + $dy * $scale)}]
        }
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        lappend placed $inst
    }
    if {[llength $next] == [llength $pending]} { error "eco: gates without a placed neighbour: [llength $next]" }
    set pending $next
}

set removed_fill 0
foreach inst $new_insts {
    lassign [cell_centre $inst] x y
    foreach other [$block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
        lassign [cell_centre $other] ox oy
        if {abs($ox - $x) < $window && abs($oy - $y) < $window / 4} {
            odb::dbInst_destroy $other
            incr removed_fill
        }
    }
}
puts "eco: fillers and decaps removed for the new gates: $removed_fill"

set kept {}
foreach record $start_cells {
    lassign $record inst name location status
    if {[$block findInst $name] eq "NULL"} continue
    lappend kept $record
    $inst setPlacementStatus LOCKED
}
pad_pin_dense_cells
detailed_placement
foreach record $kept {
    lassign $record inst name location status
    $inst setPlacementStatus $status
}

# no start cell may have moved
set moved 0
foreach record $kept {
    lassign $record inst name location status
    if {[$inst getLocation] ne $location} { incr moved }
}
if {$moved > 0} { error "eco: $moved start cells moved" }
foreach inst $new_insts {
    lassign [cell_centre $inst] x y
    puts [format "eco: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {hypot($x - [lindex $hot_spot 0], $y - [lindex $hot_spot 1]) < $hot_radius} {
        error "eco: [$inst getName] lies within the hot spot's radius"
    }
}
check_placement

# routing
# Only the touched nets lose their wires. The router keeps every other wire as it is.
global_route -end_incremental
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: nets routed again: [llength $touched]"
set ::trunk_nets [clock_trunks]
step_hook before_detailed_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_drc.rpt -droute_end_iter 40

# fill
# each threshold flavour needs fillers of its own implant
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement
save_stage 6_final

# netlist for the equivalence check, without taps and fillers
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v

# parasitics and timing of the changed layout
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_paths_end.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_end.txt
foreach gate $eco_gates {
    report_checks -through [get_pins [lindex $gate 0]/[lindex $gate 2]] -path_delay max -format full_clock_expanded >> $reports/eco_new_paths.txt
    report_checks -through [get_pins [lindex $gate 0]/[lindex $gate 2]] -path_delay min -format full_clock_expanded >> $reports/eco_new_paths.txt
}
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
