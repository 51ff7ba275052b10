# ============================================================================
#  eco_equivalence.mk    Drilled netlists against the patched RTL
# ============================================================================

EQ_OPTIONS_asf_lane = --clock clk

# The top's proof holds both resets for eight ticks, as the checker asks
# when they are not named, takes the inferred clock gates as enables and
# lets registers without a reset be picked after it. With these keys the
# base netlist was proved against its own RTL. On four threads the
# drilled top stayed undecided: three runs ran out at about 1,650 s of a
# 2,400 s budget, and a fourth was stopped at 1,860 s of 7,200. On six it
# was proved in two to four minutes, twice, so it gets six.
EQ_OPTIONS_asf_top = --clock clk --clock hclk --set 'reset: {rst_n: 0, hresetn: 0}' --set 'reset_cycles: 8' \
	--set 'clock_gates: as_enables' --set 'unset_registers: chosen_after_reset' --set 'crossings: best_effort' \
	--set 'budget_wall_s: 7200' --set 'threads: 6'

# Reference, job and run in $(4), which the checker needs as a real folder
# with its inputs one folder below.
#
# The proof takes no hints. The changed netlist was written by the spare
# mapping, not by synthesis, so no synthesis stages lead to it: the base
# stages left the drilled lane undecided (exit 2 at 830 s of 1,200), and so
# did the patched RTL's, whose new register is named apart from the spare
# flop that holds it. Without hints the same job proves in 11 s.
# $(1) level, $(2) sources, $(3) netlist, $(4) folder
eco_equivalence = rm -rf $(4) && mkdir -p $(4)/in && ( \
	cd $$$$(realpath $(4)) && \
	$(GATESYN) ref --top $(1) $(foreach lib,$(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib),--lib $(lib)) \
	    $(addprefix --blackbox ,$(BLACKBOXES_$(1))) --remove-port scan_out -o in/ref.v --findings in/findings.txt \
	    $(addprefix $(CURDIR)/,$(2)) > ref.log 2>&1 && cd $(CURDIR) && \
	python3 tools/eqcheck_job.py $(1) $(3) $$$$(realpath $(4)) none \
	    $(EQ_LIBS) $(foreach macro,$(MACROS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(EQ_OPTIONS_$(1)) && \
	cd $$$$(realpath $(4)) && $(EQCHECK) --config job.yaml > run.log 2>&1 )

# $(1) level, $(2) ECO folder, $(3) patched sources, $(4) unpatched sources,
# $(5) files that make the patched sources ready
define eco_equivalence_rules
$(2)/$(1)/equivalence.rpt: $(2)/$(1)/final.v $(5) tools/eqcheck_job.py
	status=0; $(call eco_equivalence,$(1),$(3),$(2)/$(1)/final.v,$(2)/equivalence-$(1)) || status=$$$$?; \
	grep -h "Verdict" $(2)/equivalence-$(1)/run.log | sed 's/.*Verdict/Verdict/' > $(2)/$(1)/equivalence.txt; \
	if [ $$$$status -eq 0 ]; then echo "EQUIVALENCE PASS $(1)" >> $(2)/$(1)/equivalence.txt; mv $(2)/$(1)/equivalence.txt $$@; \
	else echo "EQUIVALENCE FAIL $(1) (exit $$$$status)" >> $(2)/$(1)/equivalence.txt; fi; \
	cat $(2)/$(1)/equivalence.txt $$@ 2>/dev/null | tail -2 | cut -c1-160; test $$$$status -eq 0

# The changed netlist against the RTL without the patch must end in a
# difference (exit 1), not in no answer.
.PHONY: $(notdir $(2))-equivalence-selftest-$(1)
$(notdir $(2))-equivalence-selftest-$(1): $(2)/$(1)/final.v
	status=0; $(call eco_equivalence,$(1),$(4),$(2)/$(1)/final.v,$(2)/selftest/equivalence-$(1)) || status=$$$$?; \
	grep -h "Verdict" $(2)/selftest/equivalence-$(1)/run.log | sed 's/.*Verdict/Verdict/' | cut -c1-160; \
	if [ $$$$status -eq 1 ]; then echo "selftest equivalence-$(1): seen to fail"; \
	else echo "selftest equivalence-$(1): NOT SEEN TO FAIL (exit $$$$status)"; exit 1; fi
endef
