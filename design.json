{
  "top": "mersing_exc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/gain_ram.sv",
    "rtl/capture_ram.sv",
    "rtl/clk_rst.sv",
    "rtl/slot_seq.sv",
    "rtl/sym_in.sv",
    "rtl/vsb_filter.sv",
    "rtl/pre_eq.sv",
    "rtl/dpd.sv",
    "rtl/dac_out.sv",
    "rtl/lms.sv",
    "rtl/capture.sv",
    "rtl/host_axi.sv",
    "rtl/host_regs.sv",
    "rtl/host_if.sv",
    "rtl/bist_if.sv",
    "rtl/mersing_exc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_axi", "period_ns": 17.39, "target_ns": 17.39}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mersing_exc_tb",
    "files": ["tb/mersing_exc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=linerate +seed=1",
      "+test=randready +seed=2",
      "+test=lms",
      "+test=cases +seed=3",
      "+test=fbrate +seed=4",
      "+test=standby +next=events",
      "+test=resets +seed=5",
      "+test=collisions +seed=6",
      "+test=bist",
      "+test=gates +seed=7 +next=slowdac",
      "+test=lms0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mersing_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/mersing_exc_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
