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
    if {$net eq "NULL"} { error "eco3: no net $name in the start database" }
    return $net
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "eco3: no instance $inst_name in the start database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco3: no pin $pin on $inst_name" }
    return $iterm
}

proc source_net {source} {
    lassign $source kind name
    return [find_net $name]
}

# clock trunks
# A trunk is every clock net that drives a clock buffer or inverter, whatever else it drives, and every
# clock net that reaches no register, clock gate or memory. Trunks with wire below M6 away from their pins
# lose those pieces, and the router joins what is left on M6 and M7.
proc eco_trunks {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set buffer 0
        set sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} { set buffer 1 }
            if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} { set sink 1 }
        }
        if {$buffer || !$sink} { lappend trunks $net }
    }
    return $trunks
}

# trunks with wire below M6 away from their pins in the start layout, listed by the rule check
set low_trunks {}
set list [open $::env(LOW_TRUNKS)]
foreach name [split [string trim [read $list]] "\n"] {
    if {$name ne ""} { lappend low_trunks [find_net $name] }
}
close $list
set trunks [eco_trunks]
foreach net $low_trunks {
    if {$net ni $trunks} { error "eco3: [$net getName] is listed as a trunk but is none" }
}
puts "eco3: trunk nets [llength $trunks], with wire below M6 [llength $low_trunks]"

# trunk repair
# A low trunk keeps its wire but for the pieces below M6 away from its pins, which are cut out, and the
# detailed router joins what is left on M6 and M7 (the layers that the flow's hook holds trunks to) in a
# route of its own before the gates go in. The rest of each trunk's wire, and the wires of other nets far
# from the new gates, stay where they are as far as the router lets them.
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { lappend boxes [$pin getBBox] }
    }
    return [lmap box $boxes {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

proc near_pin {box pins reach} {
    lassign $box x0 y0 x1 y1
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$px0 - $reach <= $x0 && $x1 <= $px1 + $reach && $py0 - $reach <= $y0 && $y1 <= $py1 + $reach} { return 1 }
    }
    return 0
}

# pieces of a wire, each a segment, a via or a patch: {kind layer type values layers box}
proc wire_pieces {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set pieces {}
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set type [$decoder getWireType]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set point [$decoder getPoint]
            if {$last ne {}} {
                lassign [concat $last $point] x0 y0 x1 y1
                set half [expr {[$layer getWidth] / 2}]
                set box [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
                lappend pieces [list segment $layer $type [concat $last $point] [list [$layer getName]] $box]
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lassign $last x y
            set cut [$via getBBox]
            set box [list [expr {$x + [$cut xMin]}] [expr {$y + [$cut yMin]}] [expr {$x + [$cut xMax]}] [expr {$y + [$cut yMax]}]]
            set ends [list [$via getBottomLayer] [$via getTopLayer]]
            lappend pieces [list via $layer $type [concat $last [list $via]] [lmap end $ends {$end getName}] $box]
            set layer [lindex $ends [expr {[lindex $ends 0] eq $layer}]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [concat $last [$decoder getRect]] x y dx0 dy0 dx1 dy1
            set box [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            lappend pieces [list rect $layer $type [concat $last [list $dx0 $dy0 $dx1 $dy1]] [list [$layer getName]] $box]
        } else {
            error "eco3: wire code $op of [[$wire getNet] getName] is not handled"
        }
    }
    return $pieces
}

# the rule check takes a piece below M6 within this reach of one of the net's own pins for pin access
set pin_reach [expr {round(0.5 * $dbu)}]
proc cut_low_wire {net} {
    set pins [pin_boxes $net]
    set kept {}
    set pieces [wire_pieces [$net getWire]]
    foreach piece $pieces {
        lassign $piece kind layer type values layers box
        if {[lsearch -regexp $layers {^M[1-5]$}] >= 0 && ![near_pin $box $pins $::pin_reach]} continue
        lappend kept $piece
    }
    odb::dbWire_destroy [$net getWire]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach piece $kept {
        lassign $piece kind layer type values
        $encoder newPath $layer $type
        $encoder addPoint {*}[lrange $values 0 1]
        switch $kind {
            segment { $encoder addPoint {*}[lrange $values 2 3] }
            via { $encoder addTechVia [lindex $values 2] }
            rect { $encoder addRect {*}[lrange $values 2 5] }
        }
    }
    $encoder end
    puts "eco3: [$net getName]: [expr {[llength $pieces] - [llength $kept]}] of [llength $pieces] wire pieces cut"
}

set ::trunk_nets [lmap net $trunks {$net getName}]
step_hook before_detailed_route
foreach net $low_trunks { cut_low_wire $net }
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/trunk_drc.rpt -droute_end_iter 40
if {[detailed_route_num_drvs] > 0} { error "eco3: the trunk repair left [detailed_route_num_drvs] violations" }

global_route -start_incremental

# new gates and their nets
set new_insts {}
set touched {}
foreach gate $eco_gates {
    lassign $gate name cell pin inputs
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "eco3: no master $cell" }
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
        set net [source_net $source]
        [$inst findITerm $input] connect $net
    }
}

# endpoints that take the new logic
foreach move $eco_moves {
    lassign $move inst_name pin source
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [source_net $source]
    lappend touched $old [source_net $source]
}
global_connect

# placement
# Each new gate goes to the middle of the drivers of its inputs and the loads of its output, each net
# counted once, clock nets left out, and placed new gates counted too. A joining gate takes only the
# driver and the loads of the routed net that it joins, since it stands in that net. Fillers and decaps
# within a small window give up their sites, every start cell is locked, and the legalizer moves only the
# new cells.
set window [expr {4.0 * $dbu}]

proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# the points that a new cell is drawn to, or none while one of them is an unplaced new cell
proc anchors {inst placed joins} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$inst getName] in $joins && ![$iterm isOutputSignal] && [$iterm getMTerm] ne [[$inst getMaster] findMTerm A]} continue
        set ends {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
            set cell [$other getInst]
            if {[$cell getPlacementStatus] eq "NONE" || ($cell in $::new_insts && $cell ni $placed)} continue
            lappend ends [cell_centre $cell]
        }
        if {[llength $ends] > 0} { lappend points [mean $ends] }
    }
    return $points
}

proc place_new {joins} {
    set placed {}
    set pending $::new_insts
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            set points [anchors $inst $placed $joins]
            if {[llength $points] == 0} {
                lappend next $inst
                continue
            }
            lassign [mean $points] x y
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
            lappend placed $inst
        }
        if {[llength $next] == [llength $pending]} {
            foreach inst $next {
                set points [anchors $inst $::new_insts $joins]
                if {[llength $points] == 0} { error "eco3: [$inst getName] has no placed neighbour" }
                lassign [mean $points] x y
                $inst setLocation [expr {int($x)}] [expr {int($y)}]
                $inst setPlacementStatus PLACED
                lappend placed $inst
            }
            set next {}
        }
        set pending $next
    }
}

place_new $eco_joins

proc clear_fill {insts} {
    set block [ord::get_db_block]
    set removed 0
    foreach inst $insts {
        lassign [cell_centre $inst] x y
        foreach other [$block getInsts] {
            if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
            lassign [cell_centre $other] ox oy
            if {abs($ox - $x) < $::window && abs($oy - $y) < $::window / 4} {
                odb::dbInst_destroy $other
                incr removed
            }
        }
    }
    puts "eco3: fillers and decaps removed for the new cells: $removed"
}

proc legalize_new {records} {
    set kept {}
    foreach record $records {
        if {[[ord::get_db_block] findInst [lindex $record 1]] ne "NULL"} { lappend kept $record }
    }
    foreach record $kept {
        lassign $record inst name location status
        $inst setPlacementStatus LOCKED
    }
    pad_pin_dense_cells
    detailed_placement
    foreach record $kept {
        lassign $record inst name location status
        $inst setPlacementStatus $status
    }
    set moved 0
    foreach record $kept {
        lassign $record inst name location status
        if {[$inst getLocation] ne $location} { incr moved }
    }
    if {$moved > 0} { error "eco3: $moved start cells moved" }
}

clear_fill $new_insts
set kept {}
foreach record $start_cells {
    lassign $record inst name location status
    if {[$block findInst $name] ne "NULL"} { lappend kept $record }
}
legalize_new $kept

# inputs on the nearest copy
# A routed input often exists as several buffered copies of one signal. Each new gate reads the copy
# whose driver stands nearest, so that no weak driver far away takes the new load, and the gates are
# then placed again.
proc driver_centre {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [cell_centre [$iterm getInst]] }
    }
    return {}
}

set alternatives [dict create]
foreach entry $eco_alternatives {
    lassign $entry net_name others
    dict set alternatives $net_name $others
}
set rewired 0
foreach gate $eco_gates {
    lassign $gate name cell pin inputs
    set inst [$block findInst $name]
    lassign [cell_centre $inst] x y
    foreach {input source} $inputs {
        lassign $source kind net_name
        if {$kind ne "routed" || ![dict exists $alternatives $net_name]} continue
        set best $net_name
        set best_distance Inf
        foreach candidate [concat [list $net_name] [dict get $alternatives $net_name]] {
            set point [driver_centre [find_net $candidate]]
            if {$point eq {}} continue
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best ne $net_name} {
            set iterm [$inst findITerm $input]
            $iterm disconnect
            $iterm connect [find_net $best]
            incr rewired
        }
    }
}
puts "eco3: gate inputs moved to a nearer copy of their signal: $rewired"
foreach inst $new_insts { $inst setPlacementStatus NONE }
place_new $eco_joins
clear_fill $new_insts
legalize_new $kept

# sizes of the new gates
# Synthesis gave the gates its smallest sizes and they sit on the channel input's control paths, which
# have little slack. Each logic gate takes the SLVT flavour, and inverters the LVT one (the flow keeps
# SLVT buffers and inverters out), at the next drive strength where the library has one.
foreach inst $new_insts {
    lassign [split [[$inst getMaster] getName] _] base
    set vt [expr {[regexp {^(INV|BUF)} $base] ? "L" : "SL"}]
    set stronger [regsub {x1$} $base {x2}]
    foreach name [list ${stronger}_ASAP7_75t_$vt ${base}_ASAP7_75t_$vt] {
        set master [[ord::get_db] findMaster $name]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            break
        }
    }
}
clear_fill $new_insts
legalize_new $kept
foreach inst $new_insts {
    lassign [cell_centre $inst] x y
    puts [format "eco3: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched $net }
    }
}
check_placement

# routing
# The trunks get their layers again before the incremental global route, whose guides the detailed router
# follows. Only the nets of the new cells and those whose loads moved lose their wires: a net that a gate
# read only before its input moved to a nearer copy keeps its wire.
step_hook before_detailed_route
global_route -end_incremental
set rerouted [lsort -unique $touched]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco3: nets routed again: [llength $rerouted]"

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
