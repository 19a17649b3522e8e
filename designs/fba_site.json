{
  "top": "fba_site",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_ram.sv",
    "rtl/count_ram.sv",
    "rtl/site_queue.sv",
    "rtl/site_map.sv",
    "rtl/site_bank.sv",
    "rtl/site_count.sv",
    "rtl/site_stream.sv",
    "rtl/site_regs.sv",
    "rtl/fba_site.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 6.451, "target_ns": 6.451}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fba_site/setup.tcl", "sdc": ["constraints/fba_site/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
