source flow/setup.tcl
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
source $::env(GRID_PATCH)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# every cell of the start database stays as it is
set start_cells {}
foreach inst [$block getInsts] {
    lappend start_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# checks of the patch
# Every new shape stays off the reserved M6 and M7 lines, out of the notch and off the memories, and each
# pillar stands on an M5 strap of its net under one of the new M8 straps.
source $kit/reserved_tracks.tcl
proc on_reserved {layer low high} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set track [dict get $::reserved_tracks $layer]
    set offset [expr {round([dict get $track offset] * $dbu)}]
    set period [expr {round([dict get $track period] * $dbu)}]
    set half [expr {round([dict get $track width] * $dbu / 2)}]
    set line [expr {$offset + int(floor(double($low - $half - $offset) / $period)) * $period}]
    for {} {$line - $half < $high} {incr line $period} {
        if {$line + $half > $low} { return 1 }
    }
    return 0
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$notch eq {}} { error "eco2: no notch obstruction in the start database" }
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set pad [expr {round(0.040 * $dbu)}]
set half [expr {round(0.016 * $dbu)}]
foreach strap $grid_straps {
    lassign $strap net_name x1 y1 x2 y2
    if {$net_name ni {VDD VSS}} { error "eco2: strap on $net_name, which is no supply" }
    if {[overlaps [list $x1 $y1 $x2 $y2] $notch]} { error "eco2: the $net_name strap at $x1 $y1 lies in the notch" }
}
foreach pillar $grid_pillars {
    lassign $pillar net_name x y
    set m6 [list [expr {$x - $pad}] [expr {$y - $half}] [expr {$x + $pad}] [expr {$y + $half}]]
    set m7 [list [expr {$x - $half}] [expr {$y - $pad}] [expr {$x + $half}] [expr {$y + $pad}]]
    if {[on_reserved M6 [lindex $m6 1] [lindex $m6 3]]} { error "eco2: the pillar at $x $y lies on a reserved M6 track" }
    if {[on_reserved M7 [lindex $m7 0] [lindex $m7 2]]} { error "eco2: the pillar at $x $y lies on a reserved M7 track" }
    if {[overlaps $m6 $notch]} { error "eco2: the pillar at $x $y lies in the notch" }
    foreach macro $macros {
        if {[overlaps $m6 $macro]} { error "eco2: the pillar at $x $y lies on a memory" }
    }
    set under 0
    foreach strap $grid_straps {
        lassign $strap strap_net x1 y1 x2 y2
        if {$strap_net eq $net_name && $x > $x1 && $x < $x2 && $y - $half > $y1 && $y + $half < $y2} { set under 1 }
    }
    if {!$under} { error "eco2: the pillar at $x $y stands under no new M8 strap of $net_name" }
    set on_strap 0
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {$x - $half >= [$box xMin] && $x + $half <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set on_strap 1 }
        }
    }
    if {!$on_strap} { error "eco2: the pillar at $x $y stands on no M5 strap of $net_name" }
}
puts "eco2: [llength $grid_straps] straps, [llength $grid_vias] V8 arrays and [llength $grid_pillars] pillars checked"

# M8 straps and their V8 arrays
# Each array takes the kit's M8 to M9 via that the grid already uses for a crossing of that size.
proc crossing_via {width height} {
    foreach via [[ord::get_db_block] getVias] {
        if {[[$via getBottomLayer] getName] ne "M8" || [[$via getTopLayer] getName] ne "M9"} continue
        set box [$via getBBox]
        if {[$box getDX] == $width && [$box getDY] == $height} { return $via }
    }
    error "eco2: no M8 to M9 via of $width by $height in the start database"
}
foreach strap $grid_straps {
    lassign $strap net_name x1 y1 x2 y2
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $wire [$tech findLayer M8] $x1 $y1 $x2 $y2 STRIPE
}
foreach array $grid_vias {
    lassign $array net_name x1 y1 x2 y2
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $wire [crossing_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
        [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

# pillars from M5 to M8
# The same stack of single cuts as the grid script's, with the M6 and M7 pads lengthened to the least area.
set stack [lmap name {VIA56 VIA67 VIA78} { $tech findVia $name }]
foreach pillar $grid_pillars {
    lassign $pillar net_name x y
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    foreach via $stack { odb::dbSBox_create $wire $via $x $y STRIPE }
    odb::dbSBox_create $wire [$tech findLayer M6] [expr {$x - $pad}] [expr {$y - $half}] [expr {$x + $pad}] [expr {$y + $half}] STRIPE
    odb::dbSBox_create $wire [$tech findLayer M7] [expr {$x - $half}] [expr {$y - $pad}] [expr {$x + $half}] [expr {$y + $pad}] STRIPE
}
check_power_grid -net VDD
check_power_grid -net VSS

# no cell added, removed, resized, moved or turned
set changed 0
foreach record $start_cells {
    lassign $record name master location orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr changed
    }
}
if {$changed > 0 || [llength [$block getInsts]] != [llength $start_cells]} {
    error "eco2: $changed start cells changed, [llength [$block getInsts]] cells against [llength $start_cells]"
}
save_stage 6_final

# netlist for the equivalence check, without taps and fillers
set fillers {}
foreach vt {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $results/6_final.v

# parasitics and timing of the changed layout
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco2_paths_end.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco2_hold_end.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max
