{
  "top": "rrf_top",
  "files": [
    "rtl/release_1_1/rrf_pkg.sv",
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
    "rtl/rrf_quad.sv",
    "rtl/rrf_distributor.sv",
    "rtl/release_1_1/rrf_sorter.sv",
    "rtl/rrf_regs.sv",
    "rtl/rrf_bist_ctrl.sv",
    "rtl/rrf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.62,
      "target_ns": 8.62
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rrf_quad"
  ],
  "platform": "ihp-sg13g2"
}
