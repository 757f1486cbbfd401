# ==============================================================================
# proofs.mk                     Formal proofs of surviving mutants
# ==============================================================================

# LANES8_RTL_DIR comes from the derivative's include, which must stand
# ahead of this file.
PROOFS_BUILD ?= build/proofs
PROOFS_SBY   ?= sby

include tools/mutant_proofs.mk

.PHONY: mutant-proofs mutant-proofs-refuses mutant-proofs-lanes8 proofs-rtl

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

PROOFS_RTL   := $(PROOFS_BUILD)/rtl
PROOF_STRIP  := $(PYTHON) tests/proofs/strip_assertions.py
PROOF_MUTANT := $(PYTHON) tests/proofs/grade_mutant.py

# GRADE at each grade, from the revision that the RTL states and
# T = ceil(128 / LANES) + 4
GRADE_REVISION := $(shell sed -n 's/^ *localparam int *GRADE_REVISION *= *\([0-9]*\);.*/\1/p' rtl/ganga_eq.sv)
grade_value     = 32'h$(shell printf '%08x' $$(( ($(GRADE_REVISION) << 16) | (((128 + $(1) - 1) / $(1) + 4) << 8) | $(1) )))
GRADE_VALUE_lanes4 := $(call grade_value,4)
GRADE_VALUE_lanes6 := $(call grade_value,6)
GRADE_VALUE_lanes8 := $(call grade_value,8)

# The .sby files give GRADE_VALUE as literals, which must be exactly those
# of the RTL's revision.
# $(1) .sby file, $(2) parts
define check_grade_values
	@test "$$(grep -o "GRADE_VALUE=32'h[0-9a-fA-F]*" $(1) | sed "s/.*'h//" | sort -u | tr '\n' ' ')" = \
	    "$$(printf '%s\n' $(foreach part,$(2),$(subst 32'h,,$(GRADE_VALUE_$(part)))) | sort | tr '\n' ' ')" || \
	    { echo "$(1): GRADE_VALUE is not that of revision $(GRADE_REVISION)"; exit 1; }
endef

PROVED_GRADE_MUTANTS  := hit_ignore_3 order_grade_first
REFUSED_GRADE_MUTANTS := rdata_always_value hit_ignore_9

