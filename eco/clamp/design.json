{
  "top": "salema_pimc",
  "files": [
    "build/eco_clamp/src/rtl/pimc_sync.v",
    "build/eco_clamp/src/rtl/pimc_reset_sync.v",
    "build/eco_clamp/src/rtl/pimc_clock_gate.v",
    "build/eco_clamp/src/rtl/pimc_sram.v",
    "build/eco_clamp/src/rtl/pimc_shadow.v",
    "build/eco_clamp/src/rtl/pimc_phase.v",
    "build/eco_clamp/src/rtl/pimc_booth_rows.v",
    "build/eco_clamp/src/rtl/pimc_csa_tree.v",
    "build/eco_clamp/src/rtl/pimc_product.v",
    "build/eco_clamp/src/rtl/pimc_cordic.v",
    "build/eco_clamp/src/rtl/pimc_farrow.v",
    "build/eco_clamp/src/rtl/pimc_apb.v",
    "build/eco_clamp/src/rtl/pimc_regs.v",
    "build/eco_clamp/src/rtl/pimc_seq.v",
    "build/eco_clamp/src/rtl/pimc_basis.v",
    "build/eco_clamp/src/rtl/pimc_nco.v",
    "build/eco_clamp/src/rtl/pimc_hist.v",
    "build/eco_clamp/src/rtl/pimc_cluster.v",
    "build/eco_clamp/src/rtl/pimc_loop.v",
    "build/eco_clamp/src/rtl/pimc_nlms.v",
    "build/eco_clamp/src/rtl/pimc_search.v",
    "build/eco_clamp/src/rtl/pimc_cancel.v",
    "build/eco_clamp/src/rtl/salema_pimc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "build/eco_clamp/src/model/pimc_model_pkg.sv",
      "build/eco_clamp/src/tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=rx_phases",
      "+test=delay_loop",
      "+test=enables",
      "+test=tx_gaps",
      "+test=apply",
      "+test=envelope",
      "+test=nlms_flag",
      "+test=nlms_clamp"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_clamp/src/model/pimc_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": 10
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Application specific integrated circuit solution for multi-input multi-output piecewise-affine functions"
    ]
  }
}
