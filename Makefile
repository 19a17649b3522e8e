BUILD := build
SUMS := $(BUILD)/sums
# the flow's results repeat exactly only at a fixed thread count
THREADS ?= 8

include tools/tools.mk

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_LIBS := $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(name)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(name).lef)

fba_site_DESIGN ?= designs/fba_site.json
fba_top_DESIGN ?= designs/fba_top.json

# a functional ECO carries the changed registers' cones of a new netlist into the routed database of a release:
# make ECO=1 BUILD=<new folder> ECO_START_BUILD=<the release's build> fba_site_ECO_REGISTERS='...' fba_top_ECO_REGISTERS='...'
ECO ?= 0

# speed grades: the constraints' CLK_REF period, and the nominal period of the mode-switch runs, whose half is the
# pulse bound; the 155 MHz grade's bound is half a 155 MHz period, which 6.451 ns rounds down
GRADE_155_PERIOD := 6.451
GRADE_155_NOMINAL := 6.4516
GRADE_170_PERIOD := 5.882
GRADE_170_NOMINAL := 5.8824
GRADES := 155 170

# one layout serves both grades, so it is built at the faster one; GRADE names the grade that the checks judge
LAYOUT_GRADE := 170
GRADE ?= 155
ifeq ($(GRADE_$(GRADE)_PERIOD),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
LAYOUT_PERIOD := $(GRADE_$(LAYOUT_GRADE)_PERIOD)
GRADE_PERIOD := $(GRADE_$(GRADE)_PERIOD)
MODE_SWITCH_PERIOD_NS := $(GRADE_$(GRADE)_NOMINAL)
# the grade's sign-off configurations and design descriptions carry this suffix
GRADE_SUFFIX := $(if $(filter 155,$(GRADE)),,_$(GRADE))

# synthesis and layout read the constraints at the layout's period
FLOW_ENVIRONMENT := CLK_REF_PERIOD=$(LAYOUT_PERIOD)
SETTINGS := $(BUILD)/settings
$(SETTINGS)/clk_ref_period: FORCE
	@mkdir -p $(@D)
	@echo '$(LAYOUT_PERIOD)' | cmp -s - $@ || echo '$(LAYOUT_PERIOD)' > $@
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

fba_site_SDC := constraints/fba_site/func.sdc
fba_site_CONSTRAINTS := $(wildcard constraints/fba_site/*.sdc) constraints/clock_ref.sdc $(SETTINGS)/clk_ref_period
fba_site_SYNTH_LIBS := $(SRAM_LIBS)
fba_site_SYNTH_LEFS := $(SRAM_LEFS)
fba_site_BLACKBOXES :=

fba_top_SDC := constraints/fba_top/buf.sdc
fba_top_CONSTRAINTS := $(wildcard constraints/fba_top/*.sdc) constraints/clock_ref.sdc $(SETTINGS)/clk_ref_period
fba_top_SYNTH_LIBS := $(BUILD)/fba_site/fba_site_slow.lib
fba_top_SYNTH_LEFS := $(BUILD)/fba_site/fba_site.lef
fba_top_VIEWS = $(SITE_VIEWS)
fba_top_BLACKBOXES := fba_site

STAGES := 2_floorplan 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch 7_detail_place \
	8_repair 9_clock 10_global_route 11_detail_route 12_finish
2_floorplan_SCRIPT := floorplan
3_power_grid_SCRIPT := power_grid
4_scan_swap_SCRIPT := scan_swap
5_global_place_SCRIPT := global_place
6_scan_stitch_SCRIPT := scan_stitch
7_detail_place_SCRIPT := detail_place
8_repair_SCRIPT := repair
9_clock_SCRIPT := clock
10_global_route_SCRIPT := global_route
11_detail_route_SCRIPT := detail_route
12_finish_SCRIPT := finish

# files that each stage reads beside the block's setup and the one before it
2_floorplan_READS = flow/$(1)/floorplan.tcl flow/lib/chip.tcl flow/lib/scan.tcl $(wildcard flow/$(1)/pin_order.tcl)
3_power_grid_READS = flow/$(1)/power_grid.tcl
5_global_place_READS = $(wildcard flow/$(1)/global_place.tcl)
4_scan_swap_READS = flow/lib/scan.tcl
6_scan_stitch_READS = flow/lib/scan.tcl
9_clock_READS = flow/$(1)/clock.tcl
10_global_route_READS = flow/$(1)/eco.tcl

.PHONY: all site top clean-site clean-top FORCE
all: top
site: $(BUILD)/fba_site/12_finish.odb
top: $(BUILD)/fba_top/12_finish.odb

# content checksums, so that a stage reruns when what it reads changes and not when a date does
sums = $(patsubst %,$(SUMS)/%.md5,$(1))
$(SUMS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
FORCE:

define block_rules
$(BUILD)/$(1)/1_synth.v: $$(call sums,$$(call design_files,$$($(1)_DESIGN)) $$($(1)_CONSTRAINTS) tools/synth.tcl tools/tools.mk $$($(1)_SYNTH_LIBS) $$($(1)_SYNTH_LEFS))
	$$(call synthesize,$(1),$$(call design_files,$$($(1)_DESIGN)),$$($(1)_SDC),$$($(1)_SYNTH_LIBS),$$($(1)_SYNTH_LEFS),$$($(1)_BLACKBOXES))

$(1)_PREVIOUS := $(BUILD)/$(1)/1_synth.v
$$(if $$(filter 1,$$(ECO)),$$(eval $$(call eco_rule,$(1))),$$(foreach stage,$$(STAGES),$$(eval $$(call stage_rule,$(1),$$(stage)))))
endef

# the ECO stage: the changed registers' cones of the new netlist carried into the release's routed database
define eco_rule
$(BUILD)/$(1)/eco_registers: FORCE
	@mkdir -p $$(@D)
	@echo '$$($(1)_ECO_REGISTERS)' | cmp -s - $$@ || echo '$$($(1)_ECO_REGISTERS)' > $$@
$(BUILD)/$(1)/12_finish.odb: $$(call sums,$(ECO_START_BUILD)/$(1)/12_finish.odb $(ECO_START_BUILD)/$(1)/12_finish.v $(BUILD)/$(1)/1_synth.v flow/stages/eco.tcl \
		scripts/eco_cones.py flow/lib/common.tcl flow/$(1)/setup.tcl $(BUILD)/$(1)/eco_registers $$($(1)_CONSTRAINTS) \
		$$(LAYOUT_HOOKS) $$($(1)_VIEWS))
	$$(call layout,$(1),flow/stages/eco.tcl,12_eco,ECO_START=$(ECO_START_BUILD)/$(1)/12_finish.odb ECO_NETLIST=$(BUILD)/$(1)/1_synth.v ECO_REGISTERS='$$($(1)_ECO_REGISTERS)')
endef

define stage_rule
$(BUILD)/$(1)/$(2).odb: $$(call sums,$$($(1)_PREVIOUS) flow/stages/$$($(2)_SCRIPT).tcl flow/lib/common.tcl flow/$(1)/setup.tcl $$($(1)_CONSTRAINTS) $$(LAYOUT_HOOKS) $$(call $(2)_READS,$(1)) $$($(1)_VIEWS))
	$$(call layout,$(1),flow/stages/$$($(2)_SCRIPT).tcl,$(2))
$(1)_PREVIOUS := $(BUILD)/$(1)/$(2).odb
endef

$(eval $(call block_rules,fba_site))

# the site's abstract and timing views, from the finished site or, for an early top, an earlier stage
SITE_VIEW_STAGE ?= 12_finish
SITE_VIEWS := $(BUILD)/fba_site/fba_site.lef $(foreach corner,slow typ fast,$(BUILD)/fba_site/fba_site_$(corner).lib)
.PHONY: site-views
site-views: $(SITE_VIEWS)

# one corner a session, so that each view keeps its own clock-to-output, and for the top one mode a session
# $(call view_rule,BLOCK,CORNER,STAGE,MORE_INPUTS,MODE)
define view_rule
$(BUILD)/$(1)/$(1)_$(if $(5),$(5)_)$(2).lib: $$(call sums,$(BUILD)/$(1)/$(3).odb flow/stages/views.tcl flow/lib/common.tcl flow/$(1)/setup.tcl $($(1)_CONSTRAINTS) $(4))
	$$(call layout,$(1),flow/stages/views.tcl,views_$(if $(5),$(5)_)$(2),VIEW_STAGE=$(3) VIEW_CORNER=$(2)$(if $(5), VIEW_MODE=$(5)))
endef
$(foreach corner,slow typ fast,$(eval $(call view_rule,fba_site,$(corner),$(SITE_VIEW_STAGE))))
$(BUILD)/fba_site/fba_site.lef: $(BUILD)/fba_site/fba_site_slow.lib

$(eval $(call block_rules,fba_top))

# the top's views for chip assembly, from the finished top, in BUF and in DIR
# the outputs follow CLK_REF in BUF and FCLK in DIR, as a register inside the top selects, so each mode has its own view
fba_top_VIEW_MODES := buf dir
TOP_VIEWS := $(BUILD)/fba_top/fba_top.lef \
	$(foreach mode,$(fba_top_VIEW_MODES),$(foreach corner,slow typ fast,$(BUILD)/fba_top/fba_top_$(mode)_$(corner).lib))
$(foreach mode,$(fba_top_VIEW_MODES),$(foreach corner,slow typ fast,$(eval $(call view_rule,fba_top,$(corner),12_finish,$(SITE_VIEWS),$(mode)))))
$(BUILD)/fba_top/fba_top.lef: $(BUILD)/fba_top/fba_top_buf_slow.lib
.PHONY: top-views
top-views: $(TOP_VIEWS)

# GDS, merged from the finished DEF and the cells' and macros' own GDS, then filled (scripts/fill.py)
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
fba_site_GDS_IN := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(name).gds)
fba_site_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
fba_top_GDS_IN := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(BUILD)/fba_site/fba_site.gds
fba_top_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BUILD)/fba_site/fba_site.lef

KEPT := $(BUILD)/kept

# the site's fill leaves room for what the routed top draws over it: the TopMetal2 straps and their vias
fba_site_FILL_READS := $(BUILD)/fba_top/12_finish.def
fba_site_FILL_OPTIONS := -rd parent_def=$(BUILD)/fba_top/12_finish.def -rd parent_lefs=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	-rd parent_kept_nets=$(KEPT)/fba_top.nets
fba_top_FILL_READS :=
fba_top_FILL_OPTIONS :=

# timing-critical nets: no fill within KEPT_DISTANCE on their own layer, nor within KEPT_COVER on the metal layers beside
KEPT_DISTANCE := 1.0
KEPT_COVER := 1.5
define kept_fill
$(1)_FILL_READS += $(KEPT)/$(1).nets $(KEPT)/fba_top.nets $(KEPT)/settings $(BUILD)/$(1)/12_finish.def
$(1)_FILL_OPTIONS += -rd kept_nets=$(KEPT)/$(1).nets -rd routed_def=$(BUILD)/$(1)/12_finish.def -rd routed_lefs="$$($(1)_LEFS)" \
	-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd kept_distance=$(KEPT_DISTANCE) -rd kept_cover=$(KEPT_COVER)
endef
$(eval $(call kept_fill,fba_site))
$(eval $(call kept_fill,fba_top))

# the factors and distances, rewritten only when they change
KEPT_SETTINGS = scale $(TIMING_FILL_SCALE) kept $(TIMING_FILL_KEPT_SCALE) distance $(KEPT_DISTANCE) cover $(KEPT_COVER)
$(KEPT)/settings: FORCE
	@mkdir -p $(@D)
	@echo '$(KEPT_SETTINGS)' | cmp -s - $@ || echo '$(KEPT_SETTINGS)' > $@

# the finish stage writes the DEF and the netlist beside its database
$(foreach block,fba_site fba_top,$(eval $(BUILD)/$(block)/12_finish.def $(BUILD)/$(block)/12_finish.v: $(BUILD)/$(block)/12_finish.odb ;))

# the SRAM LEFs name bit-cell placeholders that their GDS leaves empty
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# the merge without fill stays as $(1)_unfilled.gds
define gds_rule
$(BUILD)/$(1)/$(1)_unfilled.gds: $$(call sums,$(BUILD)/$(1)/12_finish.odb $$($(1)_GDS_IN))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $(BUILD)/$(1)/$(1).lyt \
	    --lef-files $$(abspath $$($(1)_LEFS)) --reference-dir $(BUILD)/$(1) --map-files $(PLATFORM_DIR)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/12_finish.def -rd in_files="$$($(1)_GDS_IN)" -rd seal_file= \
	    -rd out_file=$$@ -rd tech_file=$(BUILD)/$(1)/$(1).lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/$(1)/logs/gds.log 2>&1 || { rm -f $$@; tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(BUILD)/$(1)/$(1).gds: $$(call sums,$(BUILD)/$(1)/$(1)_unfilled.gds scripts/fill.py $$($(1)_FILL_READS))
	klayout -zz -r scripts/fill.py -rd input=$(BUILD)/$(1)/$(1)_unfilled.gds -rd output=$$@ -rd top=$(1) -rd threads=$(THREADS) \
	    $$($(1)_FILL_OPTIONS) > $(BUILD)/$(1)/logs/fill.log 2>&1 || { rm -f $$@; tail -20 $(BUILD)/$(1)/logs/fill.log; exit 1; }
endef
$(eval $(call gds_rule,fba_site))
$(eval $(call gds_rule,fba_top))
# pictures of both routed levels for the documents, from the merges without fill (scripts/picture.py)
.PHONY: pictures
pictures: $(BUILD)/fba_top/fba_top_unfilled.gds $(BUILD)/fba_site/fba_site_unfilled.gds
	python3 scripts/picture.py $(BUILD)/fba_top/fba_top_unfilled.gds doc/images/fba_top.png 600
	python3 scripts/picture.py $(BUILD)/fba_site/fba_site_unfilled.gds doc/images/fba_site.png 250

.PHONY: gds fill-case
gds: $(BUILD)/fba_site/fba_site.gds $(BUILD)/fba_top/fba_top.gds
# the fill script on small layouts: the filler rules, and a block's fill under a shape of the top
fill-case:
	tests/cases/fill/run.sh

clean-site:
	rm -rf $(BUILD)/fba_site $(SUMS)/$(BUILD)/fba_site
clean-top:
	rm -rf $(BUILD)/fba_top $(SUMS)/$(BUILD)/fba_top

# floorplan and scan targets of the placed (later the routed) layout
CHECK_STAGE ?= 8_repair
# the floorplan targets are judged on the routed layout, for which the top's band is sized; FLOORPLAN_STAGE=8_repair judges the placed one
FLOORPLAN_STAGE ?= 12_finish
.PHONY: check-floorplan check-floorplan-site check-floorplan-top check-floorplan-case
check-floorplan: check-floorplan-site check-floorplan-top check-floorplan-case
check-floorplan-site: $(BUILD)/fba_site/$(FLOORPLAN_STAGE).odb
	FLOORPLAN_BLOCK=fba_site FLOORPLAN_DEF=$(BUILD)/fba_site/$(FLOORPLAN_STAGE).def openroad -no_init -exit scripts/check_floorplan.tcl
check-floorplan-top: $(BUILD)/fba_top/$(FLOORPLAN_STAGE).odb
	FLOORPLAN_BLOCK=fba_top FLOORPLAN_DEF=$(BUILD)/fba_top/$(FLOORPLAN_STAGE).def openroad -no_init -exit scripts/check_floorplan.tcl
check-floorplan-case: $(BUILD)/fba_site/12_finish.odb
	tests/cases/floorplan/run.sh

# feed points of the top's grid for the IR check, written from the routed top into the sign-off configuration
.PHONY: power-sources
power-sources: $(BUILD)/fba_top/12_finish.odb
	python3 scripts/power_sources.py $(BUILD)/fba_top/12_finish.def > signoff/fba_top.power.toml

# constraints and taps of the placed layout against the sign-off limits
.PHONY: early early-site early-top
early: early-site early-top
early-site: $(BUILD)/fba_site/$(CHECK_STAGE).odb
	signoff run signoff/fba_site.toml --early $(BUILD)/fba_site/$(CHECK_STAGE).def
early-top: $(BUILD)/fba_top/$(CHECK_STAGE).odb
	signoff run signoff/fba_top.toml --early $(BUILD)/fba_top/$(CHECK_STAGE).def

# antenna ratios with each metal step's own diffusion, which the kit's deck and the sign-off command judge per net
ANTENNA_OUT := $(BUILD)/antenna
.PHONY: antenna antenna-site antenna-top antenna-case
antenna: antenna-site antenna-top antenna-case
antenna-site: $(BUILD)/fba_site/fba_site.gds
	scripts/antenna.sh $< fba_site $(ANTENNA_OUT)/fba_site
antenna-top: $(BUILD)/fba_top/fba_top.gds
	scripts/antenna.sh $< fba_top $(ANTENNA_OUT)/fba_top
antenna-case:
	tests/cases/antenna/run.sh

include tools/sim.mk
include tools/equivalence.mk
include tools/timing.mk

# the kept nets: clock nets, then the nets of every path that fails with the other wires' capacitance times
# TIMING_FILL_SCALE at the layout's period, from the own extraction, whose rule follows the routed DEF and not the
# sign-off run
KEPT_SPEFS := $(foreach block,fba_site fba_top,$(foreach corner,$(TIMING_CORNERS),\
	$(TIMING_BUILD)/parasitics/$(block)/$(call timing_corner_name,$(corner)).spef))
$(KEPT)/fba_top.nets: $(call sums,$(KEPT)/settings $(BUILD)/fba_site/12_finish.v $(BUILD)/fba_top/12_finish.v $(KEPT_SPEFS) \
		$(fba_site_CONSTRAINTS) $(fba_top_CONSTRAINTS) scripts/timing/protect.py scripts/timing/protect.tcl \
		scripts/timing/design.tcl scripts/timing/scale_spef.py)
	@mkdir -p $(KEPT)
	CLK_REF_PERIOD=$(LAYOUT_PERIOD) python3 scripts/timing/protect.py --command "$(LAYOUT)" --work $(KEPT)/work \
	    --factor $(TIMING_FILL_SCALE) --kept-factor $(TIMING_FILL_KEPT_SCALE) --corners $(TIMING_CORNERS) \
	    --top-modes $(TIMING_MODES) --site-modes $(TIMING_SITE_MODES) \
	    --site-netlist $(BUILD)/fba_site/12_finish.v --top-netlist $(BUILD)/fba_top/12_finish.v \
	    $(foreach block,fba_site fba_top,$(foreach corner,$(TIMING_CORNERS),\
	        --spef $(block) $(corner) $(TIMING_BUILD)/parasitics/$(block)/$(call timing_corner_name,$(corner)).spef)) \
	    --output fba_site $(KEPT)/fba_site.nets.partial --output fba_top $@.partial > $(KEPT)/protect.log 2>&1 \
	    || { tail -5 $(KEPT)/protect.log; exit 1; }
	@grep '^protect: round' $(KEPT)/protect.log
	@mv $(KEPT)/fba_site.nets.partial $(KEPT)/fba_site.nets
	@mv $@.partial $@
	@for block in fba_site fba_top; do echo "kept: $$block $$(grep -vc '^#' $(KEPT)/$$block.nets) nets"; done
$(KEPT)/fba_site.nets: $(KEPT)/fba_top.nets ;
.PHONY: kept
kept: $(KEPT)/fba_top.nets

# views for chip integration: layouts, final netlists, parasitics and constraints of both levels,
# the abstracts and timing views of both levels, and the pin order
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
fba_top_MODES := buf dir shift
fba_site_MODES := func shift
# the parasitics of the layouts as handed off, with their fill
HANDOFF_SPEFS := $(foreach block,fba_site fba_top,$(foreach corner,$(HANDOFF_CORNERS),$(TIMING_FILL_BUILD)/parasitics/$(block)/$(corner).spef))
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(foreach block,fba_site fba_top,$(foreach mode,$($(block)_MODES),\
	$(HANDOFF)/$(block)_$(mode)$(if $(filter 155,$(grade)),,_$(grade)).sdc)))
HANDOFF_FILES := $(foreach block,fba_site fba_top,$(block).gds $(block).v $(foreach corner,$(HANDOFF_CORNERS),$(block)_$(corner).spef)) \
	$(notdir $(SITE_VIEWS) $(TOP_VIEWS) $(HANDOFF_SDCS)) pin_order.tcl

# constraints of each mode at each grade's period, resolved against the routed layout
# $(call handoff_sdc_rule,BLOCK,MODE,GRADE)
define handoff_sdc_rule
$(HANDOFF)/$(1)_$(2)$(if $(filter 155,$(3)),,_$(3)).sdc: $$(call sums,$(BUILD)/$(1)/12_finish.odb $(TIMING_BUILD)/parasitics/$(1)/slow_1p08V_125C.spef flow/stages/constraints.tcl flow/lib/common.tcl flow/$(1)/setup.tcl $$($(1)_CONSTRAINTS) $$($(1)_VIEWS))
	@mkdir -p $(HANDOFF)
	$$(call layout,$(1),flow/stages/constraints.tcl,constraints_$(2)_$(3),CONSTRAINT_MODE=$(2) CONSTRAINT_SDC=$$@ CONSTRAINT_SPEF=$(TIMING_BUILD)/parasitics/$(1)/slow_1p08V_125C.spef CLK_REF_PERIOD=$(GRADE_$(3)_PERIOD))
endef
$(foreach grade,$(GRADES),$(foreach block,fba_site fba_top,$(foreach mode,$($(block)_MODES),$(eval $(call handoff_sdc_rule,$(block),$(mode),$(grade))))))

# the manifest lists exactly the views above, and files of an earlier hand-off that are no longer views are removed
# the integration notes' table of views must name the same files (scripts/check_handoff.py)
.PHONY: handoff
handoff: gds $(foreach block,fba_site fba_top,$(BUILD)/$(block)/12_finish.v) $(SITE_VIEWS) $(TOP_VIEWS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
	@mkdir -p $(HANDOFF)
	@for block in fba_site fba_top; do \
		cp $(BUILD)/$$block/$$block.gds $(HANDOFF)/$$block.gds; \
		cp $(BUILD)/$$block/12_finish.v $(HANDOFF)/$$block.v; \
		for corner in $(HANDOFF_CORNERS); do \
			cp $(TIMING_FILL_BUILD)/parasitics/$$block/$$corner.spef $(HANDOFF)/$${block}_$$corner.spef; \
		done; \
	done
	@cp $(SITE_VIEWS) $(TOP_VIEWS) flow/fba_top/pin_order.tcl $(HANDOFF)/
	@cd $(HANDOFF) && for file in *; do \
		case " $(HANDOFF_FILES) manifest.txt " in *" $$file "*) ;; *) echo "handoff: removed $$file"; rm -rf $$file;; esac; \
	done
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ', with uncommitted changes')"; \
		cd $(HANDOFF) && md5sum $(HANDOFF_FILES); } > $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt
	@python3 scripts/check_handoff.py doc/integration.rst $(HANDOFF)/manifest.txt

# the hand-off read back into a timer, each functional mode at each grade, against the sign-off's worst setup
# slack at slow; it reads the hand-off as it stands and builds none of it
# the judged figure takes the parasitics that the sign-off timed, since the hand-off SPEF holds the fill, which the
# sign-off does not extract; the hand-off SPEF is timed beside it
READBACK := $(BUILD)/readback
# the sign-off run of each configuration that the read-back is held against (% is the configuration's name)
READBACK_SIGNOFF ?= $(BUILD)/signoff/%
readback_signoff = $(subst %,$(1),$(READBACK_SIGNOFF))
READBACK_CASES ?= $(foreach grade,$(GRADES),fba_site:func:$(grade) fba_top:buf:$(grade) fba_top:dir:$(grade))
READBACK_TOLERANCE ?= 0.005
READBACK_LIBS_fba_site := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)
READBACK_LIBS_fba_top := $(READBACK_LIBS_fba_site) $(HANDOFF)/fba_site_slow.lib
grade_suffix = $(if $(filter 155,$(1)),,_$(1))
$(foreach block,fba_site fba_top,$(eval READBACK_FILL_SPEF_$(block) ?= $(HANDOFF)/$(block)_slow_1p08V_125C.spef) \
	$(foreach grade,$(GRADES),$(eval READBACK_SPEF_$(block)_$(grade) ?= \
		$(call readback_signoff,$(block)$(call grade_suffix,$(grade)))/parasitics/slow_1p08V_125C.spef) \
	$(foreach mode,$($(block)_MODES),$(eval READBACK_SDC_$(block)_$(mode)_$(grade) ?= \
		$(HANDOFF)/$(block)_$(mode)$(call grade_suffix,$(grade)).sdc))))

# $(call readback_session,LEVEL,MODE,GRADE)
# a session passes with exit status 0 and without a warning or error of the timer
readback_log = $(READBACK)/$(1)_$(2)_$(3).log
define readback_session
{ READBACK_LEVEL=$(1) READBACK_MODE=$(2) READBACK_GRADE=$(3) READBACK_TOLERANCE=$(READBACK_TOLERANCE) \
READBACK_LIBERTY="$(READBACK_LIBS_$(1))" READBACK_NETLIST=$(HANDOFF)/$(1).v READBACK_SDC=$(READBACK_SDC_$(1)_$(2)_$(3)) \
READBACK_SPEF=$(READBACK_SPEF_$(1)_$(3)) READBACK_FILL_SPEF=$(READBACK_FILL_SPEF_$(1)) \
READBACK_REPORT=$(call readback_signoff,$(1)$(call grade_suffix,$(3)))/report.json \
sta -no_init -no_splash -exit scripts/timing/readback.tcl > $(call readback_log,$(1),$(2),$(3)) 2>&1; code=$$?; \
grep -E '^(PASS|FAIL) |^readback ' $(call readback_log,$(1),$(2),$(3)); \
warned=$$(grep -cE '^(Warning|Error)' $(call readback_log,$(1),$(2),$(3))); \
test $$warned -eq 0 || echo "FAIL readback $(1) $(2) $(3) slow: $$warned warnings or errors of the timer, log $(call readback_log,$(1),$(2),$(3))"; \
test $$code -eq 0 || echo "readback $(1) $(2) $(3) slow: exit status $$code, log $(call readback_log,$(1),$(2),$(3))"; \
test $$code -eq 0 && test $$warned -eq 0; }
endef

.PHONY: handoff-readback handoff-readback-case
handoff-readback:
	@mkdir -p $(READBACK)
	@status=0; \
	$(foreach case,$(READBACK_CASES),$(call readback_session,$(word 1,$(subst :, ,$(case))),$(word 2,$(subst :, ,$(case))),$(word 3,$(subst :, ,$(case)))) || status=1;) \
	exit $$status

# registers that sample a register which another reset can clear while their own reset is released, on the
# elaborated RTL; the allowed crossing has its reason in the specification (Synchronizers)
RESET_CROSSINGS_ALLOW := u_rclk_gen.hold_out_q=u_flow_ctrl.hold_q
RESET_CROSSINGS_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)
# $(call elaborate,FILES,JSON)
elaborate = yosys -q -l $(basename $(2)).log -p '$(foreach lib,$(RESET_CROSSINGS_LIBS),read_liberty -lib $(lib);) \
	read_slang --top fba_top $(1); hierarchy -top fba_top; proc; flatten; opt_clean -purge; write_json $(2)'

# the elaboration takes seconds, so it runs every time
RESET_CROSSINGS_SOURCES ?= $(call design_files,$(fba_top_DESIGN))
RESET_CROSSINGS_JSON ?= $(BUILD)/reset_crossings/fba_top.json

.PHONY: reset-crossings reset-crossings-case
reset-crossings:
	@mkdir -p $(dir $(RESET_CROSSINGS_JSON))
	@for file in $(RESET_CROSSINGS_SOURCES); do test -f $$file || { echo "RESET CROSSINGS FAIL: cannot find $$file"; exit 1; }; done
	$(call elaborate,$(RESET_CROSSINGS_SOURCES),$(RESET_CROSSINGS_JSON))
	python3 scripts/reset_crossings.py $(addprefix --allow ,$(RESET_CROSSINGS_ALLOW)) $(RESET_CROSSINGS_JSON)

# the check on a soft reset timer that starts on the bridge's PREADY, which PRESETn clears at once
reset-crossings-case:
	tests/cases/reset_crossings/run.sh

# the read-back on bad inputs
handoff-readback-case:
	tests/cases/readback/run.sh

# checks of every landing: lock, testbench at every CLK_REF period, coverage and mutants, the flow at full size,
# its constraints, floorplan, equivalence, the netlist simulations and the hand-off views
# the function checks run beside the flow, and the checks of the routed layouts in seven chains side by side
# once the parasitics that several of them read are extracted; every step runs, and ci fails after them
CI_OUT := $(BUILD)/ci
CI_LOGS := $(CI_OUT)/logs
CI_BESIDE_FLOW := ci-lock ci-function-site ci-function-top sim-bench-periods sim-reset-cases reset-crossings \
	reset-crossings-case
CI_FLOW := ci-flow ci-parasitics
CI_CHAINS := signoff timing sim delays antenna checks
CI_CHAIN_signoff := ci-early-site ci-early-top ci-layout-site ci-layout-top ci-layout-site-170 ci-layout-top-170
CI_CHAIN_timing := timing timing-cases handoff ci-handoff-readback ci-handoff-readback-case
CI_CHAIN_sim := sim-mode-switch sim-reset-pulse-netlist sim-scan sim-reset-x sim-delays sim-faults
CI_CHAIN_delays := sim-delays-top
CI_CHAIN_antenna := antenna-top
CI_CHAIN_checks := antenna-site antenna-case equivalence check-floorplan fill-case
CI_STEPS := $(CI_BESIDE_FLOW) $(CI_FLOW) $(foreach chain,$(CI_CHAINS),$(CI_CHAIN_$(chain)))

# $(call ci_chain,NAME,STEPS): the steps one after another, each with its result and wall time in the chain's log
define ci_chain
for step in $(2); do \
	begun=$$(date +%s); \
	if $(MAKE) --no-print-directory $$step >> $(CI_LOGS)/$(1).log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "ci: $$step $$result in $$(($$(date +%s) - begun)) s" | tee -a $(CI_LOGS)/$(1).log $(CI_LOGS)/results; \
done
endef

.PHONY: ci ci-parasitics $(CI_STEPS)
ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); touch $(CI_LOGS)/results; started=$$(date +%s); \
	{ $(call ci_chain,function,$(CI_BESIDE_FLOW)); } & \
	$(call ci_chain,flow,$(CI_FLOW)); \
	if grep -q '^ci: .* FAILED' $(CI_LOGS)/flow.log; then \
		for step in $(foreach chain,$(CI_CHAINS),$(CI_CHAIN_$(chain))); do \
			echo "ci: $$step FAILED, not run after the flow failed" >> $(CI_LOGS)/results; \
		done; \
	else \
		$(foreach chain,$(CI_CHAINS),{ $(call ci_chain,$(chain),$(CI_CHAIN_$(chain))); } & ) \
		true; \
	fi; \
	wait; \
	for log in function flow $(CI_CHAINS); do \
		test -f $(CI_LOGS)/$$log.log && { echo "==== $$log"; cat $(CI_LOGS)/$$log.log; }; \
	done; \
	echo "==== results"; cat $(CI_LOGS)/results; \
	passed=$$(grep -c ' passed in ' $(CI_LOGS)/results); failed=$$(grep -c ' FAILED' $(CI_LOGS)/results); \
	echo "$$passed passed, $$failed failed, $$(($$(date +%s) - started)) s"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(CI_STEPS))

# parasitics that several checks read, extracted once before they start side by side, six at a time; the
# thread count is passed on, so that a flow stage that make finds out of date keeps its own
CI_PARASITICS := $(TIMING_OWN_SPEFS) $(HANDOFF_SPEFS) \
	$(foreach block,fba_site fba_top,$(TIMING_BUILD)/parasitics/$(block)/typ_1p20V_25C.spef)
ci-parasitics:
	$(MAKE) --no-print-directory -j 6 THREADS=$(THREADS) $(CI_PARASITICS)

ci-lock:
	signoff lock

ci-function-site:
	signoff run signoff/fba_site.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fba_site.function -j 8

ci-function-top:
	signoff run signoff/fba_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fba_top.function -j 8

ci-flow: site site-views top gds

ci-early-site:
	signoff run signoff/fba_site.toml --early $(BUILD)/fba_site/$(CHECK_STAGE).def --out $(CI_OUT)/fba_site.early

ci-early-top:
	signoff run signoff/fba_top.toml --early $(BUILD)/fba_top/$(CHECK_STAGE).def --out $(CI_OUT)/fba_top.early

# routed layout: unconstrained endpoints, unmatched constraints, macros, supplies, routing and slack,
# each failing unless signoff/pending lists it
ci-layout-site:
	signoff run signoff/fba_site.toml --only constrained,sdc,exceptions,macros,grid,placement,routing,slack --out $(CI_OUT)/fba_site.layout -j 8

ci-layout-top:
	signoff run signoff/fba_top.toml --only constrained,sdc,exceptions,macros,grid,placement,routing,slack --out $(CI_OUT)/fba_top.layout -j 8

# the same at the 170 MHz grade, on the same layouts
ci-layout-site-170:
	signoff run signoff/fba_site_170.toml --only constrained,sdc,exceptions,slack --out $(CI_OUT)/fba_site_170.layout -j 8

ci-layout-top-170:
	signoff run signoff/fba_top_170.toml --only constrained,sdc,exceptions,slack --out $(CI_OUT)/fba_top_170.layout -j 8

# the hand-off read back against CI's own sign-off runs of the layouts
ci-handoff-readback: ci-layout-site ci-layout-top ci-layout-site-170 ci-layout-top-170 handoff
	$(MAKE) --no-print-directory handoff-readback READBACK_SIGNOFF='$(CI_OUT)/%.layout'

ci-handoff-readback-case: ci-handoff-readback
	READBACK_SIGNOFF='$(CI_OUT)/%.layout' tests/cases/readback/run.sh

# the whole sign-off from a clean checkout: both levels to GDS once, the command at each level for both grades, then
# the project's own checks and their bad inputs at both grades; the site runs first because the top's levels check
# reads its report, and the own checks run in chains side by side once the parasitics that they read are extracted
SIGNOFF_JOBS ?= 6
# the checks that depend on the period, at the 170 MHz grade; the 155 MHz grade runs every check
GRADE_CHECKS := timing timing-release sim-mode-switch sim-reset-pulse-netlist sim-reset-x sim-reset-cases sim-delays sim-delays-top \
	sim-mode-switch-fault sim-reset-x-fault sim-reset-cases-fault sim-delays-top-case
# each chain is one make of its own, so that its delay runs keep their own jobs
SIGNOFF_CHAINS := "GRADE=155 check-floorplan equivalence timing timing-release sim-mode-switch sim-reset-pulse-netlist sim-scan sim-reset-x sim-reset-cases sim-delays" \
	"GRADE=155 sim-delays-top sim-delays-top-seeds" "GRADE=155 sim-faults sim-bench-periods reset-crossings reset-crossings-case" "GRADE=155 antenna-site antenna-case" \
	"GRADE=155 antenna-top" "GRADE=170 $(GRADE_CHECKS)"
.PHONY: signoff signoff-site signoff-top signoff-checks signoff-prepare
signoff: ci-flow
	$(MAKE) --no-print-directory -j 2 signoff-site-155 signoff-site-170
	$(MAKE) --no-print-directory -j 2 signoff-top-155 signoff-top-170
	$(MAKE) --no-print-directory signoff-prepare
	$(MAKE) --no-print-directory signoff-checks
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-readback

signoff-site: signoff-site-$(GRADE)
signoff-top: signoff-top-$(GRADE)
$(foreach grade,$(GRADES),$(eval signoff-site-$(grade): ; signoff run signoff/fba_site$(if $(filter 155,$(grade)),,_$(grade)).toml \
	-j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fba_site$(if $(filter 155,$(grade)),,_$(grade))))
$(foreach grade,$(GRADES),$(eval signoff-top-$(grade): ; signoff run signoff/fba_top$(if $(filter 155,$(grade)),,_$(grade)).toml \
	-j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/fba_top$(if $(filter 155,$(grade)),,_$(grade))))

# what the checks of both grades read: the parasitics with and without fill and the kept nets
signoff-prepare:
	$(MAKE) --no-print-directory -j 6 THREADS=$(THREADS) $(CI_PARASITICS) $(TIMING_FILL_SPEFS) $(KEPT)/fba_top.nets

# every chain runs to its end, and the target fails after them if any failed
signoff-checks:
	@status=0; pids=; \
	for chain in $(SIGNOFF_CHAINS); do \
		$(MAKE) --no-print-directory $$chain & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	exit $$status

# the release bars at both levels and both grades, on the layouts of the last sign-off; nothing may be open
.PHONY: signoff-release
signoff-release:
	@status=0; for config in fba_site fba_top fba_site_170 fba_top_170; do \
		signoff run signoff/$$config.toml --release -j 8 --out $(BUILD)/signoff-release/$$config || status=1; \
	done; exit $$status
