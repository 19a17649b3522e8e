include = "signoff/fba_site_170.limits.toml"
design = "designs/fba_site_170.json"

[files]
synth = "build/fba_site/1_synth.v"
def = "build/fba_site/12_finish.def"
gds = "build/fba_site/fba_site.gds"

# the kit's density rules, on the GDS after scripts/fill.py
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/fba_site/func.sdc"]
vars = { CLK_REF_PERIOD = "5.882" }

[[mode]]
name = "shift"
sdc = ["constraints/fba_site/shift.sdc"]
vars = { CLK_REF_PERIOD = "5.882" }

# port budgets of the site at 170 MHz, 40% and 50% of the period, against the mean core_clk arrival at its registers
[[timing.port]]
name = ["*"]
input_ns = [0.2, 2.352]
output_ns = [0.0, 2.941]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the site's reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset around reset_sync, and the tester holds it high while shifting"

# the site alone, with rd_ready high through a readout, which the top never gives it
[[extra_bench]]
top = "site_tb"
files = ["tb/fba_model_pkg.sv", "tb/site_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +verilator+rand+reset+2"]

# a full offer of same-bank vectors on other words, throttled by HOLD, keeps the site at its own rate
[[goal]]
figure = "bench_same_bank_full_offer_vectors_per_kcycle"
min = 500
