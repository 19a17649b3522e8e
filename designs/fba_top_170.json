{
  "top": "fba_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux_cell.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_ram.sv",
    "rtl/count_ram.sv",
    "rtl/site_queue.sv",
    "rtl/site_map.sv",
    "rtl/site_bank.sv",
    "rtl/site_count.sv",
    "rtl/site_stream.sv",
    "rtl/site_regs.sv",
    "rtl/fba_site.sv",
    "rtl/fail_intake.sv",
    "rtl/beat_fifo.sv",
    "rtl/beat_issue.sv",
    "rtl/flow_ctrl.sv",
    "rtl/abort_ctrl.sv",
    "rtl/readout_merge.sv",
    "rtl/rclk_gen.sv",
    "rtl/apb_bridge.sv",
    "rtl/mode_ctrl.sv",
    "rtl/clock_mux.sv",
    "rtl/fba_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "CLK_REF", "period_ns": 5.882, "target_ns": 5.882},
    {"port": "FCLK", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "PCLK", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "SCAN_CLK", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "RST_N", "active": "low", "sync": false},
  "more_resets": [{"port": "PRESETn", "active": "low", "sync": false}],
  "bench": {
    "top": "fba_tb",
    "files": ["tb/fba_model_pkg.sv", "tb/fba_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=abort",
      "+test=pipeline",
      "+test=registers",
      "+test=resets +seed=5 +verilator+rand+reset+2",
      "+test=switch",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=scan",
      "+test=meeting"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "fba_site"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fba_top/setup.tcl", "sdc": ["constraints/fba_top/buf.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
