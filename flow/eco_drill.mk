# ============================================================================
#  eco_drill.mk    Metal-only ECO drill on the routed layouts
# ============================================================================

DRILL = $(BUILD)/drill

# The build folder that holds the base layouts and their synthesis, this
# build's own by default. A folder of copied layouts, which has no rules,
# lets the drill run without remaking them.
ECO_BASE_BUILD ?= $(BUILD)
ECO_LEVELS = asf_lane asf_top

# Sign-off judges the drilled layout's timing, decks and frozen layers.
DRILL_SIGNOFF_CHECKS ?= timing,drc,lvs,frozen

# ----------------------------------------------------------------------------
#  Patched RTL, for the equivalence check only
# ----------------------------------------------------------------------------
# The RTL that the base layouts were built from. A drill on layouts older
# than rtl/ takes that commit's RTL, for example from git archive, or the
# proof fails on every change in between.
ECO_RTL ?= rtl
eco_sources = $(patsubst rtl/%,$(ECO_RTL)/%,$(SOURCES_$(1)))

$(DRILL)/rtl.source: FORCE
	@mkdir -p $(DRILL)
	@echo "$(ECO_RTL)" | cmp -s - $@ || echo "$(ECO_RTL)" > $@

$(DRILL)/rtl/patched: tests/eco/asf_lane.patch tests/eco/asf_top.patch $(call eco_sources,asf_top) $(DRILL)/rtl.source
	rm -rf $(DRILL)/rtl && mkdir -p $(DRILL)/rtl/rtl
	cp -r $(ECO_RTL)/. $(DRILL)/rtl/rtl/
	for patch in tests/eco/asf_lane.patch tests/eco/asf_top.patch; do \
	    patch -d $(DRILL)/rtl -p1 --forward --quiet < $$patch || exit 1; \
	done
	touch $@

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage_rules,$(level),$(DRILL),tests/eco/$(level).toml,$(ECO_BASE_BUILD))))
$(eval $(call eco_views_rules,$(DRILL),$(ECO_BASE_BUILD)))

# ----------------------------------------------------------------------------
#  Sign-off of the drilled layouts
# ----------------------------------------------------------------------------
# $(1) level
define eco_drill_signoff_rule
.PHONY: drill-signoff-$(1)
drill-signoff-$(1): $(DRILL)/$(1)/final.gds $(DRILL)/$(1)/final.def $(if $(filter asf_top,$(1)),$(DRILL)/asf_top/views/asf_lane.lef)
	$(SIGNOFF) run signoff/$(1)-drill.toml -D base=$(ECO_BASE_BUILD) --only $(DRILL_SIGNOFF_CHECKS) --out $(DRILL)/signoff-$(1) \
	    > $(DRILL)/signoff-$(1).log 2>&1; status=$$$$?; tail -1 $(DRILL)/signoff-$(1).log; exit $$$$status
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_drill_signoff_rule,$(level))))

# ----------------------------------------------------------------------------
#  The drill
# ----------------------------------------------------------------------------
.PHONY: eco-drill eco-drill-checks eco-drill-selftest
eco-drill-checks: $(foreach level,$(ECO_LEVELS),$(DRILL)/$(level)/placement.rpt $(DRILL)/$(level)/xor.rpt \
	$(DRILL)/$(level)/equivalence.rpt $(DRILL)/$(level)/timing.rpt)

eco-drill: eco-drill-checks
	@failed=""; \
	for level in $(ECO_LEVELS); do \
	    $(MAKE) --no-print-directory drill-signoff-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO DRILL FAIL, sign-off of:$$failed"; exit 1; fi; \
	echo "ECO DRILL PASS"

# Bad inputs: the drilled lane with a new cell and with a moved cell, and
# its netlist against the RTL without the patch.
eco-drill-selftest: $(DRILL)/asf_lane/final.def $(ECO_BASE_BUILD)/asf_lane/final.def $(ECO_BASE_BUILD)/asf_lane/final.gds drill-equivalence-selftest-asf_lane
	ECO=$(DRILL) BASE=$(ECO_BASE_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) MACROS="$(MACROS_asf_lane)" \
	bash scripts/eco_selftest.sh

include tools/eco_equivalence.mk

drill_sources = $(patsubst rtl/%,$(DRILL)/rtl/rtl/%,$(SOURCES_$(1)))
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_equivalence_rules,$(level),$(DRILL),$(call drill_sources,$(level)),$(call eco_sources,$(level)),$(DRILL)/rtl/patched)))
