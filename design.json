{
  "top": "gmm_top",
  "files": [
    "rtl/gmm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_2048x39.sv",
    "rtl/reg_bank.sv",
    "rtl/fifo.sv",
    "rtl/rr_arbiter.sv",
    "rtl/logadd_table.sv",
    "rtl/feat_in.sv",
    "rtl/sen_in.sv",
    "rtl/sched.sv",
    "rtl/score_cache.sv",
    "rtl/score_out.sv",
    "rtl/regs.sv",
    "rtl/feat_rf.sv",
    "rtl/axi_rd.sv",
    "rtl/buffer_member.sv",
    "rtl/landing_fifo.sv",
    "rtl/param_buf.sv",
    "rtl/lane.sv",
    "rtl/coarse.sv",
    "rtl/logadd.sv",
    "rtl/score_engine.sv",
    "rtl/gmm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "lite_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gmm_tb",
    "files": ["rtl/gmm_pkg.sv", "model/gmm_model.sv", "tb/gmm_tables.sv", "tb/gmm_dram.sv", "tb/gmm_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=timing +seed=2", "+test=stress +seed=1", "+test=stress +seed=2",
                 "+test=mix +seed=3", "+test=resets +seed=4", "+test=corners +seed=5",
                 "+test=held_read +seed=6"]
  },
  "spec": "doc/plan.rst",
  "model": "model/gmm_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lane_cycles_per_gaussian_x1000", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Acoustic Coprocessor for HMM based Embedded Speech Recognition Systems"]}
}
