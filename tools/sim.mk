SIMULATOR ?= poppy
BUILD ?= build
# each speed grade's runs in a folder of their own
SIM_BUILD ?= $(BUILD)/sims$(GRADE_SUFFIX)
# one thread a run when make runs jobs side by side
SIM_THREADS ?= $(if $(filter -j%,$(MAKEFLAGS)),1,4)
SIM_SEED ?= 1
SIM_WALL_SECONDS ?= 1800

# kit models, read where they lie
SIM_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_OPTIONS := -DFUNCTIONAL -nospecify --threads $(SIM_THREADS)
SIM_DESIGN ?= designs/fba_top$(GRADE_SUFFIX).json
SIM_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN) 2>/dev/null)
# the CLK_REF period of the runs, the first clock's as the sign-off applies it; a run given none fails
first_period = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(1) 2>/dev/null)
SIM_PERIOD_NS ?= $(call first_period,$(SIM_DESIGN))
# the testbench of the delay runs
SIM_TB ?= tb

# netlists under test, to be replaced by the final ones once the flow has written them
MODE_SWITCH_TOP ?= $(BUILD)/fba_top/12_finish.v
MODE_SWITCH_SITE ?= $(BUILD)/fba_site/12_finish.v
MODE_SWITCH_SEEDS ?= 1 2 3
# the pulse bound is half the grade's nominal period, which the make file's GRADE sets
MODE_SWITCH_PERIOD_NS ?= 6.4516
RESET_X_TOP ?= $(BUILD)/fba_top/1_synth.v
RESET_X_SITE ?= $(BUILD)/fba_site/1_synth.v
RESET_X_ORDERS ?= rst_n_last presetn_last
# scan runs on the final netlists, or on netlists written from the placed DEFs before the flow has finished
scan_netlist = $(if $(wildcard $(BUILD)/$(1)/12_finish.v),$(BUILD)/$(1)/12_finish.v,$(SIM_BUILD)/$(1)/7_detail_place.v)
SCAN_SITE_NETLIST ?= $(call scan_netlist,fba_site)
SCAN_TOP_NETLIST ?= $(call scan_netlist,fba_top)
SCAN_SITE_CHAINS ?=
SCAN_TOP_CHAINS ?=

# $(call simulate,LOG,CHECK,FILE_LIST,SOURCES,TOP,MORE_OPTIONS)
# a run passes only with exit status 0 and the check's own PASS line, and a missing input fails it
define simulate
	@mkdir -p $(SIM_BUILD)/logs
	@for file in $(3) $(4); do test -f $$file || { echo "$(2) FAIL: cannot find $$file"; exit 1; }; done
	@status=0; timeout $(SIM_WALL_SECONDS) $(SIMULATOR) sim -f $(3) $(4) $(SIM_OPTIONS) --top $(5) $(6) \
		> $(SIM_BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	grep -E '^(chain |readout:|traffic:|pulses:|RST_N released|HOLD fell|  [A-Z_]+ (known|unknown)|ERROR)' \
		$(SIM_BUILD)/logs/$(1).log | head -40; \
	if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(SIM_BUILD)/logs/$(1).log; then \
		grep '^$(2) PASS' $(SIM_BUILD)/logs/$(1).log; \
	else \
		grep '^$(2) FAIL' $(SIM_BUILD)/logs/$(1).log || echo "$(2) FAIL: exit status $$status, no PASS line"; \
		echo "log: $(SIM_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# $(call expect_failure,LOG,CHECK,FILE_LIST,SOURCES,TOP,MORE_OPTIONS)
# the check runs on a bad input and must say FAIL and exit non-zero
define expect_failure
	@mkdir -p $(SIM_BUILD)/logs
	@status=0; timeout $(SIM_WALL_SECONDS) $(SIMULATOR) sim -f $(3) $(4) $(SIM_OPTIONS) --top $(5) $(6) \
		> $(SIM_BUILD)/logs/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] && grep '^$(2) FAIL' $(SIM_BUILD)/logs/$(1).log; then \
		grep -m 3 '^ERROR' $(SIM_BUILD)/logs/$(1).log; \
		echo "$(1): the bad input is caught"; \
	else \
		echo "$(1): the bad input is not caught (exit status $$status), log: $(SIM_BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# the per-seed and per-order targets are pattern rules, so they stay out of .PHONY
.PHONY: sim sim-mode-switch sim-mode-switch-rtl sim-scan sim-scan-site sim-scan-top sim-reset-x sim-reset-x-rtl \
	sim-reset-x-netlist sim-faults sim-mode-switch-fault sim-scan-fault sim-reset-x-fault sim-reset-cases sim-fclk-start \
	sim-preset-write sim-soft-reset sim-reset-pulse sim-reset-pulse-netlist sim-mode-reset
sim: sim-mode-switch sim-reset-pulse-netlist sim-scan sim-reset-x sim-delays sim-delays-top sim-delays-top-seeds
# directed reset cases on the RTL, which need no layout
sim-reset-cases: sim-fclk-start sim-preset-write sim-soft-reset sim-reset-pulse sim-mode-reset

# mode switches on the netlist
sim-mode-switch: $(addprefix sim-mode-switch-seed-,$(MODE_SWITCH_SEEDS))

sim-mode-switch-seed-%:
	$(call simulate,mode_switch_$*,MODE SWITCH,tests/mode_switch/mode_switch.f,\
		$(MODE_SWITCH_TOP) $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $* +seed=$* +period_ns=$(MODE_SWITCH_PERIOD_NS))

sim-mode-switch-rtl:
	$(call simulate,mode_switch_rtl,MODE SWITCH,tests/mode_switch/mode_switch.f,$(SIM_RTL) $(SIM_MODELS),mode_switch_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(MODE_SWITCH_PERIOD_NS))

# scan shift through every chain
sim-scan: sim-scan-site sim-scan-top

# the chain description comes from the flow when SCAN_SITE_CHAINS or SCAN_TOP_CHAINS names it, else from the netlist
SCAN_SITE_DESCRIPTION = $(or $(SCAN_SITE_CHAINS),$(SIM_BUILD)/fba_site/chains.txt)
SCAN_TOP_DESCRIPTION = $(or $(SCAN_TOP_CHAINS),$(SIM_BUILD)/fba_top/chains.txt)

