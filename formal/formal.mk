# ==========================================================================
# formal.mk : property proofs of a verify engine and a lane FIFO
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

# The lane FIFO's mutant 12 takes the count's next value in reset too, which
# is its reset condition stuck at 1 for ring_count alone.
$(FORMAL_DIR)/asf_top_lane_fifo_mutant.v: rtl/top/asf_top_lane_fifo.v
	mkdir -p $(@D)
	sed -e 's/^module asf_top_lane_fifo (/module asf_top_lane_fifo_mutant (/' \
	    -e "s/^\( *ring_count *<= \)2'd0;/\1ring_count + {1'b0, ring_write} - {1'b0, ring_read};/" \
	    $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 4
	grep -q '^module asf_top_lane_fifo_mutant (' $@
	test $$(grep -c "ring_count *<= ring_count + {1'b0, ring_write} - {1'b0, ring_read};" $@) -eq 2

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
# must fail. The short task allows resets of two cycles, after which the
# mutant's count can still be 1, and must fail on the count.
.PHONY: formal
formal: $(FORMAL_DIR)/asf_verify_engine.v $(FORMAL_DIR)/asf_top_lane_fifo_mutant.v
	@$(call formal_task,engine_early_end,prove,0)
	@$(call formal_task,engine_early_end,reach,0)
	@$(call formal_task,engine_early_end,wide,2)
	grep -q 'Assert failed' $(FORMAL_DIR)/engine_early_end_wide.log
	@$(call formal_task,lane_fifo_count,prove,0)
	@$(call formal_task,lane_fifo_count,reach,0)
	@$(call formal_task,lane_fifo_count,short,2)
	grep -q 'Assert failed in lane_fifo_count: count_equal' $(FORMAL_DIR)/lane_fifo_count_short.log
	@echo "FORMAL PASS early_end lane_fifo_count"
