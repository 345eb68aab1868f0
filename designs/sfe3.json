{
  "top": "sfe",
  "files": [
    "rtl/sfe_pkg.sv",
    "rtl/sfe_sync.sv",
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_sram.sv",
    "rtl/sfe_tower_mul.sv",
    "rtl/sfe_ingress.sv",
    "rtl/sfe_twiddle.sv",
    "rtl/sfe_fold.sv",
    "rtl/sfe_mul_pool.sv",
    "rtl/sfe_round_poly.sv",
    "rtl/sfe_leaf_packer.sv",
    "rtl/sfe_writeback.sv",
    "rtl/sfe_round_ctrl.sv",
    "rtl/sfe_ring_node.sv",
    "rtl/sfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "defines": {"SFE_MULTIPLIERS": 3},
  "bench": {
    "top": "sfe_tb",
    "files": ["tb/sfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload +seed=1",
      "+test=onchip +m=3",
      "+test=onchip +m=9",
      "+test=stall_phase",
      "+test=credits",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=ring",
      "+test=handshake",
      "+test=ring_reset_status +order=ring_first"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfe_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/sfe_func.sdc"]},
  "goal": {"figure": "bench_pairs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
