SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

LAYOUT_HOOKS := tools/hooks/layout.tcl

SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* \
	sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*

# $(call synthesize,BLOCK,FILES,SDC,LIBS,LEFS,BLACKBOXES)
define synthesize
	@mkdir -p $(BUILD)/$(1)/logs
	$(FLOW_ENVIRONMENT) SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_LIBS="$(4)" \
	SYNTH_LEFS="$(5)" SYNTH_BLACKBOX="$(6)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(SYNTHESIS) tools/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
endef

# $(call layout,BLOCK,SCRIPT,LOG,MORE_ENVIRONMENT)
define layout
	@mkdir -p $(BUILD)/$(1)/logs
	$(FLOW_ENVIRONMENT) BLOCK=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS) HOOKS="$(LAYOUT_HOOKS)" $(4) \
	$(LAYOUT) -exit $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef
