include = ["signoff/fba_top.limits.toml", "signoff/fba_top.power.toml"]
design = "designs/fba_top.json"

[files]
synth = "build/fba_top/1_synth.v"
def = "build/fba_top/12_finish.def"
gds = "build/fba_top/fba_top.gds"

# the kit's density rules, on the GDS after scripts/fill.py
[decks]
density = true

[[mode]]
name = "buf"
sdc = ["constraints/fba_top/buf.sdc"]

[[mode]]
name = "dir"
sdc = ["constraints/fba_top/dir.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fba_top/shift.sdc"]

# scan pins, timed against the core clock in the functional modes
[[timing.port]]
name = ["SCAN_IN*", "SCAN_EN"]
modes = ["buf"]
input_ns = [0.2, 2.58]

[[timing.port]]
name = ["SCAN_IN*", "SCAN_EN"]
modes = ["dir"]
input_ns = [0.2, 4.0]

[[timing.port]]
name = ["SCAN_OUT*"]
modes = ["buf"]
output_ns = [0.0, 3.225]

[[timing.port]]
name = ["SCAN_OUT*"]
modes = ["dir"]
output_ns = [0.0, 5.0]

# every pin in shift, against the mean SCAN_CLK arrival; the tester ignores the functional outputs then
[[timing.port]]
name = ["SCAN_OUT*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [5.0, 16.0]
output_ns = [2.0, 10.0]

# the FAIL pad registers are clocked near the FCLK root, ahead of the FIFO entries behind their gates, because the FAIL inputs have 1.0 ns of hold against FCLK at its pin
[[timing.offset]]
name = ["u_fail_intake.data_q*", "u_fail_intake.valid_q*"]
reason = "FAIL pad registers kept near the FCLK root for the 1.0 ns input hold at the pins; the FIFO entries behind their clock gates are later"

# drivers and loads of the board pins
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the site's own run at the same grade, whose power each copy counts
[[macro]]
name = "fba_site"
report = "build/signoff/fba_site/report.json"
lef = "build/fba_site/fba_site.lef"
gds = "build/fba_site/fba_site.gds"
lib = { slow = "build/fba_site/fba_site_slow.lib", typical = "build/fba_site/fba_site_typ.lib", fast = "build/fba_site/fba_site_fast.lib" }

# scan lockup latches where a chain changes clock domain
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) that scan stitching puts where a chain changes clock domain"

[[inserted]]
hold = { SCAN_EN = 0 }
ports = ["SCAN_IN*", "SCAN_OUT*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# each site releases its own reset through its reset_sync, which the site's own run checks
[[crossing]]
scheme = "other"
from = ["RST_N", "u_apb_bridge.soft_active_q"]
to = ["u_site*.core_rst_n"]
modes = ["buf", "dir"]
reason = "the sites' core_rst_n pins lead to the reset_sync inside each site, which fba_site's own crossing check covers"

[[crossing]]
scheme = "reset"
from = ["RST_N", "PRESETn", "u_apb_bridge.soft_active_q"]
modes = ["buf", "dir"]
reason = "RST_N, PRESETn and the soft reset assert asynchronously and are released through a reset_sync in each domain; RST_N reaches mode_ctrl, the FCLK gate enable and the soft reset timer through sync_cell synchronizers that apply it at their clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_q", "u_apb_bridge.acknowledge_q", "u_apb_bridge.core_ready_q", "u_apb_bridge.mode_write_request_q", "u_mode_ctrl.acknowledge_q",
        "u_beat_fifo.write_gray_q", "u_beat_fifo.read_gray_q", "u_beat_fifo.overflow_toggle_q",
        "u_mode_ctrl.request_q", "u_mode_ctrl.applied_q", "u_mode_ctrl.busy_q", "u_mode_ctrl.fast_enable_q",
        "u_mode_ctrl.fifo_clear_q", "u_flow_ctrl.drained_q", "u_beat_fifo.u_write_clear_sync.stage2_q"]
reason = "register request and acknowledge, core reset state, mode write request and acknowledge, FIFO Gray pointers and overflow toggle, switch request, applied mode, switch busy, FCLK gate enable, FIFO clear, the FIFO write side's clear level and drained level, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_addr_q", "u_apb_bridge.held_wdata_q", "u_apb_bridge.held_write_q", "u_apb_bridge.read_data_q",
        "u_apb_bridge.mode_write_value_q", "u_beat_fifo.g_entry[*].word_q"]
reason = "register address, write data and direction are held behind the request and acknowledge handshake with no reset and no load during PRESETn, so a request that PRESETn cuts short still finds them, read data is held behind the acknowledge, the written mode behind the mode write request, and FIFO entries behind the Gray write pointer"

[[crossing]]
scheme = "static"
from = ["u_fail_intake.retimed_data_q", "u_fail_intake.retimed_first_q", "u_fail_intake.retimed_valid_q"]
modes = ["buf"]
reason = "in BUF the applied mode holds beat_issue on the FIFO, so the falling-edge retiming registers, which serve DIR, reach no core register"

[[crossing]]
scheme = "other"
from = ["RST_N", "PRESETn"]
modes = ["shift"]
reason = "TEST_MODE passes the resets around the synchronizers, and the tester holds them high while shifting"

# a full offer of same-bank vectors on other words, throttled by HOLD, keeps every site at its own rate
[[goal]]
figure = "bench_same_bank_full_offer_vectors_per_kcycle"
min = 500
