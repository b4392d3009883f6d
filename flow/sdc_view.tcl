# usage: tclsh flow/sdc_view.tcl MODE.sdc ARRIVAL.tcl OUT.sdc, from the repository's root
lassign $argv mode_file arrival_file out
source $arrival_file
set channel [open $out w]
set pending {}
set started 0

# commands are written back with their values
# A comment block is written only with the command that it stands above, so that comments on the
# mode variables and the sign-off procedures, which the view no longer has, fall away with them.
proc emit {text} {
    if {[llength $::pending]} {
        if {$::started} { puts $::channel "" }
        puts $::channel [join $::pending \n]
        set ::pending {}
    }
    puts $::channel $text
    set ::started 1
}

proc word {value} {
    if {[regexp {^\[.*\]$} $value] || [regexp {^[-\w.]+$} $value]} { return $value }
    return "{$value}"
}

proc record {command args} {
    emit [join [concat $command [lmap value $args { word $value }]]]
}
foreach command {create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
                 set_clock_uncertainty set_propagated_clock set_case_analysis set_disable_timing set_driving_cell
                 set_input_transition set_load set_max_transition set_max_capacitance set_max_fanout
                 set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                 set_multicycle_path} {
    interp alias {} $command {} record $command
}

proc query {command args} {
    if {![llength $args]} { return "\[$command\]" }
    return "\[$command [word [join [lindex $args 0]]]\]"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                 all_registers} {
    interp alias {} $command {} query $command
}

proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin [get_pins $::reference_pin($clock)]
}

# files of the repository are read line by line, and the sign-off procedures give way to their result
proc source {path} {
    if {[file pathtype $path] eq "absolute"} {
        lappend ::pending \
            "# The routed tree is built, so the clocks propagate, and each budget counts from its clock's" \
            "# arrival at the register named as reference pin, the one nearest the clock's mean arrival." \
            "# Mean arrivals at the slow and fast corners: core_clk $::mean_arrival(core_clk,slow) and\
               $::mean_arrival(core_clk,fast) ps," \
            "# apb_clk $::mean_arrival(apb_clk,slow) and $::mean_arrival(apb_clk,fast) ps."
        set_propagated_clock [all_clocks]
        return
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    set command ""
    foreach line $lines {
        if {$command eq "" && [regexp {^\s*#} $line]} {
            lappend ::pending $line
        } elseif {$command eq "" && [string trim $line] eq ""} {
            set ::pending {}
        } else {
            append command $line \n
            if {[info complete $command]} {
                uplevel #0 $command
                set command ""
                set ::pending {}
            }
        }
    }
}

set mode [file rootname [file tail $mode_file]]
emit "# ulrx in the $mode mode, with every value written out"
source $mode_file
close $channel
