# ======================================================================
# model.mk    Murphi model checks, outside CI
# ======================================================================

MODEL_DIR     := build/model
MODEL_THREADS ?= 8
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection stuttering

# run name, model, constants changed for the run
MODEL_RUNS := verify_order:verify_order: \
              lane_pipeline:lane_pipeline: \
              lane_drain:lane_pipeline:CHECK_FLAGS=0,CHECK_LIVENESS=1 \
              lane_wells:lane_pipeline:WELLS=2,SEED_WRITES=0 \
              lane_wells_drain:lane_pipeline:WELLS=2,SEED_WRITES=0,CHECK_FLAGS=0,CHECK_LIVENESS=1

# faulty variants and the read-first race, each expected to fail
MODEL_BUGS := skip_rob:verify_order:BUG_SKIP_ROB=1 \
              enq_priority:verify_order:BUG_ENQ_PRIORITY=1 \
              early_ready:verify_order:BUG_EARLY_READY=1 \
              no_capture:lane_pipeline:BUG_NO_CAPTURE=1 \
              no_v_stall:lane_pipeline:BUG_NO_V_STALL=1 \
              flag_at_window:lane_pipeline:FLAG_AT_WINDOW=1

# copy a model with its constants set, generate and compile it
define MODEL_BUILD
  run=$${entry%%:*}; rest=$${entry#*:}; model=$${rest%%:*}; settings=$${rest#*:}; \
  cp murphi/$$model.m $(MODEL_DIR)/$$run.m; \
  for setting in $$(echo $$settings | tr ',' ' '); do \
    name=$${setting%%=*}; value=$${setting#*=}; \
    sed -i "s/^\( *$$name *\): [0-9]*;/\1: $$value;/" $(MODEL_DIR)/$$run.m; \
    grep -q "^ *$$name *: $$value;" $(MODEL_DIR)/$$run.m; \
  done; \
  rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$run.c $(MODEL_DIR)/$$run.m; \
  cc -O2 -mcx16 -o $(MODEL_DIR)/$$run.bin $(MODEL_DIR)/$$run.c -lpthread
endef

.PHONY: model model-bugs

# a run that times out or reports anything but "No error found" fails
model:
	mkdir -p $(MODEL_DIR)
	set -e; for entry in $(MODEL_RUNS); do \
	  $(MODEL_BUILD); \
	  timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/$$run.bin > $(MODEL_DIR)/$$run.log 2>&1; \
	  grep -q "No error found" $(MODEL_DIR)/$$run.log; \
	  echo "$$run: $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$$run.log | tail -1)"; \
	done

model-bugs:
	mkdir -p $(MODEL_DIR)
	set -e; for entry in $(MODEL_BUGS); do \
	  $(MODEL_BUILD); \
	  if timeout $(MODEL_TIMEOUT) ./$(MODEL_DIR)/$$run.bin > $(MODEL_DIR)/$$run.log 2>&1; then \
	    echo "$$run: no error found"; exit 1; fi; \
	  grep -q "error trace" $(MODEL_DIR)/$$run.log; \
	  echo "$$run: $$(grep -A2 'error trace for' $(MODEL_DIR)/$$run.log | tail -1)"; \
	done
