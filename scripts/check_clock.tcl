# Core clock tree against its targets: mean insertion delay at the slow corner within 10 ps of 380 ps,
# skew at most 60 ps at every corner. Run: openroad -exit scripts/check_clock.tcl with
# LAYOUT_DEF, and SPEF if the layout is extracted; without SPEF the wires are estimated from the placement.
# Skew is the spread of latency over the sinks of the tree, registers and memories, midway between early
# and late. The clock gates' own pins are no sinks: a gate sits early by its own delay and its subtree,
# and the path into its enable is timed by the gating check.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memories {fakeram7_128x64 fakeram_256x128 fakeram_256x64}
foreach macro $memories {
    read_lef $platform/lef/$macro.lef
}
define_corners slow typical fast
foreach {corner tag} {slow SS typical TT fast FF} {
    foreach vt {R L SL} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    foreach macro $memories {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_def $::env(LAYOUT_DEF)
set clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(KIT_DIR)/setRC.tcl
if {[info exists ::env(SPEF)]} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    estimate_parasitics -placement
}

lassign [::clock_arrival::measure core_clk] name pins means
if {![dict size $means]} {
    puts "check_clock: FAIL, core_clk has no propagated tree"
    exit 1
}

# sinks at each corner
set sinks {}
dict for {pin corners} $pins {
    dict for {corner time} $corners { dict lappend sinks $corner [sta::time_sta_ui $time] }
}
set memory_cells [get_cells -filter "ref_name =~ fake*"]
set memory_pins 0
foreach pin [get_pins -of_objects $memory_cells -filter "name == clk"] {
    set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $at $name]} continue
    dict for {corner time} [dict get $at $name] { dict lappend sinks $corner [sta::time_sta_ui $time] }
    incr memory_pins
}

set failed {}
set mean [sta::time_sta_ui [dict get $means slow]]
puts [format "check_clock: core_clk mean insertion %.1f ps at the slow corner over %d registers" $mean [dict size $pins]]
if {$mean > 390.0 || $mean < 370.0} { lappend failed "insertion [format %.1f $mean] ps outside 370 to 390" }
foreach corner {slow typical fast} {
    set times [dict get $sinks $corner]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    puts [format "check_clock: %s corner, mean %.1f ps, %d registers and %d memories from %.1f to %.1f ps, skew %.1f ps" \
        $corner [sta::time_sta_ui [dict get $means $corner]] [dict size $pins] $memory_pins $low $high $skew]
    if {$skew > 60.0} { lappend failed "skew [format %.1f $skew] ps above 60 at the $corner corner" }
}
if {$memory_pins != [llength $memory_cells]} {
    lappend failed "$memory_pins of [llength $memory_cells] memory clock pins on the tree"
}
if {[llength $failed]} {
    puts "check_clock: FAIL, [join $failed {, }]"
    exit 1
}
puts "check_clock: pass"
