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

# One task and the exit status sby must give (0 pass, 2 fail). Any other
# status, an unknown induction or a time-out among them, fails the target.
formal_task = start=$$(date +%s); \
	sby -f -d $(FORMAL_DIR)/$(1)_$(2) formal/$(1).sby $(2) > $(FORMAL_DIR)/$(1)_$(2).log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -ne $(3) ]; then \
	    tail -5 $(FORMAL_DIR)/$(1)_$(2).log; \
	    echo "FORMAL FAIL $(1) $(2): exit $$status, $(3) expected, $$seconds s"; exit 1; fi; \
	echo "FORMAL PASS $(1) $(2): exit $$status as expected, $$seconds s"

# The wide task checks columns up to 17, where row 0 has left the band, and
# must fail.
.PHONY: formal
formal: $(FORMAL_DIR)/asf_verify_engine.v
	@$(call formal_task,engine_early_end,prove,0)
	@$(call formal_task,engine_early_end,reach,0)
	@$(call formal_task,engine_early_end,wide,2)
	grep -q 'Assert failed' $(FORMAL_DIR)/engine_early_end_wide.log
	@echo "FORMAL PASS early_end"
