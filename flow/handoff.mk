# ============================================================================
#  handoff.mk    Hand-off views of every level from the routed layouts
# ============================================================================

HANDOFF         = $(BUILD)/handoff
HANDOFF_CHECK   = $(BUILD)/handoff_check
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift
STA            ?= sta

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _lvs.v .spef _spares.tsv \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc -1200_$(mode).sdc))

CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

HANDOFF_FILES = $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

# The layout of each level that the hand-off takes, and the partitions'
# views that the top was timed with
HANDOFF_FROM_asf_lane   ?= $(BUILD)/asf_lane
HANDOFF_FROM_asf_verify ?= $(BUILD)/asf_verify
HANDOFF_FROM_asf_top    ?= $(BUILD)/asf_top
HANDOFF_VIEWS           ?= $(BUILD)/asf_top/views
HANDOFF_VIEW_FILES = $(foreach block,$(PARTITIONS),$(HANDOFF_VIEWS)/$(block).lef $(foreach corner,slow typical fast,$(HANDOFF_VIEWS)/$(block)_$(corner).lib))

# $(1) level, $(2) script, $(3) log name
handoff_layout = $(call run_layout_at,$(1),$(2),$(3),$(HANDOFF_FROM_$(1)),$(HANDOFF_VIEWS))

# ----------------------------------------------------------------------------
#  Copies of the flow's own views
# ----------------------------------------------------------------------------
# $(1) level
define handoff_copy_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_FROM_$(1))/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_FROM_$(1))/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF_FROM_$(1))/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_spares.tsv: flow/handoff_spares.py $(HANDOFF_FROM_$(1))/final.def
	@mkdir -p $$(@D)
	$(PYTHON_EXE) flow/handoff_spares.py --def $(HANDOFF_FROM_$(1))/final.def --level $(1) $(addprefix --lef ,$(CELL_LEFS)) --out $$@

# The constraints of each grade: LEVEL_MODE.sdc at 1.1 GHz, as delivered
# before, and LEVEL-1200_MODE.sdc at 1.2 GHz, from the same layout.
$(HANDOFF)/$(1)/$(1)_lvs.v $(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc $(if $(filter asf_top,$(1)),$(HANDOFF)/$(1)/$(1).lef) &: GRADE = 1100
$(HANDOFF)/$(1)/$(1)_lvs.v $(HANDOFF)/$(1)/$(1)_func.sdc $(HANDOFF)/$(1)/$(1)_shift.sdc $(if $(filter asf_top,$(1)),$(HANDOFF)/$(1)/$(1).lef) &: \
	    flow/handoff_level.tcl $(COMMON_FLOW) $(SDC_$(1)) $(HANDOFF_FROM_$(1))/9_final.odb $(HANDOFF_FROM_$(1))/final.spef $(if $(filter asf_top,$(1)),$(HANDOFF_VIEW_FILES))
	@mkdir -p $(HANDOFF)/$(1)
	MODE=func HANDOFF_DIR=$(HANDOFF)/$(1) $$(call handoff_layout,$(1),flow/handoff_level.tcl,handoff_func)
	MODE=shift HANDOFF_DIR=$(HANDOFF)/$(1) $$(call handoff_layout,$(1),flow/handoff_level.tcl,handoff_shift)

$(HANDOFF)/$(1)/$(1)-1200_func.sdc $(HANDOFF)/$(1)/$(1)-1200_shift.sdc &: GRADE = 1200
$(HANDOFF)/$(1)/$(1)-1200_func.sdc $(HANDOFF)/$(1)/$(1)-1200_shift.sdc &: \
	    flow/handoff_level.tcl $(COMMON_FLOW) $(SDC_$(1)) $(HANDOFF_FROM_$(1))/9_final.odb $(HANDOFF_FROM_$(1))/final.spef $(if $(filter asf_top,$(1)),$(HANDOFF_VIEW_FILES))
	@mkdir -p $(HANDOFF)/$(1)
	MODE=func HANDOFF_GRADE=1200 HANDOFF_DIR=$(HANDOFF)/$(1) $$(call handoff_layout,$(1),flow/handoff_level.tcl,handoff_func_1200)
	MODE=shift HANDOFF_GRADE=1200 HANDOFF_DIR=$(HANDOFF)/$(1) $$(call handoff_layout,$(1),flow/handoff_level.tcl,handoff_shift_1200)
endef

# $(1) partition
define handoff_partition_rules
$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_VIEWS)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_VIEWS)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copy_rules,$(level))))
$(foreach block,$(PARTITIONS),$(eval $(call handoff_partition_rules,$(block))))

