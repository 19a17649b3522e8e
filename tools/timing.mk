BUILD ?= build
LAYOUT ?= laypnr
TIMING_BUILD ?= $(BUILD)/timing
TIMING_SIGNOFF ?= $(BUILD)/signoff
# the speed grade's CLK_REF period, and its own folder for reports, logs and windows; the parasitics are shared
TIMING_GRADE ?= $(or $(GRADE),155)
TIMING_PERIOD ?= $(GRADE_PERIOD)
TIMING_RESULTS ?= $(TIMING_BUILD)/grade_$(TIMING_GRADE)
TIMING_THREADS := 4
TIMING_CORNERS ?= slow fast
TIMING_MODES ?= buf dir shift
TIMING_CLOCK_MODES ?= buf dir
TIMING_SITE_MODES ?= func shift

# limits of the specification, and the slack and pulse margins
TIMING_SLACK_LIMIT ?= 0.0
TIMING_INSERTION_LIMIT ?= 6.0
TIMING_SKEW_LIMIT ?= 0.6
TIMING_SRAM_LEAD_WINDOW ?= 0.22 0.28
TIMING_PULSE_MARGIN ?= 0.0

# wire capacitance that the kept nets are chosen against: the other nets' and the kept nets' own
TIMING_FILL_SCALE ?= 1.30
TIMING_FILL_KEPT_SCALE ?= 1.05
TIMING_FILL_BUILD ?= $(TIMING_BUILD)/fill

TIMING_SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
TIMING_MACRO_LEFS_fba_site := $(TIMING_SRAM_LEFS)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(TIMING_SRAM_LEFS)/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
TIMING_MACRO_LEFS_fba_top := $(BUILD)/fba_site/fba_site.lef
TIMING_CORNER_NAMES := slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C
timing_corner_name = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(TIMING_CORNER_NAMES))),$(1))

# parasitics: sign-off's own when it is newer than the routed DEF, else an extraction of our own
timing_signoff_spef = $(TIMING_SIGNOFF)/$(1)/parasitics/$(call timing_corner_name,$(2)).spef
timing_chosen_spef = $(if $(shell test $(call timing_signoff_spef,$(1),$(2)) -nt $(BUILD)/$(1)/12_finish.def && echo yes),\
	$(call timing_signoff_spef,$(1),$(2)),$(TIMING_BUILD)/parasitics/$(1)/$(call timing_corner_name,$(2)).spef)
# the typical corner's too, which the simulation of the chip with delays reads
$(foreach block,fba_site fba_top,$(foreach corner,$(sort $(TIMING_CORNERS) typ),\
	$(eval TIMING_SPEF_$(block)_$(corner) ?= $(strip $(call timing_chosen_spef,$(block),$(corner))))))
TIMING_OWN_SPEFS = $(filter $(TIMING_BUILD)/parasitics/%,\
	$(foreach block,fba_site fba_top,$(foreach corner,$(TIMING_CORNERS),$(TIMING_SPEF_$(block)_$(corner)))))

# the sign-off extractor, since the layout tool's own reads the top's CORE_CLK about 0.1 ns shorter at the slow corner
define timing_extract_rule
$(TIMING_BUILD)/parasitics/$(1)/%.spef: $(BUILD)/$(1)/12_finish.def scripts/timing/extract.tcl
	@mkdir -p $$(@D) $(TIMING_BUILD)/logs
	@echo "extract $(1) $$*"
	@EXTRACT_DEF=$$< EXTRACT_CORNER=$$* EXTRACT_SPEF=$$@.partial EXTRACT_MACRO_LEFS="$(TIMING_MACRO_LEFS_$(1))" \
	openroad -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/timing/extract.tcl \
		> $(TIMING_BUILD)/logs/extract_$(1)_$$*.log 2>&1 \
		|| { tail -5 $(TIMING_BUILD)/logs/extract_$(1)_$$*.log; rm -f $$@.partial; exit 1; }
	@mv $$@.partial $$@
endef
$(foreach block,fba_site fba_top,$(eval $(call timing_extract_rule,$(block))))

# $(call timing_session,SCRIPT,MODE,CORNER,LIMITS)
# a session passes only with exit status 0, and its figure and verdict lines are shown
timing_log = $(TIMING_RESULTS)/logs/$(1)_$(2)_$(3).log
define timing_session
{ mkdir -p $(TIMING_RESULTS)/logs; \
CLK_REF_PERIOD=$(TIMING_PERIOD) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(TIMING_RESULTS)/reports TIMING_THREADS=$(TIMING_THREADS) \
TIMING_SITE_NETLIST=$(BUILD)/fba_site/12_finish.v TIMING_TOP_NETLIST=$(BUILD)/fba_top/12_finish.v \
TIMING_SITE_SPEF=$(TIMING_SPEF_fba_site_$(3)) TIMING_TOP_SPEF=$(TIMING_SPEF_fba_top_$(3)) $(4) \
$(LAYOUT) -exit scripts/timing/$(1).tcl > $(call timing_log,$(1),$(2),$(3)) 2>&1; code=$$?; \
grep -E '^(PASS|FAIL) |^[a-z ]+ (u_site[0-9] )?$(2) $(3): ' $(call timing_log,$(1),$(2),$(3)); \
test $$code -eq 0 || { echo "$(1) $(2) $(3): exit status $$code, log $(call timing_log,$(1),$(2),$(3))"; false; }; }
endef