sim-scan-site: $(SCAN_SITE_NETLIST)
	$(if $(SCAN_SITE_CHAINS),,mkdir -p $(SIM_BUILD)/fba_site && python3 tests/scan_shift/scan_chains.py \
		--top fba_site --scan-out scan_out --output $(SCAN_SITE_DESCRIPTION) $(SCAN_SITE_NETLIST))
	$(call simulate,scan_site,SCAN SHIFT,tests/scan_shift/scan_shift.f,$(SCAN_SITE_NETLIST) $(SIM_MODELS),scan_shift_tb,\
		-DSCAN_SITE --seed $(SIM_SEED) +chains=$(SCAN_SITE_DESCRIPTION))

sim-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_SITE_NETLIST)
	$(if $(SCAN_TOP_CHAINS),,mkdir -p $(SIM_BUILD)/fba_top && python3 tests/scan_shift/scan_chains.py \
		--top fba_top --scan-out SCAN_OUT --output $(SCAN_TOP_DESCRIPTION) $(SCAN_TOP_NETLIST) $(SCAN_SITE_NETLIST))
	$(call simulate,scan_top,SCAN SHIFT,tests/scan_shift/scan_shift.f,$(SCAN_TOP_NETLIST) $(SCAN_SITE_NETLIST) $(SIM_MODELS),\
		scan_shift_tb,--seed $(SIM_SEED) +chains=$(SCAN_TOP_DESCRIPTION))

# a stitched netlist written from a placed DEF
SCAN_SITE_LEFS := $(SIM_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(SIM_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
SCAN_TOP_LEFS := $(BUILD)/fba_site/fba_site.lef

$(SIM_BUILD)/fba_site/%.v: $(BUILD)/fba_site/%.def tests/scan_shift/netlist_from_def.tcl
	@mkdir -p $(@D) $(SIM_BUILD)/logs
	NETLIST_LEFS="$(SCAN_SITE_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -no_init -no_splash -exit tests/scan_shift/netlist_from_def.tcl > $(SIM_BUILD)/logs/netlist_site_$*.log 2>&1 \
		|| { tail -5 $(SIM_BUILD)/logs/netlist_site_$*.log; exit 1; }

$(SIM_BUILD)/fba_top/%.v: $(BUILD)/fba_top/%.def tests/scan_shift/netlist_from_def.tcl
	@mkdir -p $(@D) $(SIM_BUILD)/logs
	NETLIST_LEFS="$(SCAN_TOP_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
		openroad -no_init -no_splash -exit tests/scan_shift/netlist_from_def.tcl > $(SIM_BUILD)/logs/netlist_top_$*.log 2>&1 \
		|| { tail -5 $(SIM_BUILD)/logs/netlist_top_$*.log; exit 1; }

# four-state resets on the RTL and on the netlist
sim-reset-x: sim-reset-x-rtl sim-reset-x-netlist

sim-reset-x-rtl: $(addprefix sim-reset-x-rtl-,$(RESET_X_ORDERS))
sim-reset-x-netlist: $(addprefix sim-reset-x-netlist-,$(RESET_X_ORDERS))

sim-reset-x-rtl-%:
	$(call simulate,reset_x_rtl_$*,RESET X,tests/reset_x/reset_x.f,$(SIM_RTL) $(SIM_MODELS),reset_x_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +order=$* +period_ns=$(SIM_PERIOD_NS))

sim-reset-x-netlist-%:
	$(call simulate,reset_x_netlist_$*,RESET X,tests/reset_x/reset_x.f,$(RESET_X_TOP) $(RESET_X_SITE) $(SIM_MODELS),\
		reset_x_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) +order=$* +period_ns=$(SIM_PERIOD_NS))

# a burst at the first HOLD low after RST_N and after the soft reset, with FCLK still through the release
sim-fclk-start:
	$(call simulate,fclk_start,FCLK START,tests/fclk_start/fclk_start.f,$(SIM_RTL) $(SIM_MODELS),fclk_start_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))

# PRESETn swept over the handshake of core register writes, against the accesses of the core's register bus, and over
# the soft reset, against the length of every core reset pulse
sim-preset-write:
	$(call simulate,preset_write,PRESET WRITE,tests/preset_write/preset_write.f,$(SIM_RTL) $(SIM_MODELS),preset_write_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))

# SOFT_RESET written at rest, around the fall and the release of RST_N and through RST_N, against the core reset
# pulse, SOFT_RESET, HOLD and the core accesses after it
sim-soft-reset:
	$(call simulate,soft_reset,SOFT RESET,tests/soft_reset/soft_reset.f,$(SIM_RTL) $(SIM_MODELS),soft_reset_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))

# RST_N swept over the FCLK and CLK_REF phases in DIR, through switches and in BUF, with the pulses at the site
# clock pins, on the RTL and on the netlists; the pulse bound is half the grade's nominal period, as in the mode switches
sim-reset-pulse:
	$(call simulate,reset_pulse,RESET PULSE,tests/reset_pulse/reset_pulse.f,$(SIM_RTL) $(SIM_MODELS),reset_pulse_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(MODE_SWITCH_PERIOD_NS))

sim-reset-pulse-netlist:
	$(call simulate,reset_pulse_netlist,RESET PULSE,tests/reset_pulse/reset_pulse.f,\
		$(MODE_SWITCH_TOP) $(MODE_SWITCH_SITE) $(SIM_MODELS),reset_pulse_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(MODE_SWITCH_PERIOD_NS))

# a MODE write of DIR in BUF with RST_N swept over its handshake, against mode_ctrl taking each request once and the
# mode after the release
sim-mode-reset:
	$(call simulate,mode_reset,MODE RESET,tests/mode_reset/mode_reset.f,$(SIM_RTL) $(SIM_MODELS),mode_reset_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))

# the reset cases on the RTL with a mend taken out again by a patch from tests/cases/reset_cases
# $(call patched_rtl,PATCH) makes the copy and gives its file list
patched_rtl = $(shell rm -rf $(SIM_BUILD)/faults/$(1) && mkdir -p $(SIM_BUILD)/faults/$(1) && cp -r rtl $(SIM_BUILD)/faults/$(1)/ \
	&& patch -s -d $(SIM_BUILD)/faults/$(1) -p1 < tests/cases/reset_cases/$(1).patch && echo ok)
