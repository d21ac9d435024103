{
  "top": "grumium_bf",
  "files": [
    "rtl/bf_clock_gate.sv",
    "rtl/bf_sqrt.sv",
    "rtl/bf_lane.sv",
    "rtl/bf_bank_arb.sv",
    "rtl/bf_xbar.sv",
    "rtl/bf_echo_ram.sv",
    "rtl/bf_regs.sv",
    "rtl/bf_ingress.sv",
    "rtl/bf_thread_ctl.sv",
    "rtl/bf_tx_delay.sv",
    "rtl/bf_apod.sv",
    "rtl/bf_adder_tree.sv",
    "rtl/bf_accum.sv",
    "rtl/bf_egress.sv",
    "rtl/bf_clock_ctl.sv",
    "rtl/grumium_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.888888, "target_ns": 0.888888},
    {"port": "cfg_clk", "period_ns": 1.777776, "target_ns": 1.777776}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "grumium_bf_tb",
    "files": ["tb/grumium_bf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=pulses,line_start",
      "+test=backpressure,arbiter_stall",
      "+test=weights",
      "+test=geometry",
      "+test=steered_deep",
      "+test=straddle",
      "+test=wake",
      "+test=registers",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grumium_bf_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "taps_per_lane_cycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["Practical Applications of Synthetic Aperture Imaging (Nikolov, Kortbek and Jensen), section IV"]
  }
}
