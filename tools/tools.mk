# ============================================================================
#  tools.mk    Tool names, versions and the rules that call them
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------
# $(1) level
define synthesis_rule
$(BUILD)/synth-$(1)/netlist.v: $(call hashed,synth-$(1),tools/synth.tcl $(SDC_$(1)) $(SOURCES_$(1))) $(BUILD)/synth-$(1)/hash/settings
	@mkdir -p $$(@D)
	printf '%s\n' $(SOURCES_$(1)) > $(BUILD)/synth-$(1)/sources.f
	ASF_GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS="$(MACROS_$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" PARAMETERS="$(PARAMETERS_$(1))" RESETS="$(RESETS_$(1))" \
	$(GATESYN) tools/synth.tcl $(1) $(BUILD)/synth-$(1)/sources.f $(SDC_$(1)) $(BUILD)/synth-$(1) \
	    > $(BUILD)/synth-$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/synth-$(1)/synth.log; exit 1)
endef

# The same for other sources, such as an ECO's patched copy, in folder $(2)
# $(1) level, $(2) folder, $(3) sources, $(4) a file that marks them ready
define synthesis_rule_at
$(2)/synth-$(1)/netlist.v: tools/synth.tcl $(SDC_$(1)) $(4)
	@mkdir -p $$(@D)
	printf '%s\n' $(3) > $(2)/synth-$(1)/sources.f
	ASF_GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) MACROS="$(MACROS_$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" PARAMETERS="$(PARAMETERS_$(1))" RESETS="$(RESETS_$(1))" \
	$(GATESYN) tools/synth.tcl $(1) $(2)/synth-$(1)/sources.f $(SDC_$(1)) $(2)/synth-$(1) \
	    > $(2)/synth-$(1)/synth.log 2>&1 || (tail -20 $(2)/synth-$(1)/synth.log; exit 1)
endef

# ----------------------------------------------------------------------------
#  Layout
# ----------------------------------------------------------------------------
# $(1) level, $(2) script, $(3) log name; the script reads its settings from
# the environment.
LAYOUT_HOOKS = tools/layout_hooks.tcl

run_layout = ASF_GRADE=$(GRADE) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" \
	BLOCK_VIEWS=$(BUILD)/asf_top/views NETLIST=$(BUILD)/synth-$(1)/netlist.v \
	$(LAYPNR) -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1 || (tail -20 $(BUILD)/$(1)/$(3).log; exit 1)

# The same in a build folder of its own, $(4), with the partitions' views
# from $(5) where given
run_layout_at = ASF_GRADE=$(GRADE) LEVEL=$(1) BUILD_DIR=$(4) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" \
	BLOCK_VIEWS=$(or $(5),$(BUILD)/asf_top/views) NETLIST=$(BUILD)/synth-$(1)/netlist.v \
	$(LAYPNR) -exit $(2) > $(4)/$(3).log 2>&1 || (tail -20 $(4)/$(3).log; exit 1)

tool_versions:
	@$(GATESYN) --version
	@$(LAYPNR) --version
