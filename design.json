{
  "top": "outhaul_sync",
  "files": [
    "rtl/pipe_mult.v",
    "rtl/nco_sine_table.v",
    "rtl/interp_coef_table.v",
    "rtl/prs_pattern_table.v",
    "rtl/sram_256x64.v",
    "rtl/sram_1024x32.v",
    "rtl/sram_512x64.v",
    "rtl/sram_256x32.v",
    "rtl/clock_gate.v",
    "rtl/reset_level_sync.v",
    "rtl/reset_sync.v",
    "rtl/port_buffer.v",
    "rtl/output_fifo.v",
    "rtl/fft_frame_counter.v",
    "rtl/lane_input.v",
    "rtl/lane_context.v",
    "rtl/lane_nco.v",
    "rtl/lane_interp.v",
    "rtl/lane_null.v",
    "rtl/lane_fifo.v",
    "rtl/sync_lane.v",
    "rtl/prs_correlator.v",
    "rtl/phase_ref.v",
    "rtl/impulse_loop.v",
    "rtl/impulse_unit.v",
    "rtl/axi_slave.v",
    "rtl/control_regs.v",
    "rtl/axi_control.v",
    "rtl/outhaul_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.009,
      "target_ns": 9.009
    },
    {
      "port": "axi_clk",
      "period_ns": 18.018,
      "target_ns": 18.018
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "outhaul_tb",
    "files": [
      "model/outhaul_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/axi_master.sv",
      "tb/chan_driver.sv",
      "tb/fft_engine.sv",
      "tb/lane_scoreboard.sv",
      "tb/fft_scoreboard.sv",
      "tb/outhaul_tb.sv"
    ],
    "inc": [
      "model"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=backpressure",
      "+test=owner_writes",
      "+test=null",
      "+test=prs",
      "+test=cir",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=bridge_resets",
      "+test=registers",
      "+test=units"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/outhaul_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/outhaul_sync.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
