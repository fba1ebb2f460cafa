{
  "top": "salema_pimc",
  "files": [
    "rtl/pimc_sync.v",
    "rtl/pimc_reset_sync.v",
    "rtl/pimc_clock_gate.v",
    "rtl/pimc_sram.v",
    "rtl/pimc_shadow.v",
    "rtl/pimc_phase.v",
    "rtl/pimc_booth_rows.v",
    "rtl/pimc_csa_tree.v",
    "rtl/pimc_product.v",
    "rtl/pimc_cordic.v",
    "rtl/pimc_farrow.v",
    "rtl/pimc_apb.v",
    "rtl/pimc_regs.v",
    "rtl/pimc_seq.v",
    "rtl/pimc_basis.v",
    "rtl/pimc_nco.v",
    "rtl/pimc_hist.v",
    "rtl/pimc_cluster.v",
    "rtl/pimc_loop.v",
    "rtl/pimc_nlms.v",
    "rtl/pimc_search.v",
    "rtl/pimc_cancel.v",
    "rtl/salema_pimc.v"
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
      "model/pimc_model_pkg.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=apb_reset",
      "+test=apb_reset +seed=2",
      "+test=rx_phases",
      "+test=delay_loop",
      "+test=enables",
      "+test=tx_gaps",
      "+test=apply",
      "+test=envelope"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model_pkg.sv",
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