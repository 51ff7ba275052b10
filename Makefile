# ============================================================================
#  Makefile    Synthesis and layout of every level
# ============================================================================

BUILD        ?= build
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
PYTHON_EXE   ?= python3

.DEFAULT_GOAL := all

LEVELS     = asf_lane asf_verify asf_top
PARTITIONS = asf_lane asf_verify

# Speed grades: 1100 (909 ps) as specified and 1200 (833 ps). One layout
# serves both: synthesis and layout read the constraints at GRADE, the
# faster one, and sign-off judges the layout at each.
GRADE  ?= 1200
GRADES  = 1100 1200

# ----------------------------------------------------------------------------
#  Levels
# ----------------------------------------------------------------------------
rtl_of = $(sort $(wildcard $(addsuffix /*.v,$(1)) $(addsuffix /*.sv,$(1))))

SOURCES_asf_lane    = $(call rtl_of,rtl/lib rtl/lane)
MACROS_asf_lane     = fakeram_256x128 fakeram7_64x28
SDC_asf_lane        = constraints/asf_lane.sdc
RESETS_asf_lane     = rst_n

SOURCES_asf_verify  = $(call rtl_of,rtl/lib rtl/verify)
MACROS_asf_verify   = fakeram_256x64
SDC_asf_verify      = constraints/asf_verify.sdc
RESETS_asf_verify   = rst_n

SOURCES_asf_top     = $(call rtl_of,rtl/lib rtl/lane rtl/verify rtl/top)
BLACKBOXES_asf_top  = asf_lane asf_verify
BLOCKS_asf_top      = asf_lane asf_verify
SDC_asf_top         = constraints/asf_top.sdc
RESETS_asf_top      = rst_n hresetn

FLOORPLAN_INPUTS_asf_top    = flow/asf_top/outline.tcl $(VIEWS)
PLACE_INPUTS_asf_top        = flow/asf_top/regions.tcl

# Spare cells are placed with global placement, from the shared script and a
# level's own settings where it has them.
$(foreach level,$(LEVELS),$(eval SPARE_INPUTS_$(level) = flow/spares.tcl $(wildcard flow/$(level)/spares.tcl)))

# ----------------------------------------------------------------------------
#  Content hashes
# ----------------------------------------------------------------------------
# A stage depends on hash files that change only when their file's content
# changes, so a touched but unchanged input starts nothing.
hashed = $(foreach file,$(2),$(BUILD)/$(1)/hash/$(file).sha256)

.PHONY: FORCE
FORCE:

# $(1) build folder
define hash_rules
$(BUILD)/$(1)/hash/%.sha256: % FORCE
	@mkdir -p $$(@D)
	@sha256sum $$< | cmp -s - $$@ || sha256sum $$< > $$@
endef

$(foreach folder,$(LEVELS) $(addprefix synth-,$(LEVELS)),$(eval $(call hash_rules,$(folder))))

# $(1) level
define settings_rule
$(BUILD)/synth-$(1)/hash/settings: FORCE
	@mkdir -p $$(@D)
	@echo "$(PLATFORM_DIR) $(GRADE) $(MACROS_$(1)) $(BLACKBOXES_$(1)) $(PARAMETERS_$(1)) $(RESETS_$(1))" | cmp -s - $$@ || \
	    echo "$(PLATFORM_DIR) $(GRADE) $(MACROS_$(1)) $(BLACKBOXES_$(1)) $(PARAMETERS_$(1)) $(RESETS_$(1))" > $$@
endef

$(foreach level,$(LEVELS),$(eval $(call settings_rule,$(level))))

# Layout stages also depend on the thread count, since the placer and router
# give other results at another count, and the top's stages on the content
# of the partitions' views, which the timing-driven steps read.
define layout_settings_rule
$(BUILD)/$(1)/hash/settings: FORCE
	@mkdir -p $$(@D)
	@echo "$(PLATFORM_DIR) $(THREADS) $(GRADE) $(MACROS_$(1)) $(BLOCKS_$(1))" | cmp -s - $$@ || \
	    echo "$(PLATFORM_DIR) $(THREADS) $(GRADE) $(MACROS_$(1)) $(BLOCKS_$(1))" > $$@
endef

$(foreach level,$(LEVELS),$(eval $(call layout_settings_rule,$(level))))

layout_inputs = $(BUILD)/$(1)/hash/settings $(if $(filter asf_top,$(1)),$(call hashed,$(1),$(VIEWS)))

include tools/tools.mk

# ----------------------------------------------------------------------------
#  Stages
# ----------------------------------------------------------------------------
COMMON_FLOW = flow/setup.tcl $(LAYOUT_HOOKS)

# The ECO times each mode at each corner in a session of its own.
# $(1) level, $(2) before or after, $(3) database
ECO_CHECKS = func_slow func_typical func_fast shift_slow shift_typical shift_fast
eco_checks = $(foreach check,$(ECO_CHECKS),ECO_STEP=check MODE=$(word 1,$(subst _, ,$(check))) \
	CORNER=$(word 2,$(subst _, ,$(check))) ECO_INPUT=$(BUILD)/$(1)/$(3).odb ECO_SPEF=$(BUILD)/$(1)/eco_$(2).spef \
	ECO_RESULT=$(BUILD)/$(1)/eco_$(2)_$(check).txt $(call run_layout,$(1),flow/eco.tcl,eco_$(2)_$(check)) &&) true

# The top's tree is trimmed to the port-register insertion that the
# specification states before the ECO; the partitions go straight on.
ECO_BASE_asf_lane   = 8_route_detail
ECO_BASE_asf_verify = 8_route_detail
ECO_BASE_asf_top    = 8_latency

# $(1) level
define layout_rules
$(BUILD)/$(1)/1_floorplan.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/floorplan.tcl flow/$(1)/macros.tcl flow/$(1)/pin_plan.tsv $(SDC_$(1)) $(BUILD)/synth-$(1)/netlist.v $(FLOORPLAN_INPUTS_$(1)))
	@mkdir -p $$(@D)
	$$(call run_layout,$(1),flow/floorplan.tcl,1_floorplan)

$(BUILD)/$(1)/2_scan.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/scan_swap.tcl $(BUILD)/$(1)/1_floorplan.odb)
	$$(call run_layout,$(1),flow/scan_swap.tcl,2_scan)

$(BUILD)/$(1)/3_power.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/power.tcl $(if $(filter asf_top,$(1)),flow/asf_top/grid.tcl,flow/partition_grid.tcl) $(BUILD)/$(1)/2_scan.odb)
	$$(call run_layout,$(1),flow/power.tcl,3_power)

$(BUILD)/$(1)/4_global.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/place.tcl $(SPARE_INPUTS_$(1)) $(PLACE_INPUTS_$(1)) $(SDC_$(1)) $(BUILD)/$(1)/3_power.odb)
	$$(call run_layout,$(1),flow/place.tcl,4_global)

$(BUILD)/$(1)/5_placed.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/stitch.tcl $(SDC_$(1)) $(BUILD)/$(1)/4_global.odb)
	$$(call run_layout,$(1),flow/stitch.tcl,5_placed)

$(BUILD)/$(1)/6_cts.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/cts.tcl $(SDC_$(1)) $(BUILD)/$(1)/5_placed.odb)
	$$(call run_layout,$(1),flow/cts.tcl,6_cts)

$(BUILD)/$(1)/7_route_global.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/route_global.tcl $(SDC_$(1)) $(BUILD)/$(1)/6_cts.odb)
	$$(call run_layout,$(1),flow/route_global.tcl,7_route_global)

$(BUILD)/$(1)/8_route_detail.odb: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/route_detail.tcl $(SDC_$(1)) $(BUILD)/$(1)/7_route_global.odb)
	$$(call run_layout,$(1),flow/route_detail.tcl,8_route_detail)

$(BUILD)/$(1)/8_latency.odb $(BUILD)/$(1)/latency.rpt &: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/latency.tcl flow/asf_top/port_latency.tcl scripts/clock_pins.tcl $(SDC_$(1)) $(BUILD)/$(1)/8_route_detail.odb)
	$$(call run_layout,$(1),flow/latency.tcl,8_latency)
	@cat $(BUILD)/$(1)/latency.rpt

# The database takes its name only when the report finds nothing left, so
# a failed ECO is never taken up by the next make.
$(BUILD)/$(1)/8_eco.odb $(BUILD)/$(1)/eco.rpt &: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/eco.tcl $(SDC_$(1)) $(BUILD)/$(1)/$(ECO_BASE_$(1)).odb)
	rm -f $(BUILD)/$(1)/eco_* $(BUILD)/$(1)/eco.rpt $(BUILD)/$(1)/8_eco.odb
	ECO_STEP=extract ECO_INPUT=$(BUILD)/$(1)/$(ECO_BASE_$(1)).odb ECO_SPEF=$(BUILD)/$(1)/eco_before.spef \
	$$(call run_layout,$(1),flow/eco.tcl,eco_extract)
	$$(call eco_checks,$(1),before,$(ECO_BASE_$(1)))
	ECO_STEP=repair MODE=func ECO_INPUT=$(BUILD)/$(1)/$(ECO_BASE_$(1)).odb ECO_INPUT_SPEF=$(BUILD)/$(1)/eco_before.spef \
	ECO_OUTPUT=$(BUILD)/$(1)/eco_func.odb ECO_OUTPUT_SPEF=$(BUILD)/$(1)/eco_func.spef ECO_CHANGES=$(BUILD)/$(1)/eco_changes_func.txt \
	$$(call run_layout,$(1),flow/eco.tcl,eco_repair_func)
	ECO_STEP=repair MODE=shift ECO_INPUT=$(BUILD)/$(1)/eco_func.odb ECO_INPUT_SPEF=$(BUILD)/$(1)/eco_func.spef \
	ECO_OUTPUT=$(BUILD)/$(1)/eco_shift.odb ECO_OUTPUT_SPEF=$(BUILD)/$(1)/eco_after.spef ECO_CHANGES=$(BUILD)/$(1)/eco_changes_shift.txt \
	$$(call run_layout,$(1),flow/eco.tcl,eco_repair_shift)
	$$(call eco_checks,$(1),after,eco_shift)
	ECO_STEP=report $$(call run_layout,$(1),flow/eco.tcl,eco_report)
	@cat $(BUILD)/$(1)/eco.rpt
	mv $(BUILD)/$(1)/eco_shift.odb $(BUILD)/$(1)/8_eco.odb
	touch $(BUILD)/$(1)/8_eco.odb

$(BUILD)/$(1)/9_final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/finish.tcl $(SDC_$(1)) $(BUILD)/$(1)/8_eco.odb)
	$$(call run_layout,$(1),flow/finish.tcl,9_final)

$(BUILD)/$(1)/final.gds: $(call hashed,$(1),flow/gds.py $(BUILD)/$(1)/final.def) $(if $(filter asf_top,$(1)),$(foreach block,$(PARTITIONS),$(BUILD)/$(block)/final.gds))
	LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS_$(1))" \
	BLOCK_VIEWS=$(BUILD)/asf_top/views BLOCKS="$(BLOCKS_$(1))" BLOCK_GDS="$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/final.gds)" \
	$(PYTHON_EXE) flow/gds.py $(BUILD)/$(1)/final.def $$@ > $(BUILD)/$(1)/10_gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/10_gds.log; exit 1)

$(BUILD)/$(1)/timing_func.rpt $(BUILD)/$(1)/timing_shift.rpt: $(call layout_inputs,$(1)) $(call hashed,$(1),$(COMMON_FLOW) flow/report.tcl $(SDC_$(1)) $(BUILD)/$(1)/5_placed.odb)
	MODE=func $$(call run_layout,$(1),flow/report.tcl,report_func)
	MODE=shift $$(call run_layout,$(1),flow/report.tcl,report_shift)

$(BUILD)/$(1)/placed.png: $(call hashed,$(1),flow/picture.tcl $(BUILD)/$(1)/5_placed.odb)
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SDC_FILE=$(SDC_$(1)) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" BLOCK_VIEWS=$(BUILD)/asf_top/views \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1

$(BUILD)/$(1)/floorplan.def: $(call layout_inputs,$(1)) $(call hashed,$(1),flow/floorplan_def.tcl $(BUILD)/$(1)/2_scan.odb)
	$$(call run_layout,$(1),flow/floorplan_def.tcl,floorplan_def)

$(BUILD)/$(1)/check.rpt: $(call layout_inputs,$(1)) $(call hashed,$(1),scripts/check_floorplan.tcl $(COMMON_FLOW) $(BUILD)/$(1)/5_placed.odb)
	$$(call run_layout,$(1),scripts/check_floorplan.tcl,check)

.PHONY: $(1) $(1)-synth $(1)-floorplan $(1)-scan $(1)-power $(1)-place $(1)-cts $(1)-route-global $(1)-route-detail $(1)-eco
.PHONY: $(1)-final $(1)-gds $(1)-report $(1)-picture $(1)-check
$(1)-synth:        $(BUILD)/synth-$(1)/netlist.v
$(1)-floorplan:    $(BUILD)/$(1)/1_floorplan.odb
$(1)-scan:         $(BUILD)/$(1)/2_scan.odb
$(1)-power:        $(BUILD)/$(1)/3_power.odb
$(1)-place:        $(BUILD)/$(1)/5_placed.odb
$(1)-cts:          $(BUILD)/$(1)/6_cts.odb
$(1)-route-global: $(BUILD)/$(1)/7_route_global.odb
$(1)-route-detail: $(BUILD)/$(1)/8_route_detail.odb
$(1)-latency:      $(BUILD)/$(1)/8_latency.odb
$(1)-eco:          $(BUILD)/$(1)/8_eco.odb
$(1)-final:        $(BUILD)/$(1)/9_final.odb
$(1)-gds:          $(BUILD)/$(1)/final.gds
$(1)-report:       $(BUILD)/$(1)/timing_func.rpt
$(1)-picture:      $(BUILD)/$(1)/placed.png
$(1)-check:        $(BUILD)/$(1)/check.rpt
$(1): $(1)-gds $(1)-report $(1)-picture $(1)-check
endef

# ----------------------------------------------------------------------------
#  Partition views for the top
# ----------------------------------------------------------------------------
VIEWS = $(foreach block,$(PARTITIONS),$(BUILD)/asf_top/views/$(block).lef $(foreach corner,slow typical fast,$(BUILD)/asf_top/views/$(block)_$(corner).lib))

# $(1) partition
define view_rules
$(BUILD)/asf_top/views/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/asf_top/views/$(1)_$(corner).lib) &: $(call hashed,asf_top,$(COMMON_FLOW) flow/views.tcl $(SDC_$(1)) $(BUILD)/$(1)/9_final.odb $(BUILD)/$(1)/final.spef)
	@mkdir -p $(BUILD)/asf_top/views
	CORNER=slow $$(call run_layout,$(1),flow/views.tcl,views_slow)
	CORNER=typical $$(call run_layout,$(1),flow/views.tcl,views_typical)
	CORNER=fast $$(call run_layout,$(1),flow/views.tcl,views_fast)
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))
$(foreach block,$(PARTITIONS),$(eval $(call view_rules,$(block))))

.PHONY: all views
all: $(LEVELS)
views: $(VIEWS)

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------
SIGNOFF ?= signoff
# For example --record, to renew runs/signoff.csv, or --release
SIGNOFF_FLAGS ?=
GDS      = $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds)

# Each grade in turn, partitions first, because the top's check of its
# levels reads their reports. Every run is made even when an earlier one
# fails.
SIGNOFF_CONFIGS = $(PARTITIONS) asf_top $(addsuffix -1200,$(PARTITIONS) asf_top)

.PHONY: gds signoff
gds: $(GDS)

signoff: $(GDS)
	@failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || failed="$$failed $$config"; \
	done; \
	$(MAKE) checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
#  Simulation, models and own checks
# ----------------------------------------------------------------------------
include tools/sim.mk
include tools/equivalence.mk
include tools/checks.mk
include model/cases.mk
include murphi/model.mk
include formal/formal.mk
include flow/handoff.mk
include flow/eco_stage.mk
include flow/eco_drill.mk

# Every level's pins against its committed plan, and the port-register
# insertion against the specified figures, join the own checks.
.PHONY: check-pins
check-pins: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	@failed=""; \
	for level in $(LEVELS); do \
	    python3 scripts/pin_plan.py check --plan flow/$$level/pin_plan.tsv --level $$level \
	        --def $(BUILD)/$$level/final.def --report $(BUILD)/checks/pin_plan/$$level.rpt || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "pin check failed:$$failed"; exit 1; fi

checks: check-pins port-insertion grade-checks slvt-levels

# The SLVT share of each level's own cells, beside the slice's
.PHONY: slvt-levels
slvt-levels: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v)
	@failed=""; \
	for level in $(LEVELS); do \
	    python3 scripts/cell_mix.py slvt --top $$level --netlist $(BUILD)/$$level/final.v \
	        $(addprefix --macro ,$(PARTITIONS)) || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "SLVT share failed:$$failed"; exit 1; fi

# The power of each sign-off run by component, unit, clock gate and kind
CONFIGS ?= $(SIGNOFF_CONFIGS)

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(BUILD)/checks
	python3 scripts/power_breakdown.py --build $(BUILD) $(addprefix --config ,$(CONFIGS)) \
	    > $(BUILD)/checks/power_breakdown.rst.tmp
	mv $(BUILD)/checks/power_breakdown.rst.tmp $(BUILD)/checks/power_breakdown.rst

# The grades' design descriptions against their base, and the flat timing
# and budgets across both levels at each grade's period, each grade in a
# folder of its own.
.PHONY: grade-checks
grade-checks:
	@failed=""; \
	python3 scripts/grade_design.py check $(LEVELS) || failed="$$failed descriptions"; \
	for grade in $(GRADES); do \
	    ASF_GRADE=$$grade $(MAKE) --no-print-directory check-flat-timing check-rebudget CHECKS=$(CHECKS)/grade-$$grade \
	        || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade checks failed:$$failed"; exit 1; fi

# The plans are made from a released hand-off, given as the folder that
# holds each level's abstract, and committed with it.
.PHONY: pin-plans
pin-plans:
	@if [ -z "$(SLICE_HANDOFF)" ] || [ -z "$(PARTITION_HANDOFF)" ]; then \
	    echo "pin_plan: FAIL give SLICE_HANDOFF and PARTITION_HANDOFF"; exit 1; fi
	python3 scripts/pin_plan.py plan --lef $(SLICE_HANDOFF)/asf_top/asf_top.lef --level asf_top \
	    --source "$(SLICE_SOURCE)" --output flow/asf_top/pin_plan.tsv
	for level in $(PARTITIONS); do \
	    python3 scripts/pin_plan.py plan --lef $(PARTITION_HANDOFF)/$$level/$$level.lef --level $$level \
	        --source "$(PARTITION_SOURCE)" --output flow/$$level/pin_plan.tsv || exit 1; \
	done

# ----------------------------------------------------------------------------
#  Continuous integration
# ----------------------------------------------------------------------------
# The bench of every level with the slice's coverage and mutants, the main
# partition through placement with its gate, equivalence and floorplan
# check, and the early sign-off of each level.
CI_OUT = $(BUILD)/ci

.PHONY: ci ci-function ci-flow ci-early ci-grades

ci: ci-grades ci-function ci-flow ci-early
	@echo "CI PASS"

# The 1.2 GHz grade's design descriptions follow their base ones.
ci-grades:
	python3 scripts/grade_design.py check $(LEVELS)

# The top's mutants are drawn over every module of the slice, so the
# partitions run their bench alone.
ci-function:
	@mkdir -p $(CI_OUT); failed=""; \
	for level in $(LEVELS); do \
	    checks=lock,design,bench; \
	    if [ $$level = asf_top ]; then checks=$$checks,coverage,mutants; fi; \
	    $(SIGNOFF) run signoff/$$level.toml --only $$checks --out $(CI_OUT)/$$level-function \
	        > $(CI_OUT)-$$level-function.log 2>&1 || failed="$$failed $$level"; \
	    tail -1 $(CI_OUT)-$$level-function.log; \
	done; \
	if [ -n "$$failed" ]; then echo "function checks failed:$$failed"; exit 1; fi

$(BUILD)/asf_lane/gate.rpt: $(call hashed,asf_lane,flow/gate.tcl $(COMMON_FLOW) $(SDC_asf_lane) $(BUILD)/asf_lane/5_placed.odb)
	$(call run_layout,asf_lane,flow/gate.tcl,gate)
	grep -h "GATE" $(BUILD)/asf_lane/gate.log > $@

ci-flow: $(BUILD)/asf_lane/gate.rpt asf_lane-equivalence $(BUILD)/asf_lane/check.rpt
	@cat $(BUILD)/asf_lane/gate.rpt
	@tail -1 $(BUILD)/asf_lane/check.rpt

ci-early: $(BUILD)/asf_lane/5_placed.odb $(BUILD)/synth-asf_verify/netlist.v $(BUILD)/synth-asf_top/netlist.v
	@mkdir -p $(CI_OUT)
	@failed=""; \
	for run in "asf_lane $(BUILD)/asf_lane/placed.def" "asf_verify $(BUILD)/synth-asf_verify/netlist.v" \
	           "asf_top $(BUILD)/synth-asf_top/netlist.v"; do \
	    set -- $$run; \
	    $(SIGNOFF) run signoff/$$1.toml --early $$2 --out $(CI_OUT)/$$1-early > $(CI_OUT)-$$1-early.log 2>&1 || failed="$$failed $$1"; \
	    tail -1 $(CI_OUT)-$$1-early.log; \
	done; \
	if [ -n "$$failed" ]; then echo "early sign-off failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
#  Routed pictures for the documents
# ----------------------------------------------------------------------------
# The committed pictures are made here, the partitions' from their final DEF.
PICTURE_RESOLUTION_asf_lane   = 0.2
PICTURE_RESOLUTION_asf_verify = 0.2

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/images/$(level).png)

# The top's DEF holds the partitions only as abstracts, so its picture is
# drawn from the merged GDS, without the grid on M7 to M9 that would hide
# the partitions, their memories and the channels.
doc/images/asf_top.png: $(BUILD)/asf_top/final.gds flow/picture_gds.py
	@mkdir -p $(@D)
	LEVEL=asf_top PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	$(PYTHON_EXE) flow/picture_gds.py $< $@ > $(BUILD)/asf_top/final_picture.log 2>&1 || (tail -20 $(BUILD)/asf_top/final_picture.log; exit 1)

doc/images/%.png: $(BUILD)/%/final.gds flow/picture.tcl
	@mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SDC_FILE=$(SDC_$*) MACROS="$(MACROS_$*)" BLOCKS="$(BLOCKS_$*)" BLOCK_VIEWS=$(BUILD)/asf_top/views \
	PICTURE_DEF=$(BUILD)/$*/final.def PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1