# every session runs, and the target fails after them if any failed
# $(call timing_sessions,SCRIPT,MODES,LIMITS)
define timing_sessions
	@status=0; \
	$(foreach mode,$(2),$(foreach corner,$(TIMING_CORNERS),$(call timing_session,$(1),$(mode),$(corner),$(3)) || status=1;)) \
	exit $$status
endef

.PHONY: timing timing-flat timing-clock-tree timing-duty-cycle timing-fill timing-cases timing-release
timing: timing-flat timing-clock-tree timing-duty-cycle timing-fill

timing-flat: $(TIMING_OWN_SPEFS)
	$(call timing_sessions,flat,$(TIMING_MODES),TIMING_SLACK_LIMIT=$(TIMING_SLACK_LIMIT))

timing-clock-tree: $(TIMING_OWN_SPEFS)
	$(call timing_sessions,clock_tree,$(TIMING_CLOCK_MODES),\
		TIMING_INSERTION_LIMIT=$(TIMING_INSERTION_LIMIT) TIMING_SKEW_LIMIT=$(TIMING_SKEW_LIMIT) \
		TIMING_SRAM_LEAD_WINDOW="$(TIMING_SRAM_LEAD_WINDOW)")

timing-duty-cycle: $(TIMING_OWN_SPEFS)
	$(call timing_sessions,duty_cycle,$(TIMING_CLOCK_MODES),TIMING_PULSE_MARGIN=$(TIMING_PULSE_MARGIN))

