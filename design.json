{
  "top": "vaa",
  "files": [
    "rtl/vaa_pkg.sv",
    "rtl/vaa_sram_2p_512x32.sv",
    "rtl/vaa_sram_sp_256x32.sv",
    "rtl/vaa_clock_gate.sv",
    "rtl/vaa_sync.sv",
    "rtl/vaa_reset_sync.sv",
    "rtl/vaa_ft_stage.sv",
    "rtl/vaa_feedthrough.sv",
    "rtl/vaa_ingress.sv",
    "rtl/vaa_lane_arb.sv",
    "rtl/vaa_cal_mem.sv",
    "rtl/vaa_sincos_rom.sv",
    "rtl/vaa_lane.sv",
    "rtl/vaa_cordic.sv",
    "rtl/vaa_drift.sv",
    "rtl/vaa_csr_bridge.sv",
    "rtl/vaa_regfile.sv",
    "rtl/vaa_csr.sv",
    "rtl/vaa_rob_bank.sv",
    "rtl/vaa_tracker.sv",
    "rtl/vaa_egress.sv",
    "rtl/vaa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vaa_tb",
    "files": [
      "model/vaa_model_pkg.sv",
      "tb/vaa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=timeout",
      "+test=reset",
      "+test=duplicate",
      "+test=drift",
      "+test=cfgreset",
      "+test=stop",
      "+test=window",
      "+test=backpressure",
      "+test=registers",
      "+test=drifthold"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vaa_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/vaa/setup.tcl",
    "sdc": [
      "constraints/vaa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
