# ============================================================================
#  equivalence.mk    Equivalence of the placed partition netlist with its RTL
# ============================================================================

EQCHECK ?= eqcheck
EQ_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
            AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
            $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)))

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real build folder with its inputs one folder below.
# $(1) level, $(2) netlist, $(3) the stage that writes it
define equivalence_rule
.PHONY: $(1)-equivalence
$(1)-equivalence: $(3)
	rm -rf $(BUILD)/equivalence-$(1) && mkdir -p $(BUILD)/equivalence-$(1)/in
	cd $$$$(realpath $(BUILD))/equivalence-$(1) && \
	gatesyn ref --top $(1) $(foreach lib,$(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib),--lib $(lib)) \
	    --remove-port scan_out -o in/ref.v --findings in/findings.txt $(addprefix $(CURDIR)/,$(SOURCES_$(1))) > ref.log 2>&1
	python3 tools/eqcheck_job.py $(1) $(2) $$$$(realpath $(BUILD))/equivalence-$(1) $$$$(realpath $(BUILD))/synth-$(1)/stages \
	    $(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
	cd $$$$(realpath $(BUILD))/equivalence-$(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 || \
	    { tail -3 run.log; echo "EQUIVALENCE FAIL $(1)"; exit 1; }
	@grep -h "Verdict" $(BUILD)/equivalence-$(1)/run.log | sed 's/.*Verdict/Verdict/' | cut -c1-120
	@echo "EQUIVALENCE PASS $(1)"
endef

$(eval $(call equivalence_rule,asf_lane,$(BUILD)/asf_lane/placed.v,$(BUILD)/asf_lane/5_placed.odb))
