# ============================================================================
#  eco_stage.mk    Metal-only change of a routed level on spare cells
# ============================================================================

ECO_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_TIMING    = func_slow func_fast shift_slow shift_fast

# $(1) level, $(2) base build folder
eco_lefs = $(ECO_CELL_LEFS) $(if $(filter asf_top,$(1)),$(foreach block,$(BLOCKS_asf_top),$(2)/asf_top/views/$(block).lef),$(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lef/$(macro).lef))

# Timing before and after at one grade, one mode and corner a session
# $(1) level, $(2) ECO folder, $(3) base build folder, $(4) report name,
# $(5) grade
define eco_timing_rules
$(2)/$(1)/$(4).rpt: private GRADE = $(5)
$(2)/$(1)/$(4).rpt: $(2)/$(1)/9_final.odb $(2)/$(1)/final.spef flow/eco.tcl flow/eco_paths.tcl scripts/eco_timing.py \
	    $(if $(filter asf_top,$(1)),$(2)/asf_top/views/asf_lane.lef)
	@mkdir -p $(2)/$(1)/$(4)
	$(foreach check,$(ECO_TIMING),ECO_STEP=check MODE=$(word 1,$(subst _, ,$(check))) CORNER=$(word 2,$(subst _, ,$(check))) \
	    ECO_INPUT=$(3)/$(1)/9_final.odb ECO_SPEF=$(3)/$(1)/final.spef ECO_RESULT=$(2)/$(1)/$(4)/before_$(check).txt \
	    $$(call run_layout_at,$(1),flow/eco.tcl,$(4)/before_$(check),$(2)/$(1),$(3)/asf_top/views) &&) true
	$(foreach check,$(ECO_TIMING),ECO_STEP=check MODE=$(word 1,$(subst _, ,$(check))) CORNER=$(word 2,$(subst _, ,$(check))) \
	    ECO_INPUT=$(2)/$(1)/9_final.odb ECO_SPEF=$(2)/$(1)/final.spef ECO_RESULT=$(2)/$(1)/$(4)/after_$(check).txt \
	    $$(call run_layout_at,$(1),flow/eco.tcl,$(4)/after_$(check),$(2)/$(1),$(2)/asf_top/views) &&) true
	$(foreach corner,slow fast,CORNER=$(corner) ECO_INPUT=$(2)/$(1)/9_final.odb ECO_SPEF=$(2)/$(1)/final.spef \
	    ECO_EDITS=$(2)/$(1)/map/edits.tcl ECO_PATHS=$(2)/$(1)/$(4)/paths_$(corner).rpt \
	    $$(call run_layout_at,$(1),flow/eco_paths.tcl,$(4)/paths_$(corner),$(2)/$(1),$(2)/asf_top/views) &&) true
	python3 scripts/eco_timing.py $(2)/$(1)/$(4) $(ECO_TIMING) > $(2)/$(1)/$(4).txt
	mv $(2)/$(1)/$(4).txt $$@
	@cat $$@
endef

# ----------------------------------------------------------------------------
#  One level
# ----------------------------------------------------------------------------
# $(1) level, $(2) ECO folder, $(3) change description, $(4) base build folder
#
# The top of an ECO holds the changed lane and the base verify partition,
# and is timed with the changed lane's views.
define eco_stage_rules
$(2)/$(1)/map/edits.tcl $(2)/$(1)/map/eco.v $(2)/$(1)/map/map.rpt &: $(3) scripts/eco_map.py $(4)/$(1)/final.def $(4)/$(1)/final.v
	@mkdir -p $(2)/$(1)
	python3 scripts/eco_map.py $(3) $(4)/$(1)/final.def $(4)/$(1)/final.v $(2)/$(1)/map \
	    $(call eco_lefs,$(1),$(4)) > $(2)/$(1)/map.log 2>&1 || (cat $(2)/$(1)/map.log; exit 1)

$(2)/$(1)/9_final.odb $(2)/$(1)/final.def $(2)/$(1)/final.v $(2)/$(1)/final.spef $(2)/$(1)/nets.rpt &: $(2)/$(1)/map/edits.tcl flow/eco_drill.tcl $(COMMON_FLOW) $(4)/$(1)/9_final.odb
	ECO_BASE=$(4)/$(1)/9_final.odb ECO_EDITS=$(2)/$(1)/map/edits.tcl \
	$$(call run_layout_at,$(1),flow/eco_drill.tcl,eco_drill,$(2)/$(1),$(4)/asf_top/views)

$(2)/$(1)/final.gds: $(2)/$(1)/final.def flow/gds.py $(if $(filter asf_top,$(1)),$(2)/asf_lane/final.gds $(4)/asf_verify/final.gds)
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS_$(1))" \
	BLOCK_VIEWS=$(4)/asf_top/views BLOCKS="$(BLOCKS_$(1))" \
	BLOCK_GDS="$(if $(filter asf_top,$(1)),$(2)/asf_lane/final.gds $(4)/asf_verify/final.gds)" \
	$(PYTHON_EXE) flow/gds.py $(2)/$(1)/final.def $$@ > $(2)/$(1)/10_gds.log 2>&1 || (tail -20 $(2)/$(1)/10_gds.log; exit 1)

# A report takes its name only when its check passes.
$(2)/$(1)/placement.rpt: scripts/eco_placement.py $(4)/$(1)/final.def $(2)/$(1)/final.def
	python3 scripts/eco_placement.py $(4)/$(1)/final.def $(2)/$(1)/final.def $(2)/$(1)/placement.txt | tail -2
	mv $(2)/$(1)/placement.txt $$@

$(2)/$(1)/xor.rpt: scripts/eco_xor.py $(4)/$(1)/final.gds $(2)/$(1)/final.gds
	$(PYTHON_EXE) scripts/eco_xor.py $(4)/$(1)/final.gds $(2)/$(1)/final.gds $(2)/$(1)/xor.txt | tail -2
	mv $(2)/$(1)/xor.txt $$@

$(call eco_timing_rules,$(1),$(2),$(4),timing,$(GRADE))
$(call eco_timing_rules,$(1),$(2),$(4),timing-1100,1100)
endef

# ----------------------------------------------------------------------------
#  Views of the changed lane for the changed top
# ----------------------------------------------------------------------------
# $(1) ECO folder, $(2) base build folder
#
# Verify is not changed, so its views are the base's.
define eco_views_rules
$(1)/asf_top/views/asf_lane.lef $(foreach corner,slow typical fast,$(1)/asf_top/views/asf_lane_$(corner).lib) &: \
	    $(1)/asf_lane/9_final.odb $(1)/asf_lane/final.spef flow/views.tcl \
	    $(foreach file,asf_verify.lef asf_verify_slow.lib asf_verify_typical.lib asf_verify_fast.lib,$(2)/asf_top/views/$(file))
	@mkdir -p $(1)/asf_top/views
	cp $(foreach file,asf_verify.lef asf_verify_slow.lib asf_verify_typical.lib asf_verify_fast.lib,$(2)/asf_top/views/$(file)) $(1)/asf_top/views/
	$(foreach corner,slow typical fast,CORNER=$(corner) $(call run_layout_at,asf_lane,flow/views.tcl,views_$(corner),$(1)/asf_lane,$(1)/asf_top/views) &&) true
endef
