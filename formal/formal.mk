# ==========================================================================
# formal.mk : property proofs of one verify engine
# ==========================================================================

FORMAL_DIR := build/formal

# The engine's two clock gates pass an edge exactly when their enable was
# high before it, so the proof reads a copy with the enables on its flops.
$(FORMAL_DIR)/asf_verify_engine.v: rtl/verify/asf_verify_engine.v
	mkdir -p $(@D)
	sed -e 's/always @(posedge load_clk) begin/always @(posedge clk) if (load) begin/' \
	    -e 's/always @(posedge core_clk) begin/always @(posedge clk) if (busy | load) begin/' \
	    $< > $@
	test $$(grep -c 'always @(posedge clk) if' $@) -eq 2
	! grep -q 'posedge [a-z_]*_clk' $@

# The wide task checks columns up to 17, where row 0 has left the band, and
# must fail.
.PHONY: formal
formal: $(FORMAL_DIR)/asf_verify_engine.v
	sby -f -d $(FORMAL_DIR)/early_end_prove formal/engine_early_end.sby prove > $(FORMAL_DIR)/early_end_prove.log 2>&1 || \
	    { tail -5 $(FORMAL_DIR)/early_end_prove.log; echo "FORMAL FAIL early_end prove"; exit 1; }
	sby -f -d $(FORMAL_DIR)/early_end_reach formal/engine_early_end.sby reach > $(FORMAL_DIR)/early_end_reach.log 2>&1 || \
	    { tail -5 $(FORMAL_DIR)/early_end_reach.log; echo "FORMAL FAIL early_end reach"; exit 1; }
	if sby -f -d $(FORMAL_DIR)/early_end_wide formal/engine_early_end.sby wide > $(FORMAL_DIR)/early_end_wide.log 2>&1; then \
	    echo "FORMAL FAIL early_end wide passed"; exit 1; fi
	grep -q 'Assert failed' $(FORMAL_DIR)/early_end_wide.log
	@echo "FORMAL PASS early_end"
