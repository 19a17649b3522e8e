SIMULATOR ?= poppy
BUILD ?= build
SIM_BUILD ?= $(BUILD)/sims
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
SIM_DESIGN ?= designs/fba_top.json
SIM_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_DESIGN) 2>/dev/null)
# the testbench of the delay runs
SIM_TB ?= tb

# netlists under test, to be replaced by the final ones once the flow has written them
MODE_SWITCH_TOP ?= $(BUILD)/fba_top/12_finish.v
MODE_SWITCH_SITE ?= $(BUILD)/fba_site/12_finish.v
MODE_SWITCH_SEEDS ?= 1 2 3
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
	sim-reset-x-netlist sim-faults sim-mode-switch-fault sim-scan-fault sim-reset-x-fault
sim: sim-mode-switch sim-scan sim-reset-x sim-delays sim-delays-top sim-delays-top-seeds

# mode switches on the netlist
sim-mode-switch: $(addprefix sim-mode-switch-seed-,$(MODE_SWITCH_SEEDS))

sim-mode-switch-seed-%:
	$(call simulate,mode_switch_$*,MODE SWITCH,tests/mode_switch/mode_switch.f,\
		$(MODE_SWITCH_TOP) $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $* +seed=$*)

sim-mode-switch-rtl:
	$(call simulate,mode_switch_rtl,MODE SWITCH,tests/mode_switch/mode_switch.f,$(SIM_RTL) $(SIM_MODELS),mode_switch_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED))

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
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +order=$*)

sim-reset-x-netlist-%:
	$(call simulate,reset_x_netlist_$*,RESET X,tests/reset_x/reset_x.f,$(RESET_X_TOP) $(RESET_X_SITE) $(SIM_MODELS),\
		reset_x_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) +order=$*)

# each check on a bad input
sim-faults: sim-mode-switch-fault sim-scan-fault sim-reset-x-fault sim-delays-case sim-delays-top-case

# release 1.1's full-offer checks on release 1.0's RTL, whose threshold of 4 leaves the sites idle in each HOLD pause:
# the run must fail on exactly those checks, in both modes, with a figure below 500
OFFER_TB ?= $(BUILD)/eco/source/tb
OFFER_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/fba_top.json 2>/dev/null)
.PHONY: sim-offer-release-1-0
sim-offer-release-1-0:
	@mkdir -p $(SIM_BUILD)/logs
	@for file in $(OFFER_TB)/fba_model_pkg.sv $(OFFER_TB)/fba_tb.sv $(OFFER_RTL); do \
		test -f $$file || { echo "OFFER FAIL: cannot find $$file"; exit 1; }; done
	@status=0; timeout $(SIM_WALL_SECONDS) $(SIMULATOR) sim $(OFFER_RTL) $(OFFER_TB)/fba_model_pkg.sv $(OFFER_TB)/fba_tb.sv \
		$(SIM_MODELS) $(SIM_OPTIONS) --top fba_tb +test=pipeline > $(SIM_BUILD)/logs/offer_release_1_0.log 2>&1 || status=$$?; \
	log=$(SIM_BUILD)/logs/offer_release_1_0.log; \
	grep -E '^(FIGURE same_bank_full_offer|CHECK FAIL .*(full offer|HOLD loop))' $$log | cut -c1-200; \
	figure=$$(sed -n 's/^FIGURE same_bank_full_offer_vectors_per_kcycle //p' $$log); \
	if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && grep -q '^CHECK FAIL  DIR site .* full offer' $$log \
		&& grep -q '^CHECK FAIL  BUF site .* full offer' $$log && [ -n "$$figure" ] && [ "$$figure" -lt 500 ]; then \
		echo "OFFER PASS: release 1.0's RTL fails the full offer at $$figure a kilocycle in DIR"; \
	else \
		echo "OFFER FAIL: release 1.0's RTL is not caught by the full offer (status $$status, figure '$$figure'), log $$log"; exit 1; \
	fi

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
		$(SIM_BUILD)/faults/top_open_gate.v $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED))
	$(call expect_failure,mode_switch_ignore_hold,MODE SWITCH,tests/mode_switch/mode_switch.f,\
		$(MODE_SWITCH_TOP) $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) +fault=ignore_hold)
	$(call expect_failure,mode_switch_short_pulse,MODE SWITCH,tests/mode_switch/mode_switch.f,\
		$(MODE_SWITCH_TOP) $(MODE_SWITCH_SITE) $(SIM_MODELS),mode_switch_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED) +ref_period=6.451)

# the description of the good netlist, against the cut copy
sim-scan-fault: sim-scan-site $(SIM_BUILD)/faults/site_cut_chain.v
	$(call expect_failure,scan_site_cut_chain,SCAN SHIFT,tests/scan_shift/scan_shift.f,\
		$(SIM_BUILD)/faults/site_cut_chain.v $(SIM_MODELS),scan_shift_tb,-DSCAN_SITE --seed $(SIM_SEED) +chains=$(SCAN_SITE_DESCRIPTION))
	$(call expect_failure,scan_site_short_description,SCAN SHIFT,tests/scan_shift/scan_shift.f,\
		$(SCAN_SITE_NETLIST) $(SIM_MODELS),scan_shift_tb,-DSCAN_SITE --seed $(SIM_SEED) +chains=tests/cases/scan_shift/short_chain.txt)

sim-reset-x-fault: $(SIM_BUILD)/faults/top_no_phase_load.v
	$(call expect_failure,reset_x_rtl_no_rst_n,RESET X,tests/reset_x/reset_x.f,$(SIM_RTL) $(SIM_MODELS),reset_x_tb,\
		--seed $(SIM_SEED) +seed=$(SIM_SEED) +fault=no_rst_n)
	$(call expect_failure,reset_x_netlist_no_phase_load,RESET X,tests/reset_x/reset_x.f,\
		$(SIM_BUILD)/faults/top_no_phase_load.v $(RESET_X_SITE) $(SIM_MODELS),reset_x_tb,--seed $(SIM_SEED) +seed=$(SIM_SEED))

# the routed site with its extracted delays at the slow and fast corners, timing checks reported
# the layout tool's SDF leaves the asynchronous reset arcs empty unless asked to compute them
# the wires are the sign-off extraction where it is newer than the layout, else the timing checks' own
DELAY_CORNERS ?= slow fast typ
DELAY_SEED ?= 1
DELAY_PERIOD_NS ?= 6.451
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
release_window_file = $(TIMING_BUILD)/windows/release_$(1).txt
scan_arrival_file = $(TIMING_BUILD)/windows/scan_arrival_$(1).txt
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
	+pin_delays +reset_settle_ns=$(DELAY_TOP_SETTLE_NS) +release_window=`cat $(call release_window_file,$(strip $(4)))` $(5) \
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
	cat $(SIM_BUILD)/delays/result_$(1).txt; test $$verdict = PASS
endef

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
DELAY_TOP_CASE_LATE_NS ?= 1.0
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
