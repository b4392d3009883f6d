# Hold budgets at the ports of the routed layout, one corner a session
# The figures count from the reference edge of the functional constraints (the registers' mean clock
# arrival). For inputs, the input delay at which hold would have no slack left: the data may change that
# early and no earlier. For outputs, the earliest change of an output after the edge, less the hold
# uncertainty: a receiver may ask for that much hold and no more. The clock uncertainty of the constraints
# stays in, and so do the derates. The stream and APB ports are timed in the functional mode, the scan
# ports in the shift mode (PORT_HOLD_MODE).
source flow/corner.tcl
set views $::env(VIEWS_DIR)
set figures_file $::env(PORT_HOLD)
set mode $::env(PORT_HOLD_MODE)

read_sdc $views/ulrx_$mode.sdc
read_spef -corner $corner $views/ulrx_$corner.spef

set groups [dict get {
    func {
        iq      {inputs {s_iq_tvalid s_iq_tdata[*] s_iq_tuser[*] s_iq_tlast} outputs {s_iq_tready}}
        channel {inputs {s_ch_tvalid s_ch_tdata[*] s_ch_tuser[*] s_ch_tlast} outputs {s_ch_tready}}
        llr     {inputs {m_llr_tready} outputs {m_llr_tvalid m_llr_tdata[*] m_llr_tkeep[*] m_llr_tuser[*] m_llr_tlast}}
        apb     {inputs {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
                 outputs {apb_pready apb_prdata[*] apb_pslverr}}
    }
    shift {
        scan    {inputs {scan_in[*]} outputs {scan_out[*]}}
    }
} $mode]

# worst hold slack over the paths from or to a set of ports, and the port that has it
proc worst_hold {direction ports} {
    set worst ""
    set where ""
    foreach port [get_ports $ports] {
        if {$direction eq "input"} {
            set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
        } else {
            set path [lindex [find_timing_paths -to $port -path_delay min -group_path_count 1] 0]
        }
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where [get_full_name $port]
        }
    }
    return [list $worst $where]
}

set figures [open $figures_file w]
foreach {name group} $groups {
    foreach direction {input output} {
        set ports [dict get $group ${direction}s]
        lassign [worst_hold $direction $ports] slack port
        if {$slack eq ""} {
            puts stderr "port_hold: no timed hold path at the ${direction}s of $name"
            exit 1
        }
        # An input's minimum delay was 0: hold holds down to -slack. An output's was 0: a receiver's
        # hold of up to slack is met.
        set budget [expr {$direction eq "input" ? -$slack : $slack}]
        puts $figures [format "%s %s %s %s slack %.1f budget %.1f at %s" $mode $corner $name $direction $slack $budget $port]
    }
}
puts $figures "end $mode $corner"
close $figures