# the window of RST_N release times that race the rising CLK_REF edge at the RCLK phase synchronizer, and SCAN_CLK at
# the shift constraints' reference register, at each corner of the delay simulations, which read them from files
# named in tools/sim.mk
RELEASE_CORNERS ?= slow fast typ
TIMING_WINDOW_READS = $(BUILD)/fba_top/12_finish.v $(BUILD)/fba_site/12_finish.v scripts/timing/design.tcl \
	$(wildcard constraints/fba_top/*.sdc)

$(call release_window_file,%): scripts/timing/release_window.tcl $(TIMING_WINDOW_READS)
	@mkdir -p $(@D)
	@$(MAKE) -s --no-print-directory $(TIMING_SPEF_fba_site_$*) $(TIMING_SPEF_fba_top_$*)
	@$(call timing_session,release_window,buf,$*,TIMING_WINDOW_OUT=$@)

$(call scan_arrival_file,%): scripts/timing/scan_arrival.tcl $(TIMING_WINDOW_READS)
	@mkdir -p $(@D)
	@$(MAKE) -s --no-print-directory $(TIMING_SPEF_fba_site_$*) $(TIMING_SPEF_fba_top_$*)
	@$(call timing_session,scan_arrival,shift,$*,TIMING_ARRIVAL_OUT=$@)

# the windows are not removed first, since the chip's delay runs of another chain read them at the same time; a
# window is made again when the layouts or the script change
timing-release:
	@status=0; $(foreach corner,$(RELEASE_CORNERS),$(MAKE) --no-print-directory $(call release_window_file,$(corner)) || status=1;) \
	exit $$status

# the routed layouts timed flat at the grade's period, worst paths class by class; a measurement, so slack is
# reported and not judged
TIMING_GRADE_MODES ?= buf dir
.PHONY: timing-grade
timing-grade: $(TIMING_OWN_SPEFS)
	$(call timing_sessions,grade,$(TIMING_GRADE_MODES),)

# the filled layouts: their fill boxes, and an extraction of each routed level that holds them
TIMING_FILL_GDS_fba_site ?= $(BUILD)/fba_site/fba_site.gds
TIMING_FILL_GDS_fba_top ?= $(BUILD)/fba_top/fba_top.gds
define timing_fill_rules
TIMING_FILL_BOXES_$(1) ?= $(TIMING_FILL_BUILD)/$(1).boxes
$(TIMING_FILL_BUILD)/$(1).boxes: $(TIMING_FILL_GDS_$(1)) scripts/fill_boxes.py
	@mkdir -p $$(@D) $(TIMING_FILL_BUILD)/logs
	@klayout -zz -r scripts/fill_boxes.py -rd input=$$< -rd output=$$@.partial -rd top=$(1) \
		> $(TIMING_FILL_BUILD)/logs/boxes_$(1).log 2>&1 \
		|| { tail -3 $(TIMING_FILL_BUILD)/logs/boxes_$(1).log; rm -f $$@.partial; exit 1; }
	@tail -1 $(TIMING_FILL_BUILD)/logs/boxes_$(1).log
	@mv $$@.partial $$@

$(TIMING_FILL_BUILD)/parasitics/$(1)/%.spef: $(BUILD)/$(1)/12_finish.def $$(TIMING_FILL_BOXES_$(1)) scripts/timing/extract.tcl
	@mkdir -p $$(@D) $(TIMING_FILL_BUILD)/logs
	@echo "extract $(1) $$* with fill"
	@EXTRACT_DEF=$$< EXTRACT_CORNER=$$* EXTRACT_SPEF=$$@.partial EXTRACT_MACRO_LEFS="$(TIMING_MACRO_LEFS_$(1))" \
	EXTRACT_FILL=$$(TIMING_FILL_BOXES_$(1)) openroad -no_init -no_splash -threads $(TIMING_THREADS) -exit scripts/timing/extract.tcl \
		> $(TIMING_FILL_BUILD)/logs/extract_$(1)_$$*.log 2>&1 \
		|| { tail -5 $(TIMING_FILL_BUILD)/logs/extract_$(1)_$$*.log; rm -f $$@.partial; exit 1; }
	@test -s $$@.partial || { echo "extract $(1) $$*: no parasitics written"; exit 1; }
	@mv $$@.partial $$@
endef
$(foreach block,fba_site fba_top,$(eval $(call timing_fill_rules,$(block))))
timing_fill_spef = $(TIMING_FILL_BUILD)/parasitics/$(1)/$(call timing_corner_name,$(2)).spef
TIMING_FILL_SPEFS = $(foreach block,fba_site fba_top,$(foreach corner,$(TIMING_CORNERS),$(call timing_fill_spef,$(block),$(corner))))

# the capacitance that the fill adds, against the own extraction without it
timing_unfilled_spef = $(TIMING_BUILD)/parasitics/$(1)/slow_1p08V_125C.spef

# $(call timing_fill_session,SCRIPT,LEVEL,MODE,CORNER,LIMITS)
TIMING_FILL_RESULTS ?= $(TIMING_FILL_BUILD)/grade_$(TIMING_GRADE)
timing_fill_log = $(TIMING_FILL_RESULTS)/logs/$(1)_$(2)_$(3)_$(4).log
define timing_fill_session
{ mkdir -p $(TIMING_FILL_RESULTS)/logs; \
CLK_REF_PERIOD=$(TIMING_PERIOD) TIMING_LEVEL=$(2) TIMING_MODE=$(3) TIMING_CORNER=$(4) TIMING_OUT=$(TIMING_FILL_RESULTS)/reports TIMING_THREADS=$(TIMING_THREADS) \
TIMING_SITE_NETLIST=$(BUILD)/fba_site/12_finish.v TIMING_TOP_NETLIST=$(BUILD)/fba_top/12_finish.v \
TIMING_SITE_SPEF=$(call timing_fill_spef,fba_site,$(4)) TIMING_TOP_SPEF=$(call timing_fill_spef,fba_top,$(4)) \
$(5) $(LAYOUT) -exit scripts/timing/$(1).tcl > $(call timing_fill_log,$(1),$(2),$(3),$(4)) 2>&1; code=$$?; \
grep -E '^(PASS|FAIL) |^[a-z ]+ (u_site[0-9] )?$(3) $(4): ' $(call timing_fill_log,$(1),$(2),$(3),$(4)); \
test $$code -eq 0 || { echo "fill $(1) $(2) $(3) $(4): exit status $$code, log $(call timing_fill_log,$(1),$(2),$(3),$(4))"; false; }; }
endef

# flat timing of the top in its modes and of the site alone in its own, and the clock tree, on the filled layouts
timing-fill: $(TIMING_FILL_SPEFS) $(foreach block,fba_site fba_top,$(call timing_unfilled_spef,$(block)) $(BUILD)/kept/$(block).nets)
	@$(foreach block,fba_site fba_top,python3 scripts/timing/fill_capacitance.py $(call timing_unfilled_spef,$(block)) \
		$(call timing_fill_spef,$(block),slow) $(BUILD)/kept/$(block).nets --label "$(block) slow" || exit 1;)
	@status=0; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
		$(call timing_fill_session,flat,fba_top,$(mode),$(corner),TIMING_SLACK_LIMIT=$(TIMING_SLACK_LIMIT)) || status=1;)) \
	$(foreach mode,$(TIMING_SITE_MODES),$(foreach corner,$(TIMING_CORNERS),\
		$(call timing_fill_session,flat,fba_site,$(mode),$(corner),TIMING_SLACK_LIMIT=$(TIMING_SLACK_LIMIT)) || status=1;)) \
	$(foreach mode,$(TIMING_CLOCK_MODES),$(foreach corner,$(TIMING_CORNERS),\
		$(call timing_fill_session,clock_tree,fba_top,$(mode),$(corner),\
			TIMING_INSERTION_LIMIT=$(TIMING_INSERTION_LIMIT) TIMING_SKEW_LIMIT=$(TIMING_SKEW_LIMIT) \
			TIMING_SRAM_LEAD_WINDOW="$(TIMING_SRAM_LEAD_WINDOW)") || status=1;)) \
	exit $$status

# each check on a bad input
timing-cases:
	tests/cases/timing/run.sh