# Every mutant gets a plain copy for the equivalence checker and a stripped
# copy with ring_regfile renamed, which stands beside the RTL in ring_pair.
# self-pair is the register file renamed and unchanged.
proofs-rtl: lanes8-rtl
	@test -n "$(GRADE_REVISION)" || { echo "proofs-rtl: no GRADE_REVISION in rtl/ganga_eq.sv"; exit 1; }
	$(call check_grade_values,tests/proofs/ring_pair.sby,lanes4 lanes6)
	$(PROOF_STRIP) --rtl rtl -o $(PROOFS_RTL)/rtl
	$(PROOF_STRIP) --rtl $(LANES8_RTL_DIR) -o $(PROOFS_RTL)/lanes8
	for mutant in $(PROVED_GRADE_MUTANTS) $(REFUSED_GRADE_MUTANTS); do \
	    $(PROOF_MUTANT) --rtl rtl --mutant $$mutant -o $(PROOFS_RTL)/$$mutant || exit 1; \
	    $(PROOF_MUTANT) --rtl rtl --mutant $$mutant --rename _mutant \
	        -o $(PROOFS_RTL)/$$mutant-renamed || exit 1; \
	    $(PROOF_STRIP) --rtl $(PROOFS_RTL)/$$mutant-renamed -o $(PROOFS_RTL)/$$mutant-pair || exit 1; done
	rm -rf $(PROOFS_RTL)/self-pair && mkdir -p $(PROOFS_RTL)/self-pair
	sed 's/^module ring_regfile #(/module ring_regfile_mutant #(/' $(PROOFS_RTL)/rtl/ring_regfile.sv \
	    > $(PROOFS_RTL)/self-pair/ring_regfile.sv
	test "$$(diff $(PROOFS_RTL)/rtl/ring_regfile.sv $(PROOFS_RTL)/self-pair/ring_regfile.sv | grep -c '^>')" = 1

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# One task of SymbiYosys in a folder of its own, since tasks of one file that
# share a folder also share its status database. rtl and the mutant are
# linked there, and the status word (PASS, FAIL, ERROR) goes into TASK.result.
# $(1) folder, $(2) sby file, $(3) task, $(4) RTL folder, $(5) mutant folder or empty
define run_sby
	rm -rf $(1)/$(3) && mkdir -p $(1)/$(3)
	cp tests/proofs/$(2) tests/proofs/$(basename $(2)).sv tests/proofs/*.v $(1)/$(3)/
	ln -sfn $(abspath $(4)) $(1)/$(3)/rtl
	$(if $(5),ln -sfn $(abspath $(5)) $(1)/$(3)/mutant)
	cd $(1)/$(3) && { $(PROOFS_SBY) -f $(2) $(3) > $(3).log 2>&1; true; }
	sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(1)/$(3)/$(3).log | tail -1 > $(1)/$(3).result
endef

# $(1) result files, $(2) text that each must hold
define require_results
	@for result in $(1); do \
	    if grep -qF '$(2)' $$result; then echo "$$result: $$(cat $$result)"; \
	    else echo "$$result: $$(cat $$result 2> /dev/null), expected $(2)"; exit 1; fi; done
endef

$(PROOFS_BUILD)/lane_three/rtl/%.result: proofs-rtl
	$(call run_sby,$(PROOFS_BUILD)/lane_three/rtl,lane_three_filter.sby,$*,$(PROOFS_RTL)/rtl,)

$(PROOFS_BUILD)/lane_three/lanes8/lanes8.result: proofs-rtl
	$(call run_sby,$(PROOFS_BUILD)/lane_three/lanes8,lane_three_filter.sby,lanes8,$(PROOFS_RTL)/lanes8,)

# ring_pair/MUTANT/TASK.result
$(PROOFS_BUILD)/ring_pair/%.result: proofs-rtl
	$(call run_sby,$(PROOFS_BUILD)/ring_pair/$(firstword $(subst /, ,$*)),ring_pair.sby,$(notdir $*),\
	    $(PROOFS_RTL)/rtl,$(PROOFS_RTL)/$(firstword $(subst /, ,$*))-pair)

# regfile/MUTANT/GRADE/verdict, from the equivalence checker
$(PROOFS_BUILD)/regfile/%/verdict: proofs-rtl
	$(call prove_module_mutant,$(PROOFS_BUILD)/regfile/$*,ring_regfile,\
	    $(addprefix rtl/,clock_gate.sv ring_regfile.sv),\
	    $(addprefix $(PROOFS_RTL)/$(firstword $(subst /, ,$*))/,clock_gate.sv ring_regfile.sv),\
	    GRADE_VALUE=$(GRADE_VALUE_$(lastword $(subst /, ,$*))))

# ------------------------------------------------------------------------------
# Proofs and refusals
# ------------------------------------------------------------------------------

# lane_three holds s2_filter[3] at 1 (mutant 105 at four lanes and 109 at
# six). regfile compares the register file alone.
PROOF_RESULTS  := $(PROOFS_BUILD)/lane_three/rtl/lanes4.result $(PROOFS_BUILD)/lane_three/rtl/lanes6.result
PROOF_VERDICTS := $(foreach mutant,$(PROVED_GRADE_MUTANTS),\
                      $(foreach grade,lanes4 lanes6,$(PROOFS_BUILD)/regfile/$(mutant)/$(grade)/verdict))

mutant-proofs: $(PROOF_RESULTS) $(PROOF_VERDICTS)
	$(call require_results,$(PROOF_RESULTS),PASS)
	$(call require_results,$(PROOF_VERDICTS),Verdict: EQUIVALENT (exit 0))

# Mutant 110 of the derivative, which the sign-off already proves, runs
# apart, since the proof at eight lanes takes far longer.
mutant-proofs-lanes8: $(PROOFS_BUILD)/lane_three/lanes8/lanes8.result
	$(call require_results,$<,PASS)

# Each setup must fail on a change that reaches its outputs: lane_pool at
# five lanes, where lane 3 also carries update products, the grade-register
# mutant that the grade cases kill (hit_ignore_9), and rdata_always_value,
# which changes bus_rdata at the register file's port and, with the clocks
# free, ring_out. The ring_pair setup must first pass with the register
# file unchanged, so that its failures are the mutants' own.
REFUSAL_RESULTS  := $(PROOFS_BUILD)/lane_three/rtl/lanes5.result \
                    $(PROOFS_BUILD)/ring_pair/hit_ignore_9/free4.result \
                    $(PROOFS_BUILD)/ring_pair/rdata_always_value/free4.result
REFUSAL_CONTROL  := $(PROOFS_BUILD)/ring_pair/self/free4.result
REFUSAL_VERDICTS := $(foreach mutant,$(REFUSED_GRADE_MUTANTS),$(PROOFS_BUILD)/regfile/$(mutant)/lanes4/verdict)

mutant-proofs-refuses: $(REFUSAL_CONTROL) $(REFUSAL_RESULTS) $(REFUSAL_VERDICTS)
	$(call require_results,$(REFUSAL_CONTROL),PASS)
	$(call require_results,$(REFUSAL_RESULTS),FAIL)
	$(call require_results,$(REFUSAL_VERDICTS),Verdict: NOT-EQUIVALENT (exit 1))
