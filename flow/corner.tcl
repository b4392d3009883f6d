set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set_thread_count $::env(THREADS)

# technology, cells and memories
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set memory_masters {fakeram7_128x64 fakeram_256x128 fakeram_256x64}
foreach macro $memory_masters {
    read_lef $platform/lef/$macro.lef
}

# one corner
# With several corners loaded, the model of the fast corner took the slow corner's clock-to-output, so
# each corner is timed in a session of its own. The memories have a typical view only.
define_corners $corner
set tag [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro $memory_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
}
read_db $::env(RESULTS_DIR)/$::env(FLOW_INPUT).odb
