# ============================================================================
#  checks.mk    Project checks beside sign-off
# ============================================================================

CHECKS       = $(BUILD)/checks
CHECK_TOOL  ?= $(LAYPNR)
SIMULATOR   ?= poppy sim -nospecify -f {files} --top {top} --seed 1

LANE_NETLIST   ?= $(BUILD)/asf_lane/final.v
VERIFY_NETLIST ?= $(BUILD)/asf_verify/final.v
TOP_NETLIST    ?= $(BUILD)/asf_top/final.v
LANE_SPEF      ?= $(BUILD)/asf_lane/final.spef
VERIFY_SPEF    ?= $(BUILD)/asf_verify/final.spef
TOP_SPEF       ?= $(BUILD)/asf_top/final.spef
LANE_DEF       ?= $(BUILD)/asf_lane/floorplan.def
VERIFY_DEF     ?= $(BUILD)/asf_verify/floorplan.def
TOP_DEF        ?= $(BUILD)/asf_top/final.def
TOP_VIEWS      ?= $(BUILD)/asf_top/views
LANE_FINAL_DEF   ?= $(BUILD)/asf_lane/final.def
VERIFY_FINAL_DEF ?= $(BUILD)/asf_verify/final.def
SLICE_NETLISTS  = --netlist $(LANE_NETLIST) --netlist $(VERIFY_NETLIST) --netlist $(TOP_NETLIST)

FLAT_ENV = FLAT_LANE_NETLIST=$(LANE_NETLIST) FLAT_VERIFY_NETLIST=$(VERIFY_NETLIST) \
	FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_LANE_SPEF=$(LANE_SPEF) FLAT_VERIFY_SPEF=$(VERIFY_SPEF) \
	FLAT_TOP_SPEF=$(TOP_SPEF) THREADS=4 CHECK_TOOL=$(shell command -v $(CHECK_TOOL))

.PHONY: checks check-flat-timing check-input-hold check-rebudget check-clock-insertion check-cell-mix check-scan-shift check-xprop check-selftest

check-flat-timing:
	$(FLAT_ENV) CHECK_BUILD=$(CHECKS)/flat_timing $(CHECK_TOOL) -no_init -exit scripts/flat_timing.tcl

# The worst flat paths and those of the memories and engine stages, for a
# run record; ASF_GRADE picks the period, PATHS_COUNT the number of paths.
.PHONY: worst-paths
worst-paths:
	$(FLAT_ENV) CHECK_BUILD=$(CHECKS)/worst_paths $(CHECK_TOOL) -no_init -exit scripts/worst_paths.tcl

check-input-hold:
	$(FLAT_ENV) TOP_VIEWS=$(TOP_VIEWS) CHECK_BUILD=$(CHECKS)/input_hold $(CHECK_TOOL) -no_init -exit scripts/input_hold.tcl

check-rebudget:
	$(FLAT_ENV) CHECK_BUILD=$(CHECKS)/rebudget $(CHECK_TOOL) -no_init -exit scripts/rebudget.tcl

check-clock-insertion:
	$(FLAT_ENV) CHECK_BUILD=$(CHECKS)/clock_insertion $(CHECK_TOOL) -no_init -exit scripts/clock_insertion.tcl

# Utilization is judged on the floorplan, before the spare cells, and given
# with them from the routed DEF beside it.
check-cell-mix: $(LANE_DEF) $(VERIFY_DEF)
	python3 scripts/cell_mix.py slvt --top asf_top $(SLICE_NETLISTS)
	python3 scripts/cell_mix.py utilization --def $(LANE_DEF) --spares $(LANE_FINAL_DEF)
	python3 scripts/cell_mix.py utilization --def $(VERIFY_DEF) --spares $(VERIFY_FINAL_DEF)
	python3 scripts/cell_mix.py channels --def $(TOP_DEF) --lef $(BUILD)/asf_top/views/asf_lane.lef \
	    --lef $(BUILD)/asf_top/views/asf_verify.lef

check-scan-shift:
	python3 scripts/scan_shift.py --top asf_top $(SLICE_NETLISTS) --build $(CHECKS)/scan_shift --threads 4

check-xprop:
	python3 scripts/xprop.py --top asf_top $(SLICE_NETLISTS) --build $(CHECKS)/xprop --simulator "$(SIMULATOR)"

check-selftest:
	CHECK_TOOL=$(shell command -v $(CHECK_TOOL)) PORT_TOOL=$(shell command -v $(STA)) XPROP_SIMULATOR="$(SIMULATOR)" \
	bash scripts/selftest.sh

checks: check-flat-timing check-input-hold check-clock-insertion check-cell-mix check-rebudget check-scan-shift check-xprop