# ----------------------------------------------------------------------------
#  Slice timing models
# ----------------------------------------------------------------------------
# The slow session also writes an ideal-clock model beside the checks, which
# the comparison reads to show the insertion in the port arcs. The models as
# written stay in the level's build folder, and the hand-off gets them with
# every table on the fixed points of the integration notes.
$(HANDOFF)/asf_top/asf_top_%.lib: flow/handoff_views.tcl flow/handoff_points.py $(COMMON_FLOW) $(SDC_asf_top) \
	    $(HANDOFF_FROM_asf_top)/9_final.odb $(HANDOFF_FROM_asf_top)/final.spef $(HANDOFF_VIEW_FILES)
	@mkdir -p $(@D) $(HANDOFF_CHECK)
	CORNER=$* MODEL=$(HANDOFF_FROM_asf_top)/asf_top_$*_written.lib \
	$(if $(filter slow,$*),IDEAL_MODEL=$(HANDOFF_FROM_asf_top)/asf_top_slow_ideal_written.lib) \
	$(call handoff_layout,asf_top,flow/handoff_views.tcl,handoff_views_$*)
	$(PYTHON_EXE) flow/handoff_points.py --written $(HANDOFF_FROM_asf_top)/asf_top_$*_written.lib --out $@ \
	    > $(HANDOFF_CHECK)/asf_top_$*_points.log 2>&1 || { tail -1 $(HANDOFF_CHECK)/asf_top_$*_points.log; rm -f $@; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/asf_top_$*_points.log
	$(if $(filter slow,$*),$(PYTHON_EXE) flow/handoff_points.py --written $(HANDOFF_FROM_asf_top)/asf_top_slow_ideal_written.lib \
	    --out $(HANDOFF_CHECK)/asf_top_slow_ideal.lib > $(HANDOFF_CHECK)/asf_top_slow_ideal_points.log 2>&1 || \
	    { tail -1 $(HANDOFF_CHECK)/asf_top_slow_ideal_points.log; rm -f $@; exit 1; })

$(HANDOFF_CHECK)/asf_top_slow_ideal.lib: $(HANDOFF)/asf_top/asf_top_slow.lib

# ----------------------------------------------------------------------------
#  Read-back, comparison and index
# ----------------------------------------------------------------------------
# Each level's timing views are read in OpenSTA, one session per corner and
# mode, its LEF and LVS netlist in OpenROAD, and its GDS in KLayout.
HANDOFF_SESSIONS = slow-func typical-func fast-func slow-shift slow-func:1200 fast-func:1200

# $(1) level
define handoff_check_rules
$(HANDOFF_CHECK)/$(1).ok: $(call handoff_files,$(1)) $(if $(filter asf_top,$(1)),$(foreach block,$(PARTITIONS),$(call handoff_files,$(block)))) \
	    flow/handoff_check.tcl flow/handoff_layout.tcl flow/handoff_gds.py flow/handoff_spares.py
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $$@
	@for session in $(HANDOFF_SESSIONS); do \
	    corner=$$$${session%-*}; mode=$$$${session#*-}; \
	    LEVEL=$(1) CORNER=$$$$corner MODE=$$$$mode HANDOFF_DIR=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS_$(1))" \
	    BLOCKS="$(BLOCKS_$(1))" $(STA) -no_init -no_splash -exit flow/handoff_check.tcl \
	        > $(HANDOFF_CHECK)/$(1)_$$$$session.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/$(1)_$$$$session.log; exit 1; }; \
	    tail -1 $(HANDOFF_CHECK)/$(1)_$$$$session.log; \
	done
	@LEVEL=$(1) HANDOFF_DIR=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" \
	    DEF_FILE=$(HANDOFF_FROM_$(1))/final.def $(OPENROAD) -no_init -exit flow/handoff_layout.tcl \
	    > $(HANDOFF_CHECK)/$(1)_layout.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/$(1)_layout.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/$(1)_layout.log
	@$(PYTHON_EXE) flow/handoff_gds.py $(HANDOFF)/$(1)/$(1).gds $(1) $(HANDOFF_FROM_$(1))/final.gds $(HANDOFF_FROM_$(1))/final.def \
	    > $(HANDOFF_CHECK)/$(1)_gds.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/$(1)_gds.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/$(1)_gds.log
	@$(PYTHON_EXE) flow/handoff_spares.py --def $(HANDOFF_FROM_$(1))/final.def --level $(1) $(addprefix --lef ,$(CELL_LEFS)) \
	    --check $(HANDOFF)/$(1)/$(1)_spares.tsv > $(HANDOFF_CHECK)/$(1)_spares.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/$(1)_spares.log; exit 1; }
	@tail -1 $(HANDOFF_CHECK)/$(1)_spares.log
	@touch $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))

$(HANDOFF)/compare.rpt: flow/handoff_compare.tcl $(HANDOFF_CHECK)/asf_top_slow_ideal.lib $(call handoff_files,asf_top) $(foreach block,$(PARTITIONS),$(call handoff_files,$(block)))
	HANDOFF_DIR=$(HANDOFF) HANDOFF_CHECK=$(HANDOFF_CHECK) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(STA) -no_init -no_splash -exit flow/handoff_compare.tcl > $(HANDOFF_CHECK)/compare.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/compare.log; exit 1; }
	@cat $@

