# ============================================================================
#  eco_drill.mk    Metal-only ECO drill on the routed layouts
# ============================================================================

ECO        = $(BUILD)/eco

# The build folder that holds the base layouts and their synthesis, this
# build's own by default. A folder of copied layouts, which has no rules,
# lets the drill run without remaking them.
ECO_BASE_BUILD ?= $(BUILD)
ECO_BASE_VIEWS  = $(ECO_BASE_BUILD)/asf_top/views
ECO_BASE_VERIFY_VIEWS = $(foreach file,asf_verify.lef asf_verify_slow.lib asf_verify_typical.lib asf_verify_fast.lib,$(ECO_BASE_VIEWS)/$(file))
ECO_LEVELS = asf_lane asf_top
ECO_VIEWS  = $(ECO)/asf_top/views

ECO_CELL_LEFS     = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_LEFS_asf_lane = $(ECO_CELL_LEFS) $(foreach macro,$(MACROS_asf_lane),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_LEFS_asf_top  = $(ECO_CELL_LEFS) $(foreach block,$(BLOCKS_asf_top),$(ECO_BASE_BUILD)/asf_top/views/$(block).lef)

# The drilled top holds the drilled lane and the base verify partition.
ECO_BLOCK_GDS_asf_top   = $(ECO)/asf_lane/final.gds $(ECO_BASE_BUILD)/asf_verify/final.gds
ECO_BLOCK_VIEWS_asf_top = $(ECO_VIEWS)

ECO_TIMING = func_slow func_fast shift_slow shift_fast

# Sign-off judges the drilled layout's timing, decks and frozen layers.
ECO_SIGNOFF_CHECKS ?= timing,drc,lvs,frozen

# ----------------------------------------------------------------------------
#  Patched RTL, for the equivalence check only
# ----------------------------------------------------------------------------
# The RTL that the base layouts were built from. A drill on layouts older
# than rtl/ takes that commit's RTL, for example from git archive, or the
# proof fails on every change in between.
ECO_RTL ?= rtl
eco_sources = $(patsubst rtl/%,$(ECO_RTL)/%,$(SOURCES_$(1)))

$(ECO)/rtl.source: FORCE
	@mkdir -p $(ECO)
	@echo "$(ECO_RTL)" | cmp -s - $@ || echo "$(ECO_RTL)" > $@

$(ECO)/rtl/patched: tests/eco/asf_lane.patch tests/eco/asf_top.patch $(call eco_sources,asf_top) $(ECO)/rtl.source
	rm -rf $(ECO)/rtl && mkdir -p $(ECO)/rtl/rtl
	cp -r $(ECO_RTL)/. $(ECO)/rtl/rtl/
	for patch in tests/eco/asf_lane.patch tests/eco/asf_top.patch; do \
	    patch -d $(ECO)/rtl -p1 --forward --quiet < $$patch || exit 1; \
	done
	touch $@

# $(1) level
define eco_drill_rules
# ----------------------------------------------------------------------------
#  Spares, edits and routing
# ----------------------------------------------------------------------------
$(ECO)/$(1)/map/edits.tcl $(ECO)/$(1)/map/eco.v $(ECO)/$(1)/map/map.rpt &: tests/eco/$(1).toml scripts/eco_map.py $(ECO_BASE_BUILD)/$(1)/final.def $(ECO_BASE_BUILD)/$(1)/final.v
	@mkdir -p $(ECO)/$(1)
	python3 scripts/eco_map.py tests/eco/$(1).toml $(ECO_BASE_BUILD)/$(1)/final.def $(ECO_BASE_BUILD)/$(1)/final.v $(ECO)/$(1)/map \
	    $(ECO_LEFS_$(1)) > $(ECO)/$(1)/map.log 2>&1 || (cat $(ECO)/$(1)/map.log; exit 1)

$(ECO)/$(1)/9_final.odb $(ECO)/$(1)/final.def $(ECO)/$(1)/final.v $(ECO)/$(1)/final.spef $(ECO)/$(1)/nets.rpt &: $(ECO)/$(1)/map/edits.tcl flow/eco_drill.tcl $(COMMON_FLOW) $(ECO_BASE_BUILD)/$(1)/9_final.odb
	ECO_BASE=$(ECO_BASE_BUILD)/$(1)/9_final.odb ECO_EDITS=$(ECO)/$(1)/map/edits.tcl \
	$$(call run_layout_at,$(1),flow/eco_drill.tcl,eco_drill,$(ECO)/$(1),$(ECO_BASE_VIEWS))

$(ECO)/$(1)/final.gds: $(ECO)/$(1)/final.def flow/gds.py $(ECO_BLOCK_GDS_$(1))
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS_$(1))" \
	BLOCK_VIEWS=$(ECO_BASE_VIEWS) BLOCKS="$(BLOCKS_$(1))" BLOCK_GDS="$(ECO_BLOCK_GDS_$(1))" \
	$(PYTHON_EXE) flow/gds.py $(ECO)/$(1)/final.def $$@ > $(ECO)/$(1)/10_gds.log 2>&1 || (tail -20 $(ECO)/$(1)/10_gds.log; exit 1)

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------
# A report takes its name only when its check passes.
$(ECO)/$(1)/placement.rpt: scripts/eco_placement.py $(ECO_BASE_BUILD)/$(1)/final.def $(ECO)/$(1)/final.def
	python3 scripts/eco_placement.py $(ECO_BASE_BUILD)/$(1)/final.def $(ECO)/$(1)/final.def $(ECO)/$(1)/placement.txt | tail -2
	mv $(ECO)/$(1)/placement.txt $$@

