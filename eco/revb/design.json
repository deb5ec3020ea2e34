{
  "top": "oru",
  "files": [
    "build/revb/src/rtl/oru_pkg.sv",
    "build/revb/src/rtl/oru_sync.sv",
    "build/revb/src/rtl/oru_reset_sync.sv",
    "build/revb/src/rtl/oru_clock_gate.sv",
    "build/revb/src/rtl/oru_add.sv",
    "build/revb/src/rtl/oru_sram_2p.sv",
    "build/revb/src/rtl/oru_sram_1p.sv",
    "build/revb/src/rtl/oru_ingress.sv",
    "build/revb/src/rtl/oru_slice.sv",
    "build/revb/src/rtl/oru_matcher.sv",
    "build/revb/src/rtl/oru_release.sv",
    "build/revb/src/rtl/oru_calendar.sv",
    "build/revb/src/rtl/oru_regs.sv",
    "build/revb/src/rtl/oru_ahb.sv",
    "build/revb/src/rtl/oru_bist.sv",
    "build/revb/src/rtl/oru.sv"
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
    "files": ["build/revb/src/tb/oru_tb_pkg.sv", "build/revb/src/tb/oru_model.sv", "build/revb/src/tb/oru_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=ordering", "+test=loss", "+test=gates", "+test=change",
                 "+test=credits", "+test=resets", "+test=ahb", "+test=flush", "+test=bist",
                 "+test=steps", "+test=base"]
  },
  "spec": "doc/specification.rst",
  "model": "build/revb/src/tb/oru_model.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/oru.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