patched_sources = $(if $(filter ok,$(call patched_rtl,$(1))),$(patsubst rtl/%,$(SIM_BUILD)/faults/$(1)/rtl/%,$(SIM_RTL)),\
	$(SIM_BUILD)/faults/$(1)/patch-failed)

.PHONY: sim-reset-cases-fault
sim-reset-cases-fault:
	$(call expect_failure,fclk_start_hold_ignores_write_side,FCLK START,tests/fclk_start/fclk_start.f,\
		$(call patched_sources,hold_ignores_write_side) $(SIM_MODELS),fclk_start_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))
	$(call expect_failure,preset_write_held_request_cleared,PRESET WRITE,tests/preset_write/preset_write.f,\
		$(call patched_sources,held_request_cleared) $(SIM_MODELS),preset_write_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))
	$(call expect_failure,preset_write_timer_on_presetn,PRESET WRITE,tests/preset_write/preset_write.f,\
		$(call patched_sources,timer_on_presetn) $(SIM_MODELS),preset_write_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))
	$(call expect_failure,soft_reset_write_lost,SOFT RESET,tests/soft_reset/soft_reset.f,\
		$(call patched_sources,soft_reset_write_lost) $(SIM_MODELS),soft_reset_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))
	$(call expect_failure,reset_pulse_select_reset_at_once,RESET PULSE,tests/reset_pulse/reset_pulse.f,\
		$(call patched_sources,select_reset_at_once) $(SIM_MODELS),reset_pulse_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(MODE_SWITCH_PERIOD_NS))
	$(call expect_failure,reset_pulse_fast_gate_cleared_at_once,RESET PULSE,tests/reset_pulse/reset_pulse.f,\
		$(call patched_sources,fast_gate_cleared_at_once) $(SIM_MODELS),reset_pulse_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(MODE_SWITCH_PERIOD_NS))
	$(call expect_failure,mode_reset_request_taken_twice,MODE RESET,tests/mode_reset/mode_reset.f,\
		$(call patched_sources,mode_request_taken_twice) $(SIM_MODELS),mode_reset_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD_NS))

# each check on a bad input
sim-faults: sim-mode-switch-fault sim-scan-fault sim-reset-x-fault sim-delays-case sim-delays-top-case sim-bench-fault \
	sim-bench-periods-case sim-reset-cases-fault

# every run of the benches that the design descriptions give, on the RTL at each CLK_REF period, with the run's
# plusargs and +period_ns last as the sign-off gives them; a run passes with exit status 0, BENCH PASS as its last
# line and no BENCH FAIL, and a description that cannot be read, a missing file or a time-out fails it
BENCH_PERIODS ?= 6.451 5.882
BENCH_DESIGNS ?= fba_top fba_site
BENCH_DESIGN_DIR ?= designs
BENCH_JOBS ?= 4
BENCH_WALL_SECONDS ?= 600

# the runs of a design, its bench's and its sign-off configuration's extra benches', counted from 1
BENCH_CONFIG_DIR ?= signoff
bench_run_numbers = $(shell python3 scripts/bench_runs.py count $(BENCH_DESIGN_DIR)/$(1).json $(BENCH_CONFIG_DIR)/$(1).toml 2>/dev/null)
BENCH_RUNS := $(foreach design,$(BENCH_DESIGNS),$(foreach run,$(call bench_run_numbers,$(design)),\
	$(foreach period,$(BENCH_PERIODS),sim-bench-$(design)-$(run)-$(period))))
bench_name = bench_$(subst -,_,$(1))
.PHONY: sim-bench-periods $(BENCH_RUNS)

# each run writes a result line, and the group reads them all after every run has ended
$(BENCH_RUNS): sim-bench-%:
	@mkdir -p $(SIM_BUILD)/bench $(SIM_BUILD)/logs
	@design=$(word 1,$(subst -, ,$*)); run=$(word 2,$(subst -, ,$*)); period=$(word 3,$(subst -, ,$*)); \
	name=$(call bench_name,$*); log=$(SIM_BUILD)/logs/$$name.log; result=$(SIM_BUILD)/bench/$$name.txt; \
	rm -f $$result $$log; begun=$$(date +%s); status=0; verdict=FAIL; \
	if python3 scripts/bench_runs.py arguments $(BENCH_DESIGN_DIR)/$$design.json $(BENCH_CONFIG_DIR)/$$design.toml $$run $$period > $(SIM_BUILD)/bench/$$name.args 2> $$log; then \
		label=$$(grep '^+' $(SIM_BUILD)/bench/$$name.args | grep -v '^+period_ns=' | tr '\n' ' '); \
		timeout $(BENCH_WALL_SECONDS) $(SIMULATOR) sim -f $(SIM_BUILD)/bench/$$name.args $(SIM_MODELS) $(SIM_OPTIONS) \
			--build-threads $(SIM_THREADS) \
			>> $$log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; then verdict=PASS; fi; \
	else \
		label="(no run) "; status=-1; \
	fi; \
	{ echo "$$design run $$run, $${label}at $$period ns: $$verdict in $$(( $$(date +%s) - begun )) s"; \
		if [ $$verdict = FAIL ]; then \
			grep -E '^(CHECK FAIL|ERROR|BENCH FAIL|cannot find|not a plusarg)' $$log | head -5 | cut -c1-200; \
			echo "  status $$status, log: $$log"; \
		fi; } > $$result; \
	cat $$result; test $$verdict = PASS

