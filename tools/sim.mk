# ==========================================================================
# sim.mk : testbench builds and runs, Verilator and Poppy
# ==========================================================================

BENCH_DIR      ?= build/bench
BENCH_FILES    := tb/files.f
BENCH_TOP      := asf_tb
BENCH_SOURCES  := $(shell grep -v '^//' $(BENCH_FILES)) tb/asf_tb.sv
BENCH_PERIOD   ?= 0.909
BENCH_RUNS     := workload saturate reset_core reset_fabric reset_both seed_writes \
                  backpressure read_edges stall_enable merge registers flag_order seed_race \
                  merge_wrap reset_write_seed reset_write_core reset_write_fabric \
                  reset_cycle reset_write_pair merge_age_zero merge_epoch batch_end verify_burst \
                  reset_cut_read reset_fabric_scan read_wrap
BENCH_ARGS_reset_both := +verilator+rand+reset+2 +verilator+seed+7
BENCH_THREADS  ?= 4
POPPY_SEED     ?= 1

# The reset-net assertion reaches into the partitions by name, so it is only
# compiled here, never in the sign-off bench, which also runs on netlists.
# BENCH_PARTITION_RESET names the partitions' reset net where it is not
# their rst_n port.
BENCH_PARTITION_RESET ?=
BENCH_DEFINES  := +define+ASF_RESET_NETS \
                  $(if $(BENCH_PARTITION_RESET),+define+ASF_PARTITION_RESET=$(BENCH_PARTITION_RESET))

VERILATOR_BIN  := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_STAMP    := $(BENCH_DIR)/defines

# The skewed reset runs force lane 0's first reset register by name, so they
# have a build of their own. BENCH_LANE0_RESET_SAMPLE names that register
# where it is not the bench's default.
BENCH_SKEW_RUNS := reset_skew_seed
BENCH_LANE0_RESET_SAMPLE ?=
BENCH_SKEW_DEFINES := $(BENCH_DEFINES) +define+ASF_RESET_SKEW \
                      $(if $(BENCH_LANE0_RESET_SAMPLE),'+define+ASF_LANE0_RESET_SAMPLE=$(BENCH_LANE0_RESET_SAMPLE)')
VERILATOR_SKEW_BIN := $(BENCH_DIR)/verilator-skew/V$(BENCH_TOP)
BENCH_SKEW_STAMP   := $(BENCH_DIR)/defines-skew

# --------------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# --------------------------------------------------------------------------

.PHONY: bench-stamp-check
bench-stamp-check:

$(BENCH_STAMP): bench-stamp-check
	@mkdir -p $(@D)
	@echo "$(BENCH_DEFINES)" | cmp -s - $@ || echo "$(BENCH_DEFINES)" > $@

$(VERILATOR_BIN): $(BENCH_SOURCES) $(BENCH_FILES) $(BENCH_STAMP)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator \
	    -j $(BENCH_THREADS) $(BENCH_DEFINES) -f $(BENCH_FILES) tb/asf_tb.sv \
	    > $(BENCH_DIR)/verilator/build.log 2>&1 || \
	    { tail -40 $(BENCH_DIR)/verilator/build.log; exit 1; }

$(BENCH_SKEW_STAMP): bench-stamp-check
	@mkdir -p $(@D)
	@echo "$(BENCH_SKEW_DEFINES)" | cmp -s - $@ || echo "$(BENCH_SKEW_DEFINES)" > $@

$(VERILATOR_SKEW_BIN): $(BENCH_SOURCES) $(BENCH_FILES) $(BENCH_SKEW_STAMP)
	mkdir -p $(BENCH_DIR)/verilator-skew
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator-skew \
	    -j $(BENCH_THREADS) $(BENCH_SKEW_DEFINES) -f $(BENCH_FILES) tb/asf_tb.sv \
	    > $(BENCH_DIR)/verilator-skew/build.log 2>&1 || \
	    { tail -40 $(BENCH_DIR)/verilator-skew/build.log; exit 1; }

.PHONY: bench bench-build bench-poppy $(addprefix bench-,$(BENCH_RUNS) $(BENCH_SKEW_RUNS))

bench-build: $(VERILATOR_BIN)

# One run: its log, its time, and a verdict from its last line.
define bench_run
mkdir -p $(BENCH_DIR)/logs; \
start=$$(date +%s.%N); \
$(VERILATOR_BIN) +test=$(1) $(BENCH_ARGS_$(1)) +period_ns=$(BENCH_PERIOD) \
    > $(BENCH_DIR)/logs/$(1).log 2>&1; \
status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$(1).log | grep -v '^ *$$' | tail -1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
   ! grep -q 'BENCH FAIL\|^%Error\|^ERROR' $(BENCH_DIR)/logs/$(1).log; then \
    printf '%-14s PASS  %6.2f s\n' $(1) $$seconds; \
else \
    printf '%-14s FAIL  %6.2f s  (%s)\n' $(1) $$seconds $(BENCH_DIR)/logs/$(1).log; \
    grep -m 5 '^ERROR' $(BENCH_DIR)/logs/$(1).log; \
    false; \
fi
endef

$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(VERILATOR_BIN)
	@$(call bench_run,$*)

$(addprefix bench-,$(BENCH_SKEW_RUNS)): VERILATOR_BIN = $(VERILATOR_SKEW_BIN)
$(addprefix bench-,$(BENCH_SKEW_RUNS)): bench-%: $(VERILATOR_SKEW_BIN)
	@$(call bench_run,$*)

# The skewed build fails where the forced register does not exist, which
# must not stop the other runs.
bench: $(VERILATOR_BIN)
	@failed=0; \
	$(foreach run,$(BENCH_RUNS),{ $(call bench_run,$(run)); } || failed=1;) \
	$(foreach run,$(BENCH_SKEW_RUNS),$(MAKE) --no-print-directory bench-$(run) || failed=1;) \
	exit $$failed

# --------------------------------------------------------------------------
# Poppy, four states, each run from a random start state
# --------------------------------------------------------------------------

bench-poppy:
	@mkdir -p $(BENCH_DIR)/poppy
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    poppy sim $(BENCH_DEFINES) -f $(BENCH_FILES) tb/asf_tb.sv --top $(BENCH_TOP) \
	        --seed $(POPPY_SEED) --two-state=random:$(POPPY_SEED) --two-state-module asf_top \
	        +test=$$run +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/poppy/$$run.log && \
	       ! grep -q 'BENCH FAIL\|^ERROR' $(BENCH_DIR)/poppy/$$run.log; then \
	        echo "$$run PASS"; \
	    else \
	        echo "$$run FAIL ($(BENCH_DIR)/poppy/$$run.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed
