{
  "top": "ulrx",
  "files": [
    "build/eco3/src/rtl/ulrx_pkg.sv",
    "build/eco3/src/rtl/ulrx.sv",
    "build/eco3/src/rtl/ulrx_antenna_buffer.sv",
    "build/eco3/src/rtl/ulrx_apb_regs.sv",
    "build/eco3/src/rtl/ulrx_channel_in.sv",
    "build/eco3/src/rtl/ulrx_clock_gate.sv",
    "build/eco3/src/rtl/ulrx_cmac.sv",
    "build/eco3/src/rtl/ulrx_config_cdc.sv",
    "build/eco3/src/rtl/ulrx_decompress.sv",
    "build/eco3/src/rtl/ulrx_demapper.sv",
    "build/eco3/src/rtl/ulrx_engine_lane.sv",
    "build/eco3/src/rtl/ulrx_engine_sequencer.sv",
    "build/eco3/src/rtl/ulrx_eq_combine.sv",
    "build/eco3/src/rtl/ulrx_eq_control.sv",
    "build/eco3/src/rtl/ulrx_eq_lane.sv",
    "build/eco3/src/rtl/ulrx_gated_register.sv",
    "build/eco3/src/rtl/ulrx_llr_out.sv",
    "build/eco3/src/rtl/ulrx_reciprocal.sv",
    "build/eco3/src/rtl/ulrx_reset_sync.sv",
    "build/eco3/src/rtl/ulrx_sinr_store.sv",
    "build/eco3/src/rtl/ulrx_sram_128x64.sv",
    "build/eco3/src/rtl/ulrx_sram_256x128.sv",
    "build/eco3/src/rtl/ulrx_sram_256x64.sv",
    "build/eco3/src/rtl/ulrx_sync.sv",
    "build/eco3/src/rtl/ulrx_weight_engine.sv",
    "build/eco3/src/rtl/ulrx_weight_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulrx_tb",
    "files": [
      "build/eco3/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/eco3/src/tb/models/fakeram7_128x64.sv",
      "build/eco3/src/tb/models/fakeram_256x128.sv",
      "build/eco3/src/tb/models/fakeram_256x64.sv",
      "build/eco3/src/tb/ulrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=mods",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=core_stall",
      "+test=apb_reset",
      "+test=cfgchange +seed=5",
      "+test=codeblocks",
      "+test=pair3",
      "+test=tlasterr",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco3/src/model/ulrx_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