sim-bench-periods:
	@rm -f $(SIM_BUILD)/bench/bench_*.txt
	@status=0; \
	for design in $(BENCH_DESIGNS); do \
		case " $(BENCH_RUNS) " in *" sim-bench-$$design-1-"*) ;; \
			*) echo "sim-bench-periods: no runs read from $(BENCH_DESIGN_DIR)/$$design.json"; status=1;; esac; \
	done; \
	$(if $(BENCH_RUNS),$(MAKE) --no-print-directory -k $(if $(filter -j%,$(MAKEFLAGS)),,-j $(BENCH_JOBS)) $(BENCH_RUNS) \
		> /dev/null || status=1;) \
	echo "bench runs at $(BENCH_PERIODS) ns:"; \
	$(foreach run,$(BENCH_RUNS),cat $(SIM_BUILD)/bench/$(call bench_name,$(run:sim-bench-%=%)).txt 2>/dev/null \
		|| { echo "$(run): FAIL, no result"; status=1; };) \
	passed=$$(grep -h ': PASS in ' $(SIM_BUILD)/bench/bench_*.txt 2>/dev/null | wc -l); \
	echo "sim-bench-periods: $$passed of $(words $(BENCH_RUNS)) runs passed"; \
	test $$status -eq 0 && test $$passed -eq $(words $(BENCH_RUNS))

# the group on descriptions whose runs cannot pass, one naming a missing file and one an unknown test
.PHONY: sim-bench-periods-case
sim-bench-periods-case:
	@mkdir -p $(SIM_BUILD)/logs
	@status=0; log=$(SIM_BUILD)/logs/bench_periods_case.log; \
	$(MAKE) --no-print-directory sim-bench-periods BENCH_DESIGN_DIR=tests/cases/bench_periods \
		BENCH_DESIGNS='missing_file unknown_test' BENCH_PERIODS=$(SIM_PERIOD_NS) SIM_BUILD=$(SIM_BUILD)/bench_case \
		> $$log 2>&1 || status=$$?; \
	grep -E '^(missing_file|unknown_test) |cannot find|unknown test|runs passed' $$log | cut -c1-200; \
	if [ $$status -ne 0 ] && grep -q '^missing_file run 1, (no run) at .*: FAIL' $$log \
		&& grep -q '^cannot find tb/fba_tb_missing.sv' $$log && grep -q '^unknown_test run 1, +test=unknown at .*: FAIL' $$log \
		&& grep -q 'unknown test unknown' $$log && grep -q ': 0 of 2 runs passed' $$log; then \
		echo "sim-bench-periods-case: both bad runs fail the group"; \
	else \
		echo "sim-bench-periods-case: a bad run is not failed (exit status $$status), log: $$log"; exit 1; \
	fi

# the testbench on RTL with one change that its checks must catch, at the CLK_REF period of the runs
# $(call fault_rtl,NAME,CHANGED FILES): the RTL with the changed files taken from the fault's own folder
fault_rtl = $(foreach file,$(SIM_RTL),$(if $(filter $(notdir $(file)),$(2)),$(SIM_BUILD)/faults/rtl_$(1)/$(notdir $(file)),$(file)))
# $(call fault_edit,NAME,FILE,SED SCRIPT): a changed copy of one RTL file, which must differ from it
define fault_edit
	@mkdir -p $(SIM_BUILD)/faults/rtl_$(1)
	sed $(3) rtl/$(2) > $(SIM_BUILD)/faults/rtl_$(1)/$(2)
	@! cmp -s rtl/$(2) $(SIM_BUILD)/faults/rtl_$(1)/$(2) || { echo "the change to rtl/$(2) found nothing"; exit 1; }
endef
# $(call bench_fault,NAME,CHANGED FILES,TEST,PATTERN): the run must fail, with a line that matches the pattern
define bench_fault
	@mkdir -p $(SIM_BUILD)/logs
	@status=0; timeout $(SIM_WALL_SECONDS) $(SIMULATOR) sim $(call fault_rtl,$(1),$(2)) tb/fba_model_pkg.sv tb/fba_tb.sv \
		$(SIM_MODELS) $(SIM_OPTIONS) --top fba_tb +test=$(3) +period_ns=$(SIM_PERIOD_NS) \
		> $(SIM_BUILD)/logs/fault_$(1).log 2>&1 || status=$$?; \
	log=$(SIM_BUILD)/logs/fault_$(1).log; \
	grep -E '$(4)' $$log | head -4 | cut -c1-200; \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && grep -qE '$(4)' $$log; then \
		echo "fault_$(1): the bad input is caught at $(SIM_PERIOD_NS) ns"; \
	else \
		echo "fault_$(1): the bad input is not caught at $(SIM_PERIOD_NS) ns (exit status $$status), log: $$log"; exit 1; \
	fi
endef

.PHONY: sim-bench-fault sim-offer-release-1-0 sim-fault-late-launch sim-fault-no-hold
sim-bench-fault: sim-offer-release-1-0 sim-fault-late-launch sim-fault-no-hold

# release 1.0's thresholds of 4 and HOLD from the sites' levels in both modes leave the sites idle in each HOLD pause:
# the full offer must fail in both modes, with a figure below 500
OFFER_FILES := site_queue.sv beat_fifo.sv flow_ctrl.sv
sim-offer-release-1-0:
	$(call fault_edit,release_1_0,site_queue.sv,'s/THRESHOLD = 7;/THRESHOLD = 4;/')
	$(call fault_edit,release_1_0,beat_fifo.sv,'s/HOLD_LEVEL = 6;/HOLD_LEVEL = 4;/')
	$(call fault_edit,release_1_0,flow_ctrl.sv,'s/site_hold = direct_mode && /site_hold = /')
	$(call bench_fault,release_1_0,$(OFFER_FILES),pipeline,^CHECK FAIL  (DIR|BUF) site .* full offer)
	@log=$(SIM_BUILD)/logs/fault_release_1_0.log; figure=$$(sed -n 's/^FIGURE same_bank_full_offer_vectors_per_kcycle //p' $$log); \
	if grep -q '^CHECK FAIL  DIR site .* full offer' $$log && grep -q '^CHECK FAIL  BUF site .* full offer' $$log \
		&& [ -n "$$figure" ] && [ "$$figure" -lt 500 ]; then \
		echo "OFFER PASS: release 1.0's RTL fails the full offer in DIR and BUF, $$figure a kilocycle in DIR"; \
	else \
		echo "OFFER FAIL: release 1.0's RTL is not caught in both modes (figure '$$figure'), log $$log"; exit 1; \
	fi

# RCLK takes the divider inverted, so the outputs change in its low phase, within the FPGA's setup before a rise
sim-fault-late-launch:
	$(call fault_edit,late_launch,rclk_gen.sv,'s/rclk_q <= phase_q;/rclk_q <= !phase_q;/')
	$(call bench_fault,late_launch,rclk_gen.sv,switch,changed [0-9.]+ ns before an RCLK rise)

