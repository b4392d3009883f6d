source flow/corner.tcl
set views $::env(VIEWS_DIR)
set figures_file $::env(PORT_TIMING)

# constraints as the model sees them
# The func view is read without port drivers, and every port delay counts from the ideal clock edge
# with no budget, so that each figure belongs to the block alone.
set source [open $views/ulrx_func.sdc]
set constraints [open [file rootname $figures_file].sdc w]
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* $line]} continue
    if {[regexp {^set_(input|output)_delay} $line]} {
        if {[string match "* -min *" $line]} continue
        regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
        regsub { -max \S+ } $line { -max 0 } line
    }
    puts $constraints $line
}
close $source
close $constraints
read_sdc [file rootname $figures_file].sdc
read_spef -corner $corner $views/ulrx_$corner.spef
set figures [open $figures_file w]

# setup at the inputs
# The model keeps the block's derates in its checks, since a top's derates do not reach check arcs, and
# leaves the clock uncertainty to the top. Each figure is the data arrival less the required time, the
# latter counted from the capture edge, so it is setup time plus data delay less clock latency.
set_clock_uncertainty 0 [all_clocks]
foreach port [get_ports -filter "direction == input"] {
    foreach clock [all_clocks] {
        set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -${edge}_from $port -to $clock -path_delay max -group_path_count 1] 0]
            if {$path eq ""} continue
            set figure [expr {[get_property $path arrival] - [get_property $path required] + [get_property $clock period]}]
            puts $figures [format "setup %s %s %s %.2f" [get_full_name $port] $edge $clock_port $figure]
        }
    }
}

# clock-to-output
# The model's delay arcs carry no derate, which a top applies to the whole arc, so the arrivals at the
# outputs are taken without derates, at the load of the constraints.
unset_timing_derate
foreach port [get_ports -filter "direction == output"] {
    foreach clock [all_clocks] {
        set clock_port [get_full_name [lindex [get_property $clock sources] 0]]
        foreach edge {rise fall} {
            set path [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay max -group_path_count 1] 0]
            if {$path eq ""} continue
            puts $figures [format "output %s %s %s %.2f" [get_full_name $port] $edge $clock_port [get_property $path arrival]]
        }
    }
}
puts $figures "end $corner"
close $figures
