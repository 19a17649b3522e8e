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
  "clocks": [{"port": "core_clk", "period_ns": 5.882, "target_ns": 5.882}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fba_tb",
    "files": ["rtl/clock_mux_cell.sv", "rtl/sync_cell.sv", "rtl/fail_intake.sv", "rtl/beat_fifo.sv", "rtl/beat_issue.sv", "rtl/flow_ctrl.sv", "rtl/abort_ctrl.sv", "rtl/readout_merge.sv", "rtl/rclk_gen.sv", "rtl/apb_bridge.sv", "rtl/mode_ctrl.sv", "rtl/clock_mux.sv", "rtl/fba_top.sv", "tb/fba_model_pkg.sv", "tb/fba_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "instance": "dut.u_site0",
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
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fba_site/setup.tcl", "sdc": ["constraints/fba_site/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