# HOLD never rises in a full offer, so no window of it closes and its checks fail in both modes
sim-fault-no-hold:
	$(call fault_edit,no_hold,beat_fifo.sv,'s/HOLD_LEVEL = 6;/HOLD_LEVEL = 17;/')
	$(call fault_edit,no_hold,site_queue.sv,'s/THRESHOLD = 7;/THRESHOLD = 17;/')
	$(call bench_fault,no_hold,beat_fifo.sv site_queue.sv,pipeline,^CHECK FAIL  BUF site 0 full offer: 0 vectors .* 0 HOLD pauses)

# the CLK_REF gate of the clock mux never shuts, so the select changes under a running clock
$(SIM_BUILD)/faults/top_open_gate.v: $(MODE_SWITCH_TOP)
	@mkdir -p $(@D)
	sed '/^ *sg13g2_slgcp_1 *\\u_clock_mux\.u_gate_ref\.u_cell/,/;/ s/\.GATE([^)]*)/.GATE(1'"'"'b1)/' $< > $@
	@! cmp -s $< $@ || { echo "no u_clock_mux.u_gate_ref in $<"; exit 1; }

# the launch divider is never loaded, so RCLK keeps its start state
$(SIM_BUILD)/faults/top_no_phase_load.v: $(RESET_X_TOP)
	@mkdir -p $(@D)
	sed '/^ *sg13g2_[a-z0-9_]* *\\u_rclk_gen\.phase_released_q/,/;/ { s/\.D([^)]*)/.D(1'"'"'b1)/; s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/ }' $< > $@
	@! cmp -s $< $@ || { echo "no u_rclk_gen.phase_released_q in $<"; exit 1; }

# the first scan flop of the site takes a constant instead of its neighbour
$(SIM_BUILD)/faults/site_cut_chain.v: $(SCAN_SITE_NETLIST)
	@mkdir -p $(@D)
	sed '0,/\.SCD([^)]*)/ s//.SCD(1'"'"'b0)/' $< > $@
	@! cmp -s $< $@ || { echo "no scan flop in $<"; exit 1; }

sim-mode-switch-fault: $(SIM_BUILD)/faults/top_open_gate.v
	$(call expect_failure,mode_switch_open_gate,MODE SWITCH,tests/mode_switch/mode_switch.f,\
		$(SIM_BUILD)/faults/top_open_gate.v $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) \
		+period_ns=$(MODE_SWITCH_PERIOD_NS))
	$(call expect_failure,mode_switch_ignore_hold,MODE SWITCH,tests/mode_switch/mode_switch.f,\
		$(MODE_SWITCH_TOP) $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) +fault=ignore_hold \
		+period_ns=$(MODE_SWITCH_PERIOD_NS))
	$(call expect_failure,mode_switch_short_pulse,MODE SWITCH,tests/mode_switch/mode_switch.f,\
		$(MODE_SWITCH_TOP) $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) +fault=short_high \
		+period_ns=$(MODE_SWITCH_PERIOD_NS))

# the description of the good netlist, against the cut copy
sim-scan-fault: sim-scan-site $(SIM_BUILD)/faults/site_cut_chain.v
	$(call expect_failure,scan_site_cut_chain,SCAN SHIFT,tests/scan_shift/scan_shift.f,\
		$(SIM_BUILD)/faults/site_cut_chain.v $(SIM_MODELS),scan_shift_tb,-DSCAN_SITE --seed $(SIM_SEED) +chains=$(SCAN_SITE_DESCRIPTION))
	$(call expect_failure,scan_site_short_description,SCAN SHIFT,tests/scan_shift/scan_shift.f,\
		$(SCAN_SITE_NETLIST) $(SIM_MODELS),scan_shift_tb,-DSCAN_SITE --seed $(SIM_SEED) +chains=tests/cases/scan_shift/short_chain.txt)

sim-reset-x-fault: $(SIM_BUILD)/faults/top_no_phase_load.v
	$(call expect_failure,reset_x_rtl_no_rst_n,RESET X,tests/reset_x/reset_x.f,$(SIM_RTL) $(SIM_MODELS),reset_x_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +fault=no_rst_n +period_ns=$(SIM_PERIOD_NS))
	$(call expect_failure,reset_x_netlist_no_phase_load,RESET X,tests/reset_x/reset_x.f,\
		$(SIM_BUILD)/faults/top_no_phase_load.v $(RESET_X_SITE) $(SIM_MODELS),reset_x_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) \
		+period_ns=$(SIM_PERIOD_NS))

# the routed site with its extracted delays at the slow and fast corners, timing checks reported
# the layout tool's SDF leaves the asynchronous reset arcs empty unless asked to compute them
# the wires are the sign-off extraction where it is newer than the layout, else the timing checks' own
DELAY_CORNERS ?= slow fast typ
DELAY_SEED ?= 1
DELAY_PERIOD_NS ?= $(call first_period,designs/fba_site$(GRADE_SUFFIX).json)
DELAY_SETTLE_NS ?= 4.0
DELAY_SITE_NETLIST ?= $(BUILD)/fba_site/12_finish.v
.PHONY: sim-delays sim-delays-case
sim-delays: $(addprefix sim-delays-,$(DELAY_CORNERS))

