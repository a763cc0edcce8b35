{
  "top": "recife_eoc",
  "files": [
    "build/recife_eoc_eco/src/rtl/eoc_pkg.sv",
    "build/recife_eoc_eco/src/rtl/eoc_sync.sv",
    "build/recife_eoc_eco/src/rtl/eoc_reset_sync.sv",
    "build/recife_eoc_eco/src/rtl/eoc_clock_gate.sv",
    "build/recife_eoc_eco/src/rtl/eoc_sram_256x32.sv",
    "build/recife_eoc_eco/src/rtl/eoc_bist_collar.sv",
    "build/recife_eoc_eco/src/rtl/eoc_region_writer.sv",
    "build/recife_eoc_eco/src/rtl/eoc_buffer_ctrl.sv",
    "build/recife_eoc_eco/src/rtl/eoc_region.sv",
    "build/recife_eoc_eco/src/rtl/eoc_context.sv",
    "build/recife_eoc_eco/src/rtl/eoc_quadrant_out.sv",
    "build/recife_eoc_eco/src/rtl/eoc_quadrant.sv",
    "build/recife_eoc_eco/src/rtl/eoc_reset_ctrl.sv",
    "build/recife_eoc_eco/src/rtl/eoc_apb_regs.sv",
    "build/recife_eoc_eco/src/rtl/eoc_crossing_counter.sv",
    "build/recife_eoc_eco/src/rtl/eoc_trigger_queue.sv",
    "build/recife_eoc_eco/src/rtl/eoc_mbist.sv",
    "build/recife_eoc_eco/src/rtl/eoc_channel_regs.sv",
    "build/recife_eoc_eco/src/rtl/eoc_clamp.sv",
    "build/recife_eoc_eco/src/rtl/eoc_receive_fifo.sv",
    "build/recife_eoc_eco/src/rtl/eoc_frame_builder.sv",
    "build/recife_eoc_eco/src/rtl/eoc_link_assigner.sv",
    "build/recife_eoc_eco/src/rtl/recife_eoc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "pclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recife_eoc_tb",
    "files": [
      "build/recife_eoc_eco/src/tb/recife_eoc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/recife_eoc_eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=burst",
      "+test=ctx_overflow",
      "+test=reset_clk",
      "+test=reset_pclk",
      "+test=reset_both +seed=3",
      "+test=apb_clk_held",
      "+test=enable_midtraffic",
      "+test=isolate_queued",
      "+test=bist +sram_fault=9,37,13,1 +sram_fault_from_ns=150000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eoc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "eoc_quadrant"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_trigger_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