.PHONY: handoff handoff-views handoff-check
handoff-views: $(HANDOFF_FILES)
handoff-check: $(foreach level,$(LEVELS),$(HANDOFF_CHECK)/$(level).ok) $(HANDOFF)/compare.rpt

handoff: handoff-check
	$(PYTHON_EXE) flow/handoff_index.py $(HANDOFF) $(LEVELS)

# Mean clock insertion at the slice's port registers, at SS and FF
.PHONY: port-insertion
port-insertion: $(BUILD)/asf_top/final.v $(BUILD)/asf_top/final.spef $(VIEWS)
	PORT_VIEWS=$(BUILD)/asf_top/views PORT_TOP_NETLIST=$(BUILD)/asf_top/final.v PORT_TOP_SPEF=$(BUILD)/asf_top/final.spef \
	CHECK_TOOL=$(shell command -v $(STA)) CHECK_BUILD=$(BUILD)/checks/port_insertion \
	$(STA) -no_init -no_splash -exit scripts/port_insertion.tcl

# Port arcs against another build of the slice, for example
# BASE_BUILD=<release build>, each split into its clock and the rest
.PHONY: port-paths
port-paths: $(BUILD)/asf_top/final.v $(BUILD)/asf_top/final.spef $(VIEWS)
	@if [ -z "$(BASE_BUILD)" ]; then echo "port_paths: FAIL no BASE_BUILD given"; exit 1; fi
	PATHS_BASE_NETLIST=$(BASE_BUILD)/asf_top/final.v PATHS_BASE_SPEF=$(BASE_BUILD)/asf_top/final.spef \
	PATHS_BASE_VIEWS=$(BASE_BUILD)/asf_top/views PATHS_NEW_NETLIST=$(BUILD)/asf_top/final.v \
	PATHS_NEW_SPEF=$(BUILD)/asf_top/final.spef PATHS_NEW_VIEWS=$(BUILD)/asf_top/views \
	CHECK_TOOL=$(shell command -v $(STA)) CHECK_BUILD=$(BUILD)/checks/port_paths \
	$(STA) -no_init -no_splash -exit scripts/port_paths.tcl

# Branches of the top's clock tree, from the slice's routed DEF
.PHONY: clock-branches
clock-branches: $(BUILD)/asf_top/final.def scripts/clock_branches.tcl
	LEVEL=asf_top BUILD_DIR=$(BUILD)/asf_top FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	SDC_FILE=$(SDC_asf_top) MACROS="$(MACROS_asf_top)" BLOCKS="$(BLOCKS_asf_top)" BLOCK_VIEWS=$(BUILD)/asf_top/views \
	$(OPENROAD) -exit scripts/clock_branches.tcl > $(BUILD)/asf_top/clock_branches.log 2>&1 || \
	{ tail -5 $(BUILD)/asf_top/clock_branches.log; exit 1; }
	grep -v '^\[' $(BUILD)/asf_top/clock_branches.log
	grep -q '^clock_branches: PASS' $(BUILD)/asf_top/clock_branches.log

# Placed cells of every level by kind and hold buffers by path
.PHONY: cell-kinds
cell-kinds: scripts/cell_kinds.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.v $(BUILD)/synth-$(level)/netlist.v)
	@mkdir -p $(BUILD)/checks
	python3 scripts/cell_kinds.py --build $(BUILD) --detail $(BUILD)/checks/cell_kinds_hold.tsv > $(BUILD)/checks/cell_kinds.rpt || \
	{ cat $(BUILD)/checks/cell_kinds.rpt; exit 1; }
	@cat $(BUILD)/checks/cell_kinds.rpt

# Pin table of the integration notes, from the slice's routed DEF
PIN_TABLE_RUN ?= pd09
.PHONY: pin-table
pin-table: $(BUILD)/asf_top/final.def scripts/pin_table.tcl $(SDC_asf_top)
	tclsh scripts/pin_table.tcl $(BUILD)/asf_top/final.def $(SDC_asf_top) $(PIN_TABLE_RUN) doc/pin_table.rst

# Hand-off against a released one, for example BASE=<release build>/handoff.
# Each level's core is read from the rows of final.def in the folder above
# each hand-off.
COMPARE_BOUND ?= 5
NEW           ?= $(HANDOFF)
.PHONY: compare-release
compare-release: scripts/compare_release.py
	@if [ -z "$(BASE)" ]; then echo "compare_release: FAIL no BASE hand-off given"; exit 1; fi
	python3 scripts/compare_release.py --base $(BASE) --new $(NEW) --bound $(COMPARE_BOUND) \
	    --report $(BUILD)/checks/compare_release/compare_release.rpt \
	    --detail $(BUILD)/checks/compare_release/compare_release_tables.tsv
