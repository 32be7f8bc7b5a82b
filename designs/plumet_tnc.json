{
  "top": "plumet_tnc",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sram_512x32.v",
    "rtl/common/sync_2ff.v",
    "rtl/branch/align_buffer.v",
    "rtl/branch/aux_fifo.v",
    "rtl/branch/branch_ctrl.v",
    "rtl/branch/cancel_out.v",
    "rtl/branch/cov_banks.v",
    "rtl/branch/cov_engine.v",
    "rtl/branch/farrow_delay.v",
    "rtl/branch/fir_mac.v",
    "rtl/branch/tnc_branch.v",
    "rtl/top/clk_rst_ctrl.v",
    "rtl/top/dcd_solver.v",
    "rtl/top/delay_tracker.v",
    "rtl/top/plumet_tnc.v",
    "rtl/top/ring_node.v",
    "rtl/top/tap_store.v",
    "rtl/top/tnc_regs.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "clk_aux0",
      "period_ns": 32.55,
      "target_ns": 32.55
    },
    {
      "port": "clk_aux1",
      "period_ns": 32.55,
      "target_ns": 32.55
    },
    {
      "port": "clk_aux2",
      "period_ns": 32.55,
      "target_ns": 32.55
    },
    {
      "port": "clk_aux3",
      "period_ns": 32.55,
      "target_ns": 32.55
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "plumet_tnc_tb",
    "files": [
      "tb/plumet_tnc_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=delay_min",
      "+test=delay_max",
      "+test=late",
      "+test=fullscale",
      "+test=tracking",
      "+test=resets",
      "+test=ring",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/plumet_tnc.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "tnc_branch"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/plumet_tnc/config.mk",
    "sdc": [
      "constraints/plumet_tnc.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
