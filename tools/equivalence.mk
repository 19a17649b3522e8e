EQUIVALENCE ?= eqcheck
SYNTHESIS ?= gatesyn
BUILD ?= build
EQUIVALENCE_BUILD ?= $(BUILD)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_WALL_SECONDS ?= 900

EQUIVALENCE_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIVALENCE_SRAM_LIBS := $(foreach name,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist,\
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)

# levels
fba_site_EQUIVALENCE_NETLIST := $(BUILD)/fba_site/12_finish.v
fba_site_EQUIVALENCE_LIBS := $(EQUIVALENCE_CELL_LIB) $(EQUIVALENCE_SRAM_LIBS)
fba_site_EQUIVALENCE_BOXES :=
fba_site_EQUIVALENCE_SCAN_OUT := scan_out
fba_site_EQUIVALENCE_CONSTANTS := {scan_en: 0, test_mode: 0}
fba_site_EQUIVALENCE_CONTROL_RULE := on

# with several clocks the control rule is off, so glitches and clock crossings of the top go unchecked here
fba_top_EQUIVALENCE_NETLIST := $(BUILD)/fba_top/12_finish.v
fba_top_EQUIVALENCE_LIBS := $(EQUIVALENCE_CELL_LIB)
fba_top_EQUIVALENCE_BOXES := fba_site
fba_top_EQUIVALENCE_SCAN_OUT := SCAN_OUT
fba_top_EQUIVALENCE_CONSTANTS := {SCAN_EN: 0, TEST_MODE: 0}
fba_top_EQUIVALENCE_CONTROL_RULE := off

# bad input: one gate of the site with its two inputs swapped
EQUIVALENCE_FAULT_CELL := sg13g2_nor2b_1
EQUIVALENCE_FAULT_PINS := A B_N

# the design descriptions, which a later release's ECO replaces with its own
fba_site_EQUIVALENCE_DESIGN ?= designs/fba_site.json
fba_top_EQUIVALENCE_DESIGN ?= designs/fba_top.json

empty :=
comma := ,
equivalence_list = $(subst $(empty) $(empty),$(comma) ,$(strip $(1)))
equivalence_files = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $($(1)_EQUIVALENCE_DESIGN)
equivalence_clocks = python3 -c 'import json, sys; print(", ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' $($(1)_EQUIVALENCE_DESIGN)

# $(call equivalence_job,LEVEL,FOLDER,NETLIST)
# the checker refuses links and inputs in its own folder, so it runs in the real folder with copies one folder below
define equivalence_job
	@for file in $($(1)_EQUIVALENCE_DESIGN) $(3) $($(1)_EQUIVALENCE_LIBS); do \
		test -f $$file || { echo "$(1) equivalence FAIL: cannot find $$file"; exit 1; }; done
	@rm -rf $(2) && mkdir -p $(2)/in

	@$(SYNTHESIS) ref --top $(1) $(foreach lib,$($(1)_EQUIVALENCE_LIBS),--lib $(lib)) \
		$(foreach box,$($(1)_EQUIVALENCE_BOXES),--blackbox $(box)) --remove-port $($(1)_EQUIVALENCE_SCAN_OUT) \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $$($(call equivalence_files,$(1))) \
		> $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; echo "$(1) equivalence FAIL: no reference"; exit 1; }

	@perl -0pe 's{^(module\s+\w+\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*$($(1)_EQUIVALENCE_SCAN_OUT)\s*$$/ } split(/,/, $$2)) . $$3}mse; \
		s/^(\s*)output(\s*\[\d+:\d+\])?\s+$($(1)_EQUIVALENCE_SCAN_OUT);/$$1wire$$2 $($(1)_EQUIVALENCE_SCAN_OUT);/m' \
		$(3) > $(2)/in/net.v
	@grep -Eq '^\s*wire( \[[0-9]+:[0-9]+\])? $($(1)_EQUIVALENCE_SCAN_OUT);' $(2)/in/net.v \
		|| { echo "$(1) equivalence FAIL: $(3) has no output $($(1)_EQUIVALENCE_SCAN_OUT) to take off"; exit 1; }

	@clocks=$$($(call equivalence_clocks,$(1))) && test -n "$$clocks" \
		|| { echo "$(1) equivalence FAIL: $($(1)_EQUIVALENCE_DESIGN) lists no clock"; exit 1; }; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(call equivalence_list,$(patsubst %,'%',$($(1)_EQUIVALENCE_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$$clocks]"; \
	  echo "control_rule: $($(1)_EQUIVALENCE_CONTROL_RULE)"; \
	  echo "constants: $($(1)_EQUIVALENCE_CONSTANTS)"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_SECONDS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(2)/job.yaml
endef

# $(call equivalence_run,LEVEL,FOLDER,EXPECTED_STATUS)
# exit 2 (no answer) can hide a real fault, so a proof passes on exit 0 alone and the bad input on exit 1 alone
define equivalence_run
	@cd $$(realpath $(2)) && start=$$(date +%s) && status=0; \
	timeout $$(( $(EQUIVALENCE_WALL_SECONDS) + 120 )) $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E 'Verdict:|Found difference for|diagnosis: suspect' run.log | cut -d ' ' -f 4-; \
	if [ $$status -eq $(3) ]; then \
		echo "$(1) equivalence: exit $$status in $$seconds s, as expected"; \
	else \
		echo "$(1) equivalence FAIL: exit $$status in $$seconds s where $(3) is expected, log: $(2)/run.log"; exit 1; \
	fi
endef

.PHONY: equivalence equivalence-site equivalence-top equivalence-fault
equivalence: equivalence-site equivalence-top equivalence-fault

equivalence-site:
	$(call equivalence_job,fba_site,$(EQUIVALENCE_BUILD)/fba_site,$(fba_site_EQUIVALENCE_NETLIST))
	$(call equivalence_run,fba_site,$(EQUIVALENCE_BUILD)/fba_site,0)

equivalence-top:
	$(call equivalence_job,fba_top,$(EQUIVALENCE_BUILD)/fba_top,$(fba_top_EQUIVALENCE_NETLIST))
	$(call equivalence_run,fba_top,$(EQUIVALENCE_BUILD)/fba_top,0)

equivalence-fault:
	@mkdir -p $(EQUIVALENCE_BUILD)
	@python3 tests/cases/equivalence/swap_inputs.py $(fba_site_EQUIVALENCE_NETLIST) $(EQUIVALENCE_BUILD)/fba_site_fault.v \
		$(EQUIVALENCE_FAULT_CELL) $(EQUIVALENCE_FAULT_PINS)
	$(call equivalence_job,fba_site,$(EQUIVALENCE_BUILD)/fba_site_fault,$(EQUIVALENCE_BUILD)/fba_site_fault.v)
	$(call equivalence_run,fba_site fault,$(EQUIVALENCE_BUILD)/fba_site_fault,1)
