source flow/setup.tcl
set_thread_count $::env(THREADS)
set_propagated_clock [all_clocks]
set views $::env(VIEWS_DIR)
file mkdir $views
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# netlists
# Taps, fillers and decaps have no Liberty cell and no function, so the logical netlist leaves them out.
# The physical one keeps them with the supply pins, which are their only connections.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical_only [lmap {name master} $masters {
    if {[$master isBlock] || [llength [get_lib_cells -quiet */$name]]} continue
    set name
}]
puts "views: physical-only masters [lsort $physical_only]"
write_verilog -remove_cells $physical_only $views/ulrx.v
write_verilog -include_pwr_gnd $views/ulrx_physical.v

# parasitics
# The kit has one set of extraction rules, so every corner gets the same file.
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/ulrx_slow.spef
file copy -force $views/ulrx_slow.spef $views/ulrx_typical.spef
file copy -force $views/ulrx_slow.spef $views/ulrx_fast.spef
foreach corner {slow fast} {
    read_spef -corner $corner $views/ulrx_slow.spef
}

# clock arrival for the constraints view
# The port budgets count from each clock's mean arrival at the registers, so the view names as reference
# pin the register nearest that mean at both corners. It is taken among registers that no clock gate
# drives: with scan_en held at 1 OpenSTA passes no edge through a gate, and the shift view would lose it.
proc behind_gate {inst_name} {
    # the timer drops the escapes of bus brackets that the database keeps
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} { return 1 }
    set iterm [$inst findITerm CLK]
    while {[llength [[$iterm getNet] getBTerms]] == 0} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set iterm ""
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal]} { set iterm $candidate }
        }
    }
    return 0
}

set arrival [open $reports/views_arrival.tcl w]
foreach clock {core_clk apb_clk} {
    set sinks [::clock_arrival::sinks $clock]
    set ranked {}
    dict for {corner pins} $sinks {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        puts $arrival [list set mean_arrival($clock,$corner) [format %.1f $mean]]
        dict for {pin latency} $pins { dict lappend ranked [get_full_name $pin] [expr {abs($latency - $mean)}] }
    }
    set ranked [lsort -real -index 1 [lmap {pin offsets} $ranked { list $pin [tcl::mathfunc::max {*}$offsets] }]]
    foreach candidate $ranked {
        lassign $candidate pin offset
        if {![behind_gate [file dirname $pin]]} break
    }
    puts $arrival [list set reference_pin($clock) $pin]
    puts [format "views: %s reference %s, %.1f ps from the mean" $clock $pin $offset]
}
close $arrival

# abstract
# The LEF keeps the die as its size and blocks the notch on every routing and cut layer, since LEF has
# no L outline. Over the L every metal layer is blocked except the pins, with spacing around them, and
# the reserved lines of M6 and M7, each kept free one wire plus its spacing wide for the chip's routing.
proc um {value} {
    set text [format %.4f [expr {double($value) / $::dbu}]]
    string trimright [string trimright $text 0] .
}

proc rect_line {box} {
    lassign $box x1 y1 x2 y2
    return "      RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# area of region rectangles less the keep-out rectangles, as rectangles
# The region is cut into bands at every edge in y; rectangles of equal extent in x are merged upwards.
proc subtract {region keepouts} {
    set cuts {}
    foreach box [concat $region $keepouts] { lappend cuts [lindex $box 1] [lindex $box 3] }
    set cuts [lsort -integer -unique $cuts]
    set result {}
    set open {}
    foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
        set spans {}
        foreach box $region {
            lassign $box x1 y1 x2 y2
            if {$y1 <= $low && $y2 >= $high} { lappend spans [list $x1 $x2] }
        }
        foreach box $keepouts {
            lassign $box x1 y1 x2 y2
            if {$y1 >= $high || $y2 <= $low} continue
            set left {}
            foreach span $spans {
                lassign $span a b
                if {$x2 <= $a || $x1 >= $b} { lappend left $span; continue }
                if {$x1 > $a} { lappend left [list $a $x1] }
                if {$x2 < $b} { lappend left [list $x2 $b] }
            }
            set spans $left
        }
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $low
            }
        }
        dict for {span start} $open {
            if {![dict exists $next $span]} { lappend result [list [lindex $span 0] $start [lindex $span 1] $low] }
        }
        set open $next
    }
    dict for {span start} $open { lappend result [list [lindex $span 0] $start [lindex $span 1] [lindex $cuts end]] }
    return $result
}

proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

# outline and notch from the die polygon
set die [list [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set crossings {}
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $a xa ya
        lassign $b xb yb
        if {$xa == $xb && min($ya, $yb) <= $low && max($ya, $yb) >= $high} { lappend crossings $xa }
    }
    foreach {x1 x2} [lsort -integer $crossings] { lappend outline [list $x1 $low $x2 $high] }
}
set notch [subtract [list $die] $outline]

# pins
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} continue
            dict lappend pins $net_name [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# keep-outs by layer: pins with their spacing, and the reserved lines
set keepouts {}
dict for {name shapes} $pins {
    foreach shape $shapes {
        set layer [$tech findLayer [lindex $shape 0]]
        set box [lrange $shape 1 end]
        lassign $box x1 y1 x2 y2
        set spacing [$layer getSpacing [expr {min($x2 - $x1, $y2 - $y1)}] [expr {max($x2 - $x1, $y2 - $y1)}]]
        dict lappend keepouts [lindex $shape 0] [grow $box [expr {max($spacing, [$layer getSpacing])}]]
    }
}
source $kit/reserved_tracks.tcl
dict for {name track} $reserved_tracks {
    set layer [$tech findLayer $name]
    set half [expr {round([dict get $track width] * $dbu / 2) + [$layer getSpacing]}]
    set period [expr {round([dict get $track period] * $dbu)}]
    if {[dict get $track axis] eq "y"} {
        for {set line [expr {round([dict get $track offset] * $dbu)}]} {$line < [lindex $die 3]} {incr line $period} {
            dict lappend keepouts $name [list [lindex $die 0] [expr {$line - $half}] [lindex $die 2] [expr {$line + $half}]]
        }
    } else {
        for {set line [expr {round([dict get $track offset] * $dbu)}]} {$line < [lindex $die 2]} {incr line $period} {
            dict lappend keepouts $name [list [expr {$line - $half}] [lindex $die 1] [expr {$line + $half}] [lindex $die 3]]
        }
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set lef [open $views/ulrx.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO ulrx\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN ulrx 0 0 ;"
puts $lef "  SIZE [um [expr {[lindex $die 2] - [lindex $die 0]}]] BY [um [expr {[lindex $die 3] - [lindex $die 1]}]] ;"
foreach name [lsort -dictionary [dict keys $pins]] {
    if {$name in {VDD VSS}} {
        set direction INOUT
        set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    } else {
        set bterm [$block findBTerm $name]
        set direction [$bterm getIoType]
        set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
    }
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
    foreach layer [lsort -unique [lmap shape [dict get $pins $name] { lindex $shape 0 }]] {
        set shapes [lmap shape [dict get $pins $name] { if {[lindex $shape 0] ne $layer} continue; lrange $shape 1 end }]
        puts $lef "      LAYER $layer ;"
        foreach box $shapes { puts $lef "  [rect_line $box]" }
    }
    puts $lef "    END\n  END $name"
}
puts $lef "  OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set name [$layer getName]
    set boxes $notch
    if {[regexp {^M[1-9]$} $name]} {
        set boxes [concat $boxes [subtract $outline [expr {[dict exists $keepouts $name] ? [dict get $keepouts $name] : {}}]]]
    }
    puts $lef "    LAYER $name ;"
    foreach box $boxes { puts $lef [rect_line $box] }
}
puts $lef "  END\nEND ulrx\n\nEND LIBRARY"
close $lef