# the delays are written afresh at every run, from the wires of the layout as it stands
sim-delays-%:
	@mkdir -p $(SIM_BUILD)/delays $(SIM_BUILD)/logs
	@$(MAKE) --no-print-directory $(TIMING_SPEF_fba_site_$*)
	@SDF_CORNER=$* SDF_NETLIST=$(DELAY_SITE_NETLIST) SDF_SPEF=$(TIMING_SPEF_fba_site_$*) SDF_OUT=$(SIM_BUILD)/delays/site_$*.sdf \
	SDF_OPTIONS=-compute_unused_arcs laypnr -exit scripts/timing/sdf.tcl > $(SIM_BUILD)/logs/sdf_$*.log 2>&1 \
		|| { tail -3 $(SIM_BUILD)/logs/sdf_$*.log; exit 1; }
	@grep '^SDF PASS' $(SIM_BUILD)/logs/sdf_$*.log
	@rm -f $(SIM_BUILD)/delays/tchk_$*.txt
	@status=0; timeout $(SIM_WALL_SECONDS) $(SIMULATOR) sim $(SIM_TB)/fba_model_pkg.sv $(SIM_TB)/site_tb.sv $(DELAY_SITE_NETLIST) $(SIM_MODELS) \
		--top site_tb --threads $(SIM_THREADS) -neg_tchk -tchk_report $(SIM_BUILD)/delays/tchk_$*.txt \
		-sdf max:site_tb.dut=$(SIM_BUILD)/delays/site_$*.sdf +seed=$(DELAY_SEED) +period_ns=$(DELAY_PERIOD_NS) \
		+reset_settle_ns=$(DELAY_SETTLE_NS) > $(SIM_BUILD)/logs/delays_$*.log 2>&1 || status=$$?; \
	grep -E '^(SUMMARY|CHECK FAIL|\[sdf\]|\[tchk\])' $(SIM_BUILD)/logs/delays_$*.log | cut -c1-240; \
	python3 scripts/timing_checks.py $(SIM_BUILD)/delays/tchk_$*.txt $(SIM_BUILD)/logs/delays_$*.log $(DELAY_PERIOD_NS) \
		|| { echo "log: $(SIM_BUILD)/logs/delays_$*.log"; exit 1; }; \
	test $$status -eq 0 || { echo "DELAYS FAIL: the simulator ended with status $$status"; exit 1; }

# the check on a report with a violation in mid-traffic
sim-delays-case:
	tests/cases/delays/run.sh

# the whole chip, the top netlist and its four sites, with the delays of both levels at each corner
# +pin_delays gives the testbench's pin checks their forms with delays, and -sdf_port_wires applies the wires to the
# top's output ports, which the simulator leaves out by default
DELAY_TOP_NETLIST ?= $(BUILD)/fba_top/12_finish.v
DELAY_TOP_CORNERS ?= slow fast typ
DELAY_TOP_TESTS ?= switch workload abort pipeline registers resets random scan
# scan shift through every chain, on an SDF of its own
DELAY_SHIFT_CORNERS ?= $(DELAY_TOP_CORNERS)
DELAY_SHIFT_CHAINS = $(SIM_BUILD)/delays/chains_top.txt
# the judge's window after a reset assertion is two periods of the slower core clock
DELAY_TOP_PERIOD_NS ?= 10.0
# an RST_N assertion reaches the output pins through the reset tree with no clock edge, in up to 4.4 ns at slow and
# 1.7 ns at fast, so the levels are looked at 5 ns after it
DELAY_TOP_SETTLE_NS ?= 5.0
# jobs of the runs when make is given none, each run then on one thread
DELAY_TOP_JOBS ?= 8
# windows from the layout's timing that the runs are given: the RST_N release that races CLK_REF at the RCLK phase
# synchronizer, and SCAN_CLK at the shift constraints' reference register
TIMING_BUILD ?= $(BUILD)/timing
TIMING_RESULTS ?= $(TIMING_BUILD)/grade_$(or $(GRADE),155)
release_window_file = $(TIMING_RESULTS)/windows/release_$(1).txt
scan_arrival_file = $(TIMING_RESULTS)/windows/scan_arrival_$(1).txt
# the shift drives its inputs at both ends of their window
DELAY_SHIFT_EARLY_NS ?= 5.0
DELAY_SHIFT_LATE_NS ?= 16.0
DELAY_TOP_RUNS = $(foreach corner,$(DELAY_TOP_CORNERS),$(addprefix sim-delays-top-$(corner)-,$(DELAY_TOP_TESTS))) \
	$(foreach corner,$(DELAY_SHIFT_CORNERS),sim-delays-top-$(corner)-shift)
.PHONY: sim-delays-top sim-delays-top-case sim-delays-top-chains $(addprefix sim-delays-top-,$(DELAY_TOP_CORNERS)) \
	$(DELAY_TOP_RUNS)

# $(call delay_top_sdf,CORNER,NAME,MODE): the SDF and its log are named NAME
define delay_top_sdf
	@mkdir -p $(SIM_BUILD)/delays $(SIM_BUILD)/logs
	@$(MAKE) --no-print-directory $(TIMING_SPEF_fba_site_$(1)) $(TIMING_SPEF_fba_top_$(1))
	@SDF_CORNER=$(1) SDF_MODE=$(3) SDF_SITE_NETLIST=$(DELAY_SITE_NETLIST) SDF_TOP_NETLIST=$(DELAY_TOP_NETLIST) \
	SDF_SITE_SPEF=$(TIMING_SPEF_fba_site_$(1)) SDF_TOP_SPEF=$(TIMING_SPEF_fba_top_$(1)) SDF_OUT=$(SIM_BUILD)/delays/$(2).sdf \
	SDF_OPTIONS=-compute_unused_arcs laypnr -exit scripts/timing/sdf_top.tcl > $(SIM_BUILD)/logs/sdf_$(2).log 2>&1 \
		|| { tail -3 $(SIM_BUILD)/logs/sdf_$(2).log; exit 1; }
	@grep -E '^(sdf |SDF PASS)' $(SIM_BUILD)/logs/sdf_$(2).log
endef

# $(call delay_top_command,NAME,TEST,SDF,CORNER,MORE_OPTIONS,SEED): the report and log are named NAME
delay_top_command = timeout $(SIM_WALL_SECONDS) $(SIMULATOR) sim $(SIM_TB)/fba_model_pkg.sv $(SIM_TB)/fba_tb.sv $(DELAY_TOP_NETLIST) \
	$(DELAY_SITE_NETLIST) $(SIM_MODELS) --top fba_tb --threads $(SIM_THREADS) -neg_tchk -sdf_port_wires \
	-tchk_report $(SIM_BUILD)/delays/tchk_$(1).txt -sdf max:fba_tb.dut=$(strip $(3)) +test=$(strip $(2)) +seed=$(or $(6),$(DELAY_SEED)) \
	+pin_delays +reset_settle_ns=$(DELAY_TOP_SETTLE_NS) +release_window=`cat $(call release_window_file,$(strip $(4)))` \
	+period_ns=$(SIM_PERIOD_NS) $(5) \
	> $(SIM_BUILD)/logs/delays_$(1).log 2>&1

