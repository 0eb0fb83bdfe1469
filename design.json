{
  "top": "spey_dfe",
  "files": [
    "rtl/spey_dfe_pkg.sv",
    "rtl/carry_save_macc.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/sram_1p_256x32.sv",
    "rtl/ihp/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ideal_point.sv",
    "rtl/ffe.sv",
    "rtl/volterra.sv",
    "rtl/slicer.sv",
    "rtl/dfe_loop.sv",
    "rtl/dfe_terms.sv",
    "rtl/centroid_store.sv",
    "rtl/lms.sv",
    "rtl/carrier_port.sv",
    "rtl/step_control.sv",
    "rtl/eq_core.sv",
    "rtl/ingress.sv",
    "rtl/header_wait.sv",
    "rtl/egress.sv",
    "rtl/ring_node.sv",
    "rtl/ring_sync.sv",
    "rtl/spey_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spey_dfe_tb",
    "files": [
      "tb/spey_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=frame_errors",
      "+test=short_frames +then=frame_register",
      "+test=drain",
      "+test=ring +seed=3",
      "+test=carrier +then=slicer_rings",
      "+test=backpressure +seed=4",
      "+test=reset_clk +seed=5",
      "+test=reset_ring +seed=6",
      "+test=reset_both +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spey_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spey_dfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
