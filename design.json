{
  "top": "oru",
  "files": [
    "rtl/oru_pkg.sv",
    "rtl/oru_sync.sv",
    "rtl/oru_reset_sync.sv",
    "rtl/oru_clock_gate.sv",
    "rtl/oru_add.sv",
    "rtl/oru_sram_2p.sv",
    "rtl/oru_sram_1p.sv",
    "rtl/oru_ingress.sv",
    "rtl/oru_slice.sv",
    "rtl/oru_matcher.sv",
    "rtl/oru_release.sv",
    "rtl/oru_calendar.sv",
    "rtl/oru_regs.sv",
    "rtl/oru_ahb.sv",
    "rtl/oru_bist.sv",
    "rtl/oru.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "oru_tb",
    "files": ["tb/oru_tb_pkg.sv", "tb/oru_model.sv", "tb/oru_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=ordering", "+test=loss", "+test=gates", "+test=change",
                 "+test=credits", "+test=resets", "+test=ahb", "+test=flush", "+test=bist",
                 "+test=steps", "+test=base"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oru_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/oru.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
