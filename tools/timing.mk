BUILD ?= build
LAYOUT ?= laypnr
TIMING_BUILD ?= $(BUILD)/timing
TIMING_SIGNOFF ?= $(BUILD)/signoff
TIMING_THREADS := 4
TIMING_CORNERS ?= slow fast
TIMING_MODES ?= buf dir shift
TIMING_CLOCK_MODES ?= buf dir
TIMING_SITE_MODES ?= func shift

# limits of the specification, and the slack and pulse margins
TIMING_SLACK_LIMIT ?= 0.0
TIMING_INSERTION_LIMIT ?= 6.0
TIMING_SKEW_LIMIT ?= 0.6
TIMING_PULSE_MARGIN ?= 0.0

# wire capacitance that the fill may add, to the nets it comes near and to the kept nets
TIMING_FILL_SCALE ?= 1.30
TIMING_FILL_KEPT_SCALE ?= 1.05
TIMING_FILL_KEPT_SCALE_fba_site ?= $(TIMING_FILL_KEPT_SCALE)
TIMING_FILL_KEPT_SCALE_fba_top ?= 1.10
TIMING_FILL_NETS_fba_site ?= $(BUILD)/kept/fba_site.nets
TIMING_FILL_NETS_fba_top ?= $(BUILD)/kept/fba_top.nets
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
timing_log = $(TIMING_BUILD)/logs/$(1)_$(2)_$(3).log
define timing_session
{ mkdir -p $(TIMING_BUILD)/logs; \
TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(TIMING_BUILD)/reports TIMING_THREADS=$(TIMING_THREADS) \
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

.PHONY: timing timing-flat timing-clock-tree timing-duty-cycle timing-fill timing-cases
timing: timing-flat timing-clock-tree timing-duty-cycle timing-fill

timing-flat: $(TIMING_OWN_SPEFS)
	$(call timing_sessions,flat,$(TIMING_MODES),TIMING_SLACK_LIMIT=$(TIMING_SLACK_LIMIT))

timing-clock-tree: $(TIMING_OWN_SPEFS)
	$(call timing_sessions,clock_tree,$(TIMING_CLOCK_MODES),\
		TIMING_INSERTION_LIMIT=$(TIMING_INSERTION_LIMIT) TIMING_SKEW_LIMIT=$(TIMING_SKEW_LIMIT))

timing-duty-cycle: $(TIMING_OWN_SPEFS)
	$(call timing_sessions,duty_cycle,$(TIMING_CLOCK_MODES),TIMING_PULSE_MARGIN=$(TIMING_PULSE_MARGIN))

# $(call timing_fill_session,LEVEL,MODE,CORNER)
timing_fill_log = $(TIMING_FILL_BUILD)/logs/$(1)_$(2)_$(3).log
define timing_fill_session
{ mkdir -p $(TIMING_FILL_BUILD)/logs; \
TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) TIMING_OUT=$(TIMING_FILL_BUILD)/reports TIMING_THREADS=$(TIMING_THREADS) \
TIMING_SITE_NETLIST=$(BUILD)/fba_site/12_finish.v TIMING_TOP_NETLIST=$(BUILD)/fba_top/12_finish.v \
TIMING_SITE_SPEF=$(TIMING_FILL_BUILD)/spef/fba_site_$(3).spef TIMING_TOP_SPEF=$(TIMING_FILL_BUILD)/spef/fba_top_$(3).spef \
TIMING_SLACK_LIMIT=$(TIMING_SLACK_LIMIT) $(LAYOUT) -exit scripts/timing/flat.tcl > $(call timing_fill_log,$(1),$(2),$(3)) 2>&1; code=$$?; \
grep -E '^(PASS|FAIL) |^[a-z ]+ $(2) $(3): ' $(call timing_fill_log,$(1),$(2),$(3)); \
test $$code -eq 0 || { echo "fill $(1) $(2) $(3): exit status $$code, log $(call timing_fill_log,$(1),$(2),$(3))"; false; }; }
endef

# both levels with every wire but the kept nets' scaled up, each level with its own modes
timing-fill: $(TIMING_OWN_SPEFS) $(TIMING_FILL_NETS_fba_site) $(TIMING_FILL_NETS_fba_top)
	@mkdir -p $(TIMING_FILL_BUILD)/spef
	@$(foreach block,fba_site fba_top,$(foreach corner,$(TIMING_CORNERS),\
		python3 scripts/timing/scale_spef.py $(TIMING_SPEF_$(block)_$(corner)) $(TIMING_FILL_BUILD)/spef/$(block)_$(corner).spef \
		--factor $(TIMING_FILL_SCALE) --kept-factor $(TIMING_FILL_KEPT_SCALE_$(block)) --nets $(TIMING_FILL_NETS_$(block)) || exit 1;))
	@status=0; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(call timing_fill_session,fba_top,$(mode),$(corner)) || status=1;)) \
	$(foreach mode,$(TIMING_SITE_MODES),$(foreach corner,$(TIMING_CORNERS),$(call timing_fill_session,fba_site,$(mode),$(corner)) || status=1;)) \
	exit $$status

# each check on a bad input
timing-cases:
	tests/cases/timing/run.sh
