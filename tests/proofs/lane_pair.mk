# ==============================================================================
# lane_pair.mk                  Lane pool mutants against the RTL
# ==============================================================================

# Included after proofs.mk, whose proofs-rtl, PROOFS_RTL, PROOFS_SBY and
# require_results it takes.
LANE_PAIR_BUILD   := $(PROOFS_BUILD)/lane_pair
LANE_PAIR_COPY    := $(PYTHON) tests/proofs/lane_mutant.py
LANE_PAIR_MUTANTS := none lane_valid_1 lane_valid_0 drain_eight

.PHONY: lane-pair-rtl mutant90-proof mutant91-proof lane-pair-self lane-pair-refuses

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Both copies lose their multipliers. The reference and every mutant are
# renamed, so that they can stand in one design.
lane-pair-rtl: proofs-rtl
	for source in rtl lanes8; do \
	    $(LANE_PAIR_COPY) --rtl $(PROOFS_RTL)/$$source --mutant none --suffix _reference \
	        -o $(LANE_PAIR_BUILD)/rtl/$$source-reference || exit 1; \
	    for mutant in $(LANE_PAIR_MUTANTS); do \
	        $(LANE_PAIR_COPY) --rtl $(PROOFS_RTL)/$$source --mutant $$mutant --suffix _mutant \
	            -o $(LANE_PAIR_BUILD)/rtl/$$source-$$mutant || exit 1; done; done

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Tasks ending in 8 take the derivative's RTL, the others the RTL.
# $(1) mutant, $(2) task
lane_pair_source = $(if $(filter %8,$(2)),lanes8,rtl)

define run_lane_pair
	rm -rf $(LANE_PAIR_BUILD)/$(1)/$(2) && mkdir -p $(LANE_PAIR_BUILD)/$(1)/$(2)
	cp tests/proofs/lane_pair.sby tests/proofs/lane_pair.sv tests/proofs/kit_cells.v tests/proofs/clock_phase.v $(LANE_PAIR_BUILD)/$(1)/$(2)/
	ln -sfn $(abspath $(PROOFS_RTL)/$(lane_pair_source)) $(LANE_PAIR_BUILD)/$(1)/$(2)/rtl
	ln -sfn $(abspath $(LANE_PAIR_BUILD)/rtl/$(lane_pair_source)-reference) $(LANE_PAIR_BUILD)/$(1)/$(2)/reference
	ln -sfn $(abspath $(LANE_PAIR_BUILD)/rtl/$(lane_pair_source)-$(1)) $(LANE_PAIR_BUILD)/$(1)/$(2)/mutant
	cd $(LANE_PAIR_BUILD)/$(1)/$(2) && { $(PROOFS_SBY) -f lane_pair.sby $(2) > $(2).log 2>&1; true; }
	sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(LANE_PAIR_BUILD)/$(1)/$(2)/$(2).log | tail -1 > $(LANE_PAIR_BUILD)/$(1)/$(2).result
endef

# MUTANT/TASK.result
$(LANE_PAIR_BUILD)/%.result: lane-pair-rtl
	$(call run_lane_pair,$(firstword $(subst /, ,$*)),$(notdir $*))

# A failed task keeps engine_0/trace.aiw, which the simulator of Yosys
# replays into a VCD beside it (MUTANT/TASK/trace.vcd).
$(LANE_PAIR_BUILD)/%/trace.vcd:
	cd $(LANE_PAIR_BUILD)/$*/lane_pair_$(notdir $*) && \
	    sed -e '/write_aiger/d' -e '/^stat/d' -e 's|^read_rtlil design_prep.il|read_rtlil model/design_prep.il|' \
	        model/design_aiger.ys > replay.ys && \
	    echo 'sim -r engine_0/trace.aiw -map model/design_aiger.aim -multiclock -hdlname -vcd ../trace.vcd' >> replay.ys && \
	    yosys -q replay.ys > replay.log 2>&1

# ------------------------------------------------------------------------------
# Proofs and refusals
# ------------------------------------------------------------------------------

# Mutant 90 holds load_valid_pipe[4] at 1 in the term of lane_valid[1], and
# mutant 91 loads drain with 8 at burst_start. Both are compared under the
# rules of the sequencer in lane_pair.sv: a load starts only while the lanes
# are idle, and for mutant 91 run stays low for nine cycles after it. The
# searches are long, so these targets are not part of mutant-proofs.
MUTANT90_RESULTS := $(foreach task,lanes4 lanes6 lanes8,$(LANE_PAIR_BUILD)/lane_valid_1/$(task).result)
MUTANT91_RESULTS := $(foreach task,quiet4 quiet6 quiet8,$(LANE_PAIR_BUILD)/drain_eight/$(task).result)

mutant90-proof: $(MUTANT90_RESULTS)
	$(call require_results,$^,PASS)

mutant91-proof: $(MUTANT91_RESULTS)
	$(call require_results,$^,PASS)

# The RTL against itself under the weaker and the stronger rules
lane-pair-self: $(LANE_PAIR_BUILD)/none/lanes4.result $(LANE_PAIR_BUILD)/none/quiet4.result
	$(call require_results,$^,PASS)

# The same setup must fail on the change of mutant 90 in lane 0, whose
# extra update products write taps, and on mutant 91 without the rule on
# run, where done rises late.
lane-pair-refuses: $(LANE_PAIR_BUILD)/lane_valid_0/lanes4.result $(LANE_PAIR_BUILD)/drain_eight/lanes4.result
	$(call require_results,$^,FAIL)
