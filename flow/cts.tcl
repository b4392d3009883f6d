source flow/setup.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# clock wires are estimated on the trunk layers
set_wire_rc -clock -layers {M6 M7}

# trees of core_clk and apb_clk
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -apply_ndr none {*}[step_options cts]

# driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# the tree evened out, gated branches against free ones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_hook after_clock_tree
report_clock_skew -clock core_clk

# latencies at the slow corner
# Register groups behind each clock gate are found in the database and timed by the timer, which names
# instances without the escapes that the database keeps, so both sides are compared unescaped. A buffer
# step in front of a pin is worth about 18 ps.
proc gated_registers {gate} {
    set queue [list [[$gate findITerm GCLK] getNet]]
    set found {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend found [string map {\\ ""} [$inst getName]]
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc clock_pin_latency {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin] }
    if {![regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return 0.0 }
    expr {($early + $late) / 2}
}

proc gate_groups {} {
    set latencies {}
    dict for {pin time} [dict get [::clock_arrival::sinks core_clk] slow] {
        dict set latencies [get_full_name [$pin instance]] $time
    }
    set groups {}
    foreach gate [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set times [lmap name [gated_registers $gate] { dict get $latencies $name }]
        if {![llength $times]} continue
        lappend groups [list $gate [clock_pin_latency "[$gate getName]/CLK"] [llength $times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    list [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}] $groups
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set step 18.0

# memories against the registers
# The memories stay on the tree as sinks, and the tree builder clocks them within the spread of the
# registers. One that comes out early by more than half a buffer step gets buffers in front of its clock
# pin. A BUFx8 drives the pin of 25 fF.
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set memory_delays 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set offset [expr {[clock_pin_latency "[$inst getName]/clk"] - $mean}]
    set count [expr {int(round(-$offset / $step))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [list "[$inst getName]/clk"] -buffer_cell BUFx8_ASAP7_75t_L \
            -buffer_name memory_delay -net_name memory_delay
        incr memory_delays
    }
}
estimate_parasitics -placement
set mean [mean_clock_arrival core_clk slow]
set offsets [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    expr {[clock_pin_latency "[$inst getName]/clk"] - $mean}
}]
puts [format "cts: %d buffers in front of memories, memories %.1f to %.1f ps from the mean" \
    $memory_delays [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# gated branches
# Each clock gate's registers, kept as one group, must come out at the mean of all registers. Where the
# tree builder hung a gate too low, the gate moves up a level, to the input of the buffer that drives it,
# until its group is late by no more than half a buffer step (a level is worth about 50 ps). Where it hung
# a gate too high, or a move overshot, buffers in front of its clock pin make up the gap.
estimate_parasitics -placement
lassign [gate_groups] overall groups
set raised_gates 0
for {set round 0} {$round < 3} {incr round} {
    set moved 0
    foreach group $groups {
        lassign $group gate clock_pin registers mean
        if {$mean - $overall <= $step / 2} continue
        set input [$gate findITerm CLK]
        set driver [net_driver [$input getNet]]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        $input disconnect
        $input connect [[[$driver getInst] findITerm A] getNet]
        incr raised_gates
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
    lassign [gate_groups] overall groups
}
set delayed 0
foreach group $groups {
    lassign $group gate clock_pin registers mean
    set count [expr {int(round(($overall - $mean) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [list "[$gate getName]/CLK"] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name gate_delay -net_name gate_delay
        incr delayed
    }
}
puts [format "cts: %d clock gates raised a level, %d buffers in front of %d clock gates, mean of all registers %.1f ps" \
    $raised_gates $delayed [llength $groups] $overall]

# port registers
# Port budgets count from the mean arrival of all registers, and the registers on port paths must lie
# within 5% of the period of it (35.7 ps) at every corner. Late ones move up to the input of their leaf
# buffer, and early ones, those moves included, get buffers in front of their clock pin. A move that
# leaves a register later than before, because the net above has grown too long or too loaded, is taken
# back.
proc core_port_registers {} {
    set block [ord::get_db_block]
    set forward {}
    set backward {}
    foreach bterm [$block getBTerms] {
        if {![string match {s_iq_*} [$bterm getName]] && ![string match {s_ch_*} [$bterm getName]] \
            && ![string match {m_llr_*} [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
    }
    set found {}

    # cones of the inputs up to the first register
    set seen {}
    while {[llength $forward]} {
        set net [lindex $forward 0]
        set forward [lrange $forward 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match SDFH* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} { dict set found [$inst getName] $inst }
                continue
            }
            if {[$master isBlock] || [string match ICG* [$master getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend forward [$out getNet] }
            }
        }
    }

    # cones of the outputs back to the last register
    set seen {}
    while {[llength $backward]} {
        set net [lindex $backward 0]
        set backward [lrange $backward 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            dict set found [$inst getName] $inst
            continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend backward [$input getNet] }
        }
    }
    dict values $found
}

proc port_register_offsets {registers} {
    set mean [mean_clock_arrival core_clk slow]
    lmap inst $registers { expr {[clock_pin_latency "[$inst getName]/CLK"] - $mean} }
}

set port_window 24.0
set port_registers [core_port_registers]
estimate_parasitics -placement
set offsets [port_register_offsets $port_registers]
set raised 0
set raised_from {}
foreach inst $port_registers offset $offsets {
    if {$offset <= $port_window} continue
    set pin [$inst findITerm CLK]
    set driver [net_driver [$pin getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set parent [[[$driver getInst] findITerm A] getNet]
    dict set raised_from [$inst getName] [list [$pin getNet] $offset]
    $pin disconnect
    $pin connect $parent
    incr raised
}
estimate_parasitics -placement
set offsets [port_register_offsets $port_registers]
set returned 0
foreach inst $port_registers offset $offsets {
    if {![dict exists $raised_from [$inst getName]]} continue
    lassign [dict get $raised_from [$inst getName]] net before
    if {$offset <= $before} continue
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $net
    incr returned
}
if {$returned} {
    estimate_parasitics -placement
    set offsets [port_register_offsets $port_registers]
}
set padded 0
foreach inst $port_registers offset $offsets {
    set count [expr {int(round(-$offset / $step))}]
    if {$offset >= -$port_window || $count < 1} continue
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [list "[$inst getName]/CLK"] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name port_delay -net_name port_delay
        incr padded
    }
}
estimate_parasitics -placement
set offsets [port_register_offsets $port_registers]
puts [format "cts: %d port registers, %d raised a level and %d of them back, %d buffers added, offsets %.1f to %.1f ps" \
    [llength $port_registers] $raised $returned $padded [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# insertion delay
# The neighbours balance to 380 ps, so a shorter core tree is delayed at its root by BUFx4 buffers and
# then one trim buffer, whose cell is chosen among the allowed buffers for the mean latency at the slow
# corner nearest the target. The estimate reads 6 to 9 ps longer than extraction after routing (route-8:
# 371.0 ps here, 361.8 and 364.8 ps routed), so the target is 388 ps. A trim buffer adds 16 to 38 ps, so
# the coarse buffers leave that much.
proc root_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 [get_pins $pin] }
    regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late
    expr {($early + $late) / 2}
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    return $loads
}

proc root_chain {} {
    set chain {}
    set loads [net_loads [[ord::get_db_block] findNet clk]]
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        lappend chain [[$inst getMaster] getName]
        if {![string match clock_* [$inst getName]]} break
        set loads [net_loads [[$inst findITerm Y] getNet]]
    }
    return $chain
}

set target 388.0
set trim_reach 40.0
estimate_parasitics -placement
set tree_root [lindex [net_loads [$block findNet clk]] 0]
set root_pin "[$tree_root getName]/[[[$tree_root getFirstOutput] getMTerm] getName]"
set initial [mean_clock_arrival core_clk slow]
set latency $initial
set added 0
while {$latency < $target - $trim_reach && $added < 16} {
    insert_buffer -net clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_delay -net_name clock_delay
    incr added
    estimate_parasitics -placement
    set latency [mean_clock_arrival core_clk slow]
}
set coarse $latency

# trim buffer
# Every candidate is timed in place at the tree root's output, which moves all sinks alike. A gap under
# 8 ps is left alone, as the smallest trim buffer adds twice that.
set trim none
if {$target - $latency > 8.0} {
    set before [root_arrival $root_pin]
    insert_buffer -net clk -buffer_cell BUFx4_ASAP7_75t_L -buffer_name clock_trim -net_name clock_trim
    set trim_inst [lindex [net_loads [$block findNet clk]] 0]
    set best ""
    foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
        foreach vt {R L} {
            set cell BUFx${size}_ASAP7_75t_$vt
            $trim_inst swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set guess [expr {$latency + [root_arrival $root_pin] - $before}]
            if {$best eq "" || abs($guess - $target) < abs($best_guess - $target)} {
                set best $cell
                set best_guess $guess
            }
        }
    }
    $trim_inst swapMaster [[ord::get_db] findMaster $best]
    incr added
    set trim $best
    estimate_parasitics -placement
    set latency [mean_clock_arrival core_clk slow]
}
puts [format "cts: mean core_clk latency %.1f ps at the slow corner before root buffers, %.1f ps after %d coarse, %.1f ps after trim %s" \
    $initial $coarse [expr {$added - ($trim ne "none")}] $latency $trim]
puts "cts: root chain from clk [join [root_chain] { > }]"

# port budgets now follow the tree
read_constraints

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
pad_pin_dense_cells
detailed_placement
check_placement

save_stage 4_cts

estimate_parasitics -placement
report_clock_latency -clock core_clk > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt
lassign [gate_groups] overall groups
set channel [open $reports/cts_gates.txt w]
puts $channel [format "registers of all groups and free ones: mean %.1f ps at the slow corner" $overall]
puts $channel "gate clock_pin registers mean min max"
foreach group [lsort -real -index 3 $groups] {
    lassign $group gate clock_pin registers mean low high
    puts $channel [format "%s %.1f %d %.1f %.1f %.1f" [string map {\\ ""} [$gate getName]] $clock_pin $registers $mean $low $high]
}
close $channel
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_paths_end.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_end.txt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