# $(call delay_shift_command,NAME,SDF,CORNER)
delay_shift_command = timeout $(SIM_WALL_SECONDS) $(SIMULATOR) sim -f tests/scan_shift/scan_shift.f $(DELAY_TOP_NETLIST) \
	$(DELAY_SITE_NETLIST) $(SIM_MODELS) --top scan_shift_tb --threads $(SIM_THREADS) -neg_tchk -sdf_port_wires \
	-tchk_report $(SIM_BUILD)/delays/tchk_$(1).txt -sdf max:scan_shift_tb.dut=$(2) +chains=$(DELAY_SHIFT_CHAINS) \
	+scan_arrival_ns=`cat $(call scan_arrival_file,$(strip $(3)))` +drive_early_ns=$(DELAY_SHIFT_EARLY_NS) \
	+drive_late_ns=$(DELAY_SHIFT_LATE_NS) > $(SIM_BUILD)/logs/delays_$(1).log 2>&1

# each corner's SDF and the chain description are written once for the runs of one make
sim-delays-top-sdf-%:
	$(call delay_top_sdf,$*,top_$*,func)

sim-delays-top-shift-sdf-%:
	$(call delay_top_sdf,$*,top_shift_$*,shift)

sim-delays-top-chains:
	@mkdir -p $(SIM_BUILD)/delays
	python3 tests/scan_shift/scan_chains.py --top fba_top --scan-out SCAN_OUT --output $(DELAY_SHIFT_CHAINS) \
		$(DELAY_TOP_NETLIST) $(DELAY_SITE_NETLIST)

# $(call delay_top_judged,NAME,LABEL,COMMAND): one run and the judge on its timing checks, whose report, log and result
# are named NAME; its lines are printed together, since runs go side by side
define delay_top_judged
	@rm -f $(SIM_BUILD)/delays/result_$(1).txt $(SIM_BUILD)/delays/tchk_$(1).txt; begun=$$(date +%s); status=0; \
	$(3) || status=$$?; \
	verdict=FAIL; \
	{ echo "$(2):"; \
		grep -E '^(SUMMARY|CHECK FAIL|ERROR|RCLK edges|RST_N release|pass |inputs:|SCAN SHIFT|\[sdf\]|\[tchk\])' \
			$(SIM_BUILD)/logs/delays_$(1).log \
			| cut -c1-240; \
		if python3 scripts/timing_checks.py $(SIM_BUILD)/delays/tchk_$(1).txt $(SIM_BUILD)/logs/delays_$(1).log \
			$(DELAY_TOP_PERIOD_NS); then \
			if [ $$status -eq 0 ]; then verdict=PASS; else echo "DELAYS FAIL: the simulator ended with status $$status"; fi; \
		else \
			echo "log: $(SIM_BUILD)/logs/delays_$(1).log"; \
		fi; \
		echo "$@: $$verdict in $$(( $$(date +%s) - begun )) s"; \
	} > $(SIM_BUILD)/delays/result_$(1).txt 2>&1; \
	cat $(SIM_BUILD)/delays/result_$(1).txt; \
	key="$@$(GRADE_SUFFIX)"; listed=$$(grep -c "^$$key " $(DELAY_PENDING) 2>/dev/null); \
	if [ -n "$$listed" ] && [ "$$listed" != 0 ] && [ $$verdict = PASS ]; then \
		echo "$@: FAIL, listed as open under $$key in $(DELAY_PENDING), which must go"; false; \
	elif [ -n "$$listed" ] && [ "$$listed" != 0 ]; then \
		echo "$@: OPEN, listed under $$key in $(DELAY_PENDING)"; \
	else \
		test $$verdict = PASS; \
	fi
endef
# a run whose miss stands in the pending file under its target name (with the grade's suffix) is reported as open
DELAY_PENDING ?= tb/pending

delay_top_name = top_$(subst -,_,$(1))
delay_top_sdf_file = $(SIM_BUILD)/delays/top_$(call delay_top_corner,$(1)).sdf
delay_top_corner = $(firstword $(subst -, ,$(1)))
delay_top_test = $(lastword $(subst -, ,$(1)))
DELAY_SHIFT_RUNS = $(filter %-shift,$(DELAY_TOP_RUNS))
# seeds beyond the first for the tests that draw the most, at the slow and fast corners; make sim runs them, CI does not
DELAY_SEED_CORNERS ?= slow fast
DELAY_SEED_TESTS ?= random resets switch
DELAY_EXTRA_SEEDS ?= 2 3
DELAY_SEED_RUNS = $(foreach corner,$(DELAY_SEED_CORNERS),$(foreach test,$(DELAY_SEED_TESTS),\
	$(addprefix sim-delays-top-$(corner)-$(test)-seed,$(DELAY_EXTRA_SEEDS))))
.PHONY: sim-delays-top-seeds $(DELAY_SEED_RUNS)

$(foreach corner,$(sort $(DELAY_TOP_CORNERS) $(DELAY_SEED_CORNERS)),\
	$(eval $(filter-out %-shift,$(filter sim-delays-top-$(corner)-%,$(DELAY_TOP_RUNS) $(DELAY_SEED_RUNS))): \
	sim-delays-top-sdf-$(corner) $(call release_window_file,$(corner))))
$(foreach corner,$(DELAY_SHIFT_CORNERS),$(eval sim-delays-top-$(corner)-shift: sim-delays-top-shift-sdf-$(corner) \
	sim-delays-top-chains $(call scan_arrival_file,$(corner))))

$(filter-out $(DELAY_SHIFT_RUNS),$(DELAY_TOP_RUNS)): sim-delays-top-%:
	$(call delay_top_judged,$(call delay_top_name,$*),$(call delay_top_corner,$*) $(call delay_top_test,$*),\
		$(call delay_top_command,$(call delay_top_name,$*),$(call delay_top_test,$*),$(call delay_top_sdf_file,$*),\
		$(call delay_top_corner,$*)))

