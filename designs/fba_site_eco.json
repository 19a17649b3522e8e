{
  "top": "fba_site",
  "files": [
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/bank_ram.sv",
    "build/eco/source/rtl/count_ram.sv",
    "build/eco/source/rtl/site_queue.sv",
    "build/eco/source/rtl/site_map.sv",
    "build/eco/source/rtl/site_bank.sv",
    "build/eco/source/rtl/site_count.sv",
    "build/eco/source/rtl/site_stream.sv",
    "build/eco/source/rtl/site_regs.sv",
    "build/eco/source/rtl/fba_site.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 6.451, "target_ns": 6.451}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fba_tb",
    "files": ["build/eco/source/rtl/clock_mux_cell.sv", "build/eco/source/rtl/sync_cell.sv", "build/eco/source/rtl/fail_intake.sv", "build/eco/source/rtl/beat_fifo.sv", "build/eco/source/rtl/beat_issue.sv", "build/eco/source/rtl/flow_ctrl.sv", "build/eco/source/rtl/abort_ctrl.sv", "build/eco/source/rtl/readout_merge.sv", "build/eco/source/rtl/rclk_gen.sv", "build/eco/source/rtl/apb_bridge.sv", "build/eco/source/rtl/mode_ctrl.sv", "build/eco/source/rtl/clock_mux.sv", "build/eco/source/rtl/fba_top.sv", "build/eco/source/tb/fba_model_pkg.sv", "build/eco/source/tb/fba_tb.sv"],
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
