{
  "top": "rrf_quad",
  "files": [
    "rtl/rrf_pkg.sv",
    "rtl/rrf_sram_2p512x32.sv",
    "rtl/rrf_clock_gate.sv",
    "rtl/rrf_reset_sync.sv",
    "rtl/rrf_hit_store.sv",
    "rtl/rrf_triplet_gen.sv",
    "rtl/rrf_circle_solver.sv",
    "rtl/rrf_vote_accum.sv",
    "rtl/rrf_cluster.sv",
    "rtl/rrf_recount.sv",
    "rtl/rrf_quad_bist.sv",
    "rtl/rrf_quad.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.62, "target_ns": 8.62}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rrf_tb",
    "files": [
      "rtl/rrf_distributor.sv",
      "rtl/rrf_sorter.sv",
      "rtl/rrf_regs.sv",
      "rtl/rrf_bist_ctrl.sv",
      "rtl/rrf_top.sv",
      "tb/rrf_tb.sv"
    ],
    "instance": "dut.u_quad_ne",
    "inc": ["tb"],
    "data": ["tests/cases/model_events.hex", "tests/cases/more_events.hex", "tests/cases/bursts_events.hex",
             "tests/cases/window_events.hex"],
    "seconds": 40,
    "plusargs": ["+test=smoke", "+test=workload", "+test=center_lines", "+test=identical",
                 "+test=bist", "+test=resets", "+test=backpressure", "+test=promise",
                 "+test=model", "+test=bursts", "+test=more", "+test=directed"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrf_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/quad/config.mk", "sdc": ["constraints/rrf_quad.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