$(DELAY_SHIFT_RUNS): sim-delays-top-%-shift:
	$(call delay_top_judged,$(call delay_top_name,$*-shift),$* scan shift,\
		$(call delay_shift_command,$(call delay_top_name,$*-shift),$(SIM_BUILD)/delays/top_shift_$*.sdf,$*))

# corner-test-seedN
delay_seed_words = $(subst -, ,$(1))
$(DELAY_SEED_RUNS): sim-delays-top-%:
	$(call delay_top_judged,$(call delay_top_name,$*),$(subst -, ,$*),\
		$(call delay_top_command,$(call delay_top_name,$*),$(word 2,$(call delay_seed_words,$*)),\
		$(call delay_top_sdf_file,$*),$(call delay_top_corner,$*),,$(patsubst seed%,%,$(word 3,$(call delay_seed_words,$*)))))

# every run goes on after a failure, and the target fails after them if any failed
# $(call delay_top_group,RUNS)
define delay_top_group
	@rm -f $(foreach run,$(1),$(SIM_BUILD)/delays/result_$(call delay_top_name,$(run:sim-delays-top-%=%)).txt)
	@status=0; $(MAKE) --no-print-directory -k $(if $(filter -j%,$(MAKEFLAGS)),,-j $(DELAY_TOP_JOBS)) $(1) || status=1; \
	echo "chip delay runs:"; \
	$(foreach run,$(1),tail -1 $(SIM_BUILD)/delays/result_$(call delay_top_name,$(run:sim-delays-top-%=%)).txt 2>/dev/null \
		|| echo "$(run): FAIL, no result";) \
	exit $$status
endef

sim-delays-top:
	$(call delay_top_group,$(DELAY_TOP_RUNS))

sim-delays-top-seeds:
	$(call delay_top_group,$(DELAY_SEED_RUNS))

$(addprefix sim-delays-top-,$(DELAY_TOP_CORNERS)): sim-delays-top-%:
	$(call delay_top_group,$(filter sim-delays-top-$*-%,$(DELAY_TOP_RUNS)))

# the judge on a report with violations at synchronizers, then a run whose site clock comes late at the fast corner,
# where data from the top races the site's capture edges; the run stops at its time-out after the first 30 us of the
# switch test, which hold start-up, the reset sweep, the spare-row writes and the first mode switches
DELAY_TOP_CASE_CORNER ?= fast
DELAY_TOP_CASE_ROOT ?= u_site1.clkbuf_0_core_clk
# a little later than the hold slack of the top's paths into the site at fast (+0.272 ns on release 2.0's layout, and
# +0.125 ns on release 1.2's), so that the capture edge lands inside the data's change; a whole nanosecond lets the
# data settle before the late edge, which the testbench sees as a function error but no timing check flags, and on
# release 2.0's layout 0.3 ns flagged only synchronizer inputs
DELAY_TOP_CASE_LATE_NS ?= 0.5
# the time-out counts ticks of the run's finest time precision, 1 ps from the testbench's timescale, so 30 us; the
# status file gives the tick of the last event before it, which the running clocks keep within 10 ns
DELAY_TOP_CASE_TICKS ?= 30000000
DELAY_TOP_CASE_SITE = $(firstword $(subst ., ,$(DELAY_TOP_CASE_ROOT)))
sim-delays-top-case:
	tests/cases/delays_top/run.sh
	$(call delay_top_sdf,$(DELAY_TOP_CASE_CORNER),case_top_$(DELAY_TOP_CASE_CORNER),func)
	@python3 tests/cases/delays_top/late_site_clock.py $(SIM_BUILD)/delays/case_top_$(DELAY_TOP_CASE_CORNER).sdf \
		$(SIM_BUILD)/delays/late_site_clock.sdf $(DELAY_TOP_CASE_ROOT) $(DELAY_TOP_CASE_LATE_NS)
	@rm -f $(SIM_BUILD)/delays/tchk_late_site_clock.txt
	@$(MAKE) --no-print-directory $(call release_window_file,$(DELAY_TOP_CASE_CORNER))
	@rm -f $(SIM_BUILD)/delays/status_late_site_clock.txt
	@$(call delay_top_command,late_site_clock,switch,$(SIM_BUILD)/delays/late_site_clock.sdf,$(DELAY_TOP_CASE_CORNER),\
		-timeout $(DELAY_TOP_CASE_TICKS) --status $(SIM_BUILD)/delays/status_late_site_clock.txt --status-ended) || true; \
	grep -E '^(ERROR|CHECK FAIL)' $(SIM_BUILD)/logs/delays_late_site_clock.log | head -3 | cut -c1-240; \
	ended=`awk '$$1 == "timeout" { print $$2 }' $(SIM_BUILD)/delays/status_late_site_clock.txt`; \
	if [ -z "$$ended" ] || [ "$$ended" -gt $(DELAY_TOP_CASE_TICKS) ] || [ "$$ended" -lt $$(( $(DELAY_TOP_CASE_TICKS) - 10000 )) ]; then \
		echo "sim-delays-top-case: the late-clock run did not end at its time-out of $(DELAY_TOP_CASE_TICKS) ticks:"; \
		cat $(SIM_BUILD)/delays/status_late_site_clock.txt; exit 1; \
	fi; \
	echo "sim-delays-top-case: the late-clock run ended at its time-out, last event at tick $$ended"; \
	judge=0; python3 scripts/timing_checks.py $(SIM_BUILD)/delays/tchk_late_site_clock.txt \
		$(SIM_BUILD)/logs/delays_late_site_clock.log $(DELAY_TOP_PERIOD_NS) > $(SIM_BUILD)/logs/judge_late_site_clock.log || judge=$$?; \
	head -4 $(SIM_BUILD)/logs/judge_late_site_clock.log; \
	if [ $$judge -ne 0 ] && grep -q '^  \$$[a-z]* at fba_tb\.dut\.$(DELAY_TOP_CASE_SITE)\.' $(SIM_BUILD)/logs/judge_late_site_clock.log; then \
		echo "sim-delays-top-case: the late clock of $(DELAY_TOP_CASE_SITE) is caught"; \
	else \
		echo "sim-delays-top-case: the late clock of $(DELAY_TOP_CASE_SITE) is not caught, log: $(SIM_BUILD)/logs/delays_late_site_clock.log"; \
		exit 1; \
	fi
