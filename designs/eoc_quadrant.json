{
  "top": "eoc_quadrant",
  "files": [
    "rtl/eoc_pkg.sv",
    "rtl/eoc_clock_gate.sv",
    "rtl/eoc_sram_256x32.sv",
    "rtl/eoc_bist_collar.sv",
    "rtl/eoc_region_writer.sv",
    "rtl/eoc_buffer_ctrl.sv",
    "rtl/eoc_region.sv",
    "rtl/eoc_context.sv",
    "rtl/eoc_quadrant_out.sv",
    "rtl/eoc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "recife_eoc_tb",
    "files": [
      "rtl/eoc_sync.sv",
      "rtl/eoc_reset_sync.sv",
      "rtl/eoc_reset_ctrl.sv",
      "rtl/eoc_apb_regs.sv",
      "rtl/eoc_crossing_counter.sv",
      "rtl/eoc_trigger_queue.sv",
      "rtl/eoc_mbist.sv",
      "rtl/eoc_channel_regs.sv",
      "rtl/eoc_clamp.sv",
      "rtl/eoc_receive_fifo.sv",
      "rtl/eoc_frame_builder.sv",
      "rtl/eoc_link_assigner.sv",
      "rtl/recife_eoc.sv",
      "tb/recife_eoc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_quadrant_0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=burst",
      "+test=ctx_overflow",
      "+test=reset_clk +pattern_cases=tests/cases/",
      "+test=reset_pclk",
      "+test=reset_both +seed=3",
      "+test=apb_clk_held",
      "+test=enable_midtraffic +pattern_cases=tests/cases/",
      "+test=isolate_queued",
      "+test=bist +sram_fault=3,37,13,1 +sram_fault_from_ns=150000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eoc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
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
