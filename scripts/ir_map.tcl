# static drop of both rails of a routed DEF, fed at the block's M9 pins, with each instance's power taken
# from a sign-off power table (power/instances.tsv), at the typical supply of 0.70 V
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_MAP)
file mkdir $out

# instance powers
# Sign-off's table gives each instance's power in watts without the memories' estimate, which the
# limits add to each macro.
set macro_watts {}
set limits [open $::env(IR_LIMITS)]
while {[gets $limits line] >= 0} {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} { dict set macro_watts $master [expr {$value * 1e-3}] }
}
close $limits
set table [open $::env(IR_POWER)]
set header [split [gets $table] "\t"]
set column [lsearch -exact $header total_w]
if {$column < 0} { error "ir_map: no column total_w in $::env(IR_POWER)" }
set watts_of {}
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    dict set watts_of [lindex $fields 0] [lindex $fields $column]
}
close $table

# The table names instances without the layout's escapes.
set count 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts_of $name]} continue
    set watts [dict get $watts_of $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} { set watts [expr {$watts + [dict get $macro_watts $master]}] }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr count
}
puts [format "ir_map: powers of %d of %d table entries, %.1f mW" $count [dict size $watts_of] [expr {$total * 1e3}]]
if {$count != [dict size $watts_of]} { error "ir_map: the power table does not match the layout" }

# sheet resistances
# The kit's wire values are per micrometre at each layer's least width, and its via values per cut.
set rc [open $kit/setRC.tcl]
set tech [ord::get_db_tech]
while {[gets $rc line] >= 0} {
    if {[regexp {set_layer_rc -layer (M[0-9]) -resistance (\S+)} $line -> name value]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> name value]} {
        [$tech findLayer $name] setResistance [expr {$value * 1e3}]
    }
}
close $rc
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set value [[$tech findLayer $name] getResistance]
    if {$value <= 0} { error "ir_map: no resistance for $name" }
    puts [format "ir_map: %s %.4g ohm" $name $value]
}

# sources
# The analysis feeds each net at its pin shapes, which are the M9 straps over the whole core.
foreach net_name {VDD VSS} {
    set shapes 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M9"} { incr shapes }
            }
        }
    }
    puts "ir_map: $net_name has $shapes pin shapes on M9"
    if {$shapes == 0} { error "ir_map: $net_name has no pin on M9" }
}

# analysis
foreach net_name {VDD VSS} {
    set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? 0.70 : 0.0}]
    analyze_power_grid -net $net_name \
        -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
}
