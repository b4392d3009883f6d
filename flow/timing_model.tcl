source flow/corner.tcl
set views $::env(VIEWS_DIR)

# func constraints without the port drivers
# The model writer counts an input's driving cell into every arc, the clock port's too, so the view is
# read without set_driving_cell. Port delays and loads it sets aside by itself.
set source [open $views/ulrx_func.sdc]
set constraints [open $::env(REPORTS_DIR)/views_model_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $constraints $line }
}
close $source
close $constraints
read_sdc $::env(REPORTS_DIR)/views_model_$corner.sdc
read_spef -corner $corner $views/ulrx_$corner.spef

write_timing_model -corner $corner -library_name ulrx_$corner $views/ulrx_$corner.lib
