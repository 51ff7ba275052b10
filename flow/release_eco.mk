# ============================================================================
#  release_eco.mk    Metal-only ECO of the released layouts
# ============================================================================

ECO        = $(BUILD)/eco
ECO_SOURCE = $(ECO)/src
ECO_LEVELS = asf_lane asf_top

# RTL patches first, then the bench's; the model's patch renews the cases.
ECO_RTL_PATCHES   = eco/asf_lane.patch eco/asf_top.patch
ECO_BENCH_PATCHES = $(wildcard eco/bench.patch eco/model.patch)
ECO_PATCHES       = $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES)

# ----------------------------------------------------------------------------
#  Patched copy
# ----------------------------------------------------------------------------
# rtl/, tb/, model/ and tests/ stay as released; the ECO's RTL and bench
# live in the copy alone.
ECO_COPIED = $(sort $(wildcard rtl/*/*.v tb/*.sv tb/*.f tb/models/*.v model/*.py tests/cases/*/*.hex))

$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(ECO_COPIED)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --forward --quiet < $$patch || exit 1; \
	done
	$(if $(wildcard eco/model.patch),cd $(ECO_SOURCE) && python3 model/check_model.py > model.log && \
	    python3 model/generate.py --out tests/cases > generate.log)
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/patched

eco_patched_sources = $(addprefix $(ECO_SOURCE)/,$(SOURCES_$(1)))

# ----------------------------------------------------------------------------
#  Base databases
# ----------------------------------------------------------------------------
# The ECO starts from the release's final DEFs; their checksums open the
# record of every build.
.PHONY: eco-base
eco-base: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	@mkdir -p $(ECO)
	@for level in $(LEVELS); do \
	    printf '%-10s %s\n' $$level "$$(sha256sum $(BUILD)/$$level/final.def | cut -c1-16)"; \
	done | tee $(ECO)/base.sha256

# ----------------------------------------------------------------------------
#  Change, routing and views
# ----------------------------------------------------------------------------
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_stage_rules,$(level),$(ECO),eco/$(level).toml,$(BUILD))))
$(eval $(call eco_views_rules,$(ECO),$(BUILD)))

# ----------------------------------------------------------------------------
#  Synthesis of the patched RTL and proofs
# ----------------------------------------------------------------------------
# Sign-off's equivalence compares the changed netlists with the patched
# RTL's synthesis, and the project's proof with the patched RTL itself.
$(foreach level,$(ECO_LEVELS),$(eval $(call synthesis_rule_at,$(level),$(ECO),$(call eco_patched_sources,$(level)),$(ECO_SOURCE)/patched)))
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_equivalence_rules,$(level),$(ECO),$(call eco_patched_sources,$(level)),$(SOURCES_$(level)),$(ECO_SOURCE)/patched)))

# Masks of the changed levels against their base: base layers equal and
# the changed metal listed
$(ECO)/masks.rpt: scripts/eco_masks.py $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/final.gds $(ECO)/$(level)/final.gds)
	@mkdir -p $(ECO)/masks
	$(foreach level,$(ECO_LEVELS),$(PYTHON_EXE) scripts/eco_masks.py --report $(ECO)/masks/$(level).rpt \
	    $(BUILD)/$(level)/final.gds $(ECO)/$(level)/final.gds &&) true
	cat $(foreach level,$(ECO_LEVELS),$(ECO)/masks/$(level).rpt) > $@.tmp
	mv $@.tmp $@

# Pictures of the change for the documents: each changed level with the
# shapes that differ from its base, whole and around the changes. The
# top's picture takes its own shapes only; the lanes' are the lane's.
PICTURE_OWN_asf_lane = 0
PICTURE_OWN_asf_top  = 1

.PHONY: eco-pictures
eco-pictures: $(foreach level,$(ECO_LEVELS),doc/images/$(level)_eco.png)

doc/images/%_eco.png doc/images/%_eco_zoom.png &: scripts/eco_picture.py $(BUILD)/%/final.gds $(ECO)/%/final.gds
	@mkdir -p $(@D)
	PICTURE_OWN_SHAPES=$(PICTURE_OWN_$*) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(PYTHON_EXE) scripts/eco_picture.py $* $(BUILD)/$*/final.gds $(ECO)/$*/final.gds \
	    doc/images/$*_eco.png doc/images/$*_eco_zoom.png

# The hand-off's GDS of every level against a released hand-off, for
# example MASKS_RELEASE=<release 1.5 build>/handoff: verify equal on every
# layer, the lane and the top with base layers equal.
.PHONY: eco-masks-release
eco-masks-release: scripts/eco_masks.py $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level).gds)
	@if [ -z "$(MASKS_RELEASE)" ]; then echo "eco_masks: FAIL no MASKS_RELEASE hand-off given"; exit 1; fi
	@mkdir -p $(ECO)/masks_release
	$(foreach level,$(LEVELS),$(PYTHON_EXE) scripts/eco_masks.py $(if $(filter $(level),$(ECO_LEVELS)),,--equal) \
	    --report $(ECO)/masks_release/$(level).rpt $(MASKS_RELEASE)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).gds &&) true
	cat $(foreach level,$(LEVELS),$(ECO)/masks_release/$(level).rpt) > $(ECO)/masks_release.rpt

.PHONY: eco eco-checks eco-masks
eco: eco-base $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/final.gds $(ECO)/synth-$(level)/netlist.v) $(ECO)/asf_top/views/asf_lane.lef

eco-masks: $(ECO)/masks.rpt

# The slice's own checks again on the changed netlists, each grade's flat
# timing and budgets among them
ECO_NETLISTS = LANE_NETLIST=$(ECO)/asf_lane/final.v TOP_NETLIST=$(ECO)/asf_top/final.v \
	LANE_SPEF=$(ECO)/asf_lane/final.spef TOP_SPEF=$(ECO)/asf_top/final.spef TOP_VIEWS=$(ECO)/asf_top/views

.PHONY: eco-own-checks
eco-own-checks: eco
	$(MAKE) --no-print-directory check-flat-timing check-input-hold check-clock-insertion check-rebudget \
	    check-scan-shift check-xprop grade-checks $(ECO_NETLISTS) CHECKS=$(ECO)/checks

eco-checks: eco $(foreach level,$(ECO_LEVELS),$(ECO)/$(level)/placement.rpt $(ECO)/$(level)/xor.rpt \
	    $(ECO)/$(level)/equivalence.rpt $(ECO)/$(level)/timing.rpt $(ECO)/$(level)/timing-1100.rpt) $(ECO)/masks.rpt
	$(MAKE) --no-print-directory eco-own-checks
	python3 scripts/eco_design.py check asf_lane asf_top asf_lane-1200 asf_top-1200
	@echo "ECO CHECKS PASS"

# Bad inputs: the changed lane with a new cell and with a moved cell, and
# its netlist against the RTL without the patch
.PHONY: eco-selftest
eco-selftest: $(ECO)/asf_lane/final.def $(BUILD)/asf_lane/final.def $(BUILD)/asf_lane/final.gds eco-equivalence-selftest-asf_lane
	ECO=$(ECO) BASE=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) MACROS="$(MACROS_asf_lane)" \
	bash scripts/eco_selftest.sh