$(ECO)/$(1)/xor.rpt: scripts/eco_xor.py $(ECO_BASE_BUILD)/$(1)/final.gds $(ECO)/$(1)/final.gds
	$(PYTHON_EXE) scripts/eco_xor.py $(ECO_BASE_BUILD)/$(1)/final.gds $(ECO)/$(1)/final.gds $(ECO)/$(1)/xor.txt | tail -2
	mv $(ECO)/$(1)/xor.txt $$@

# Timing before and after, one mode and corner a session
$(ECO)/$(1)/timing.rpt: $(ECO)/$(1)/9_final.odb $(ECO)/$(1)/final.spef flow/eco.tcl flow/eco_paths.tcl $(if $(ECO_BLOCK_VIEWS_$(1)),$(ECO_VIEWS)/asf_lane.lef)
	@mkdir -p $(ECO)/$(1)/timing
	$(foreach check,$(ECO_TIMING),ECO_STEP=check MODE=$(word 1,$(subst _, ,$(check))) CORNER=$(word 2,$(subst _, ,$(check))) \
	    ECO_INPUT=$(ECO_BASE_BUILD)/$(1)/9_final.odb ECO_SPEF=$(ECO_BASE_BUILD)/$(1)/final.spef ECO_RESULT=$(ECO)/$(1)/timing/before_$(check).txt \
	    $$(call run_layout_at,$(1),flow/eco.tcl,timing/before_$(check),$(ECO)/$(1),$(ECO_BASE_VIEWS)) &&) true
	$(foreach check,$(ECO_TIMING),ECO_STEP=check MODE=$(word 1,$(subst _, ,$(check))) CORNER=$(word 2,$(subst _, ,$(check))) \
	    ECO_INPUT=$(ECO)/$(1)/9_final.odb ECO_SPEF=$(ECO)/$(1)/final.spef ECO_RESULT=$(ECO)/$(1)/timing/after_$(check).txt \
	    $$(call run_layout_at,$(1),flow/eco.tcl,timing/after_$(check),$(ECO)/$(1),$(ECO_BLOCK_VIEWS_$(1))) &&) true
	$(foreach corner,slow fast,CORNER=$(corner) ECO_INPUT=$(ECO)/$(1)/9_final.odb ECO_SPEF=$(ECO)/$(1)/final.spef \
	    ECO_EDITS=$(ECO)/$(1)/map/edits.tcl ECO_PATHS=$(ECO)/$(1)/timing/paths_$(corner).rpt \
	    $$(call run_layout_at,$(1),flow/eco_paths.tcl,timing/paths_$(corner),$(ECO)/$(1),$(ECO_BLOCK_VIEWS_$(1))) &&) true
	python3 scripts/eco_timing.py $(ECO)/$(1)/timing $(ECO_TIMING) > $(ECO)/$(1)/timing.txt
	mv $(ECO)/$(1)/timing.txt $$@
	@cat $$@

# ----------------------------------------------------------------------------
#  Sign-off of the drilled layout
# ----------------------------------------------------------------------------
.PHONY: eco-signoff-$(1)
eco-signoff-$(1): $(ECO)/$(1)/final.gds $(ECO)/$(1)/final.def $(if $(ECO_BLOCK_VIEWS_$(1)),$(ECO_VIEWS)/asf_lane.lef)
	$(SIGNOFF) run signoff/$(1)_eco.toml -D base=$(ECO_BASE_BUILD) --only $(ECO_SIGNOFF_CHECKS) --out $(ECO)/signoff-$(1) \
	    > $(ECO)/signoff-$(1).log 2>&1; status=$$$$?; tail -1 $(ECO)/signoff-$(1).log; exit $$$$status
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_drill_rules,$(level))))

# ----------------------------------------------------------------------------
#  Views of the drilled lane for the drilled top
# ----------------------------------------------------------------------------
# Verify is not drilled, so its views are the base's.
$(ECO_VIEWS)/asf_lane.lef $(foreach corner,slow typical fast,$(ECO_VIEWS)/asf_lane_$(corner).lib) &: $(ECO)/asf_lane/9_final.odb $(ECO)/asf_lane/final.spef flow/views.tcl $(ECO_BASE_VERIFY_VIEWS)
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_BASE_VERIFY_VIEWS) $(ECO_VIEWS)/
	$(foreach corner,slow typical fast,CORNER=$(corner) $(call run_layout_at,asf_lane,flow/views.tcl,views_$(corner),$(ECO)/asf_lane,$(ECO_VIEWS)) &&) true

# ----------------------------------------------------------------------------
#  The drill
# ----------------------------------------------------------------------------
.PHONY: eco-drill eco-drill-checks eco-drill-selftest
eco-drill-checks: $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/placement.rpt $(ECO)/$(level)/xor.rpt \
	$(ECO)/$(level)/equivalence.rpt $(ECO)/$(level)/timing.rpt)

eco-drill: eco-drill-checks
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	    $(MAKE) --no-print-directory eco-signoff-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO DRILL FAIL, sign-off of:$$failed"; exit 1; fi; \
	echo "ECO DRILL PASS"

# Bad inputs: the drilled lane with a new cell and with a moved cell, and
# its netlist against the RTL without the patch.
eco-drill-selftest: $(ECO)/asf_lane/final.def $(ECO_BASE_BUILD)/asf_lane/final.def $(ECO_BASE_BUILD)/asf_lane/final.gds eco-equivalence-selftest-asf_lane
	ECO=$(ECO) BASE=$(ECO_BASE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) MACROS="$(MACROS_asf_lane)" \
	bash scripts/eco_selftest.sh

include tools/eco_equivalence.mk
