# ==============================================================================
# ring_ratio.mk          Ring register file mutants at the clock ratio
# ==============================================================================

# LANES8_RTL_DIR comes from the derivative's include, PROOF_STRIP and
# PROOF_MUTANT from proofs.mk, and both must stand ahead of this file.
RING_RATIO_BUILD ?= build/ring_ratio
RING_RATIO_SBY   ?= sby

.PHONY: ring-ratio-proof ring-ratio-refuses

RING_RATIO_INPUTS := tests/proofs/ring_ratio.sby tests/proofs/ring_ratio.sv tests/proofs/ring_answer.sv \
                     tests/proofs/kit_cells.v
RING_RATIO_SRC    := $(RING_RATIO_BUILD)/src

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# Every copy of the register file beside the RTL is renamed
# ring_regfile_mutant. ring_start is mutant 100 of the four- and six-lane
# draws and 101 of the eight-lane draw, and self is the RTL unchanged.
# $(1) RTL copy, $(2) folder
define ring_ratio_start_mutant
	mkdir -p $(2)
	sed -e 's/^module ring_regfile #(/module ring_regfile_mutant #(/' \
	    -e 's/^\( *assign ring_start *= \)start & ~cache_write & /\1~(start \& ~cache_write) \& /' \
	    $(1)/ring_regfile.sv > $(2)/ring_regfile.sv
	test "$$(diff $(1)/ring_regfile.sv $(2)/ring_regfile.sv | grep -c '^>')" = 2
	grep -q 'assign ring_start = ~(start & ~cache_write) & ~register_hit' $(2)/ring_regfile.sv
endef

define ring_ratio_self
	mkdir -p $(2)
	sed -e 's/^module ring_regfile #(/module ring_regfile_mutant #(/' $(1)/ring_regfile.sv > $(2)/ring_regfile.sv
	test "$$(diff $(1)/ring_regfile.sv $(2)/ring_regfile.sv | grep -c '^>')" = 1
endef

$(RING_RATIO_SRC)/sources: $(wildcard rtl/*.sv) $(LANES8_RTL_DIR)/done-$(LANES8_RTL_KEY) \
                           tests/proofs/strip_assertions.py tests/proofs/grade_mutant.py tests/proofs/ring_ratio.sby
	$(call check_grade_values,tests/proofs/ring_ratio.sby,lanes4 lanes6 lanes8)
	rm -rf $(RING_RATIO_SRC) && mkdir -p $(RING_RATIO_SRC)
	$(PROOF_STRIP) --rtl rtl -o $(RING_RATIO_SRC)/rtl
	$(PROOF_STRIP) --rtl $(LANES8_RTL_DIR) -o $(RING_RATIO_SRC)/lanes8
	$(call ring_ratio_start_mutant,$(RING_RATIO_SRC)/rtl,$(RING_RATIO_SRC)/ring_start_rtl)
	$(call ring_ratio_start_mutant,$(RING_RATIO_SRC)/lanes8,$(RING_RATIO_SRC)/ring_start_lanes8)
	$(call ring_ratio_self,$(RING_RATIO_SRC)/rtl,$(RING_RATIO_SRC)/self_rtl)
	for mutant in rdata_always_value hit_ignore_9; do \
	    $(PROOF_MUTANT) --rtl rtl --mutant $$mutant --rename _mutant \
	        -o $(RING_RATIO_SRC)/$$mutant-renamed || exit 1; \
	    $(PROOF_STRIP) --rtl $(RING_RATIO_SRC)/$$mutant-renamed -o $(RING_RATIO_SRC)/$$mutant || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Each run has a folder of its own with rtl and mutant linked, since tasks of
# one .sby file that share a folder also share its status database.
# NAME.result holds the closing line of the run.
# A run is given as task, RTL copy and mutant copy.
RING_RATIO_RUN_bus             := bus rtl self_rtl
RING_RATIO_RUN_bank4           := bank4 rtl ring_start_rtl
RING_RATIO_RUN_bank6           := bank6 rtl ring_start_rtl
RING_RATIO_RUN_bank8           := bank8 lanes8 ring_start_lanes8
RING_RATIO_RUN_bank4_self      := bank4 rtl self_rtl
RING_RATIO_RUN_answer4         := answer4 rtl rdata_always_value
RING_RATIO_RUN_answer6         := answer6 rtl rdata_always_value
RING_RATIO_RUN_answer_pair4    := answer_pair4 rtl rdata_always_value
RING_RATIO_RUN_answer_pair6    := answer_pair6 rtl rdata_always_value
RING_RATIO_RUN_answer_self     := answer_pair4 rtl self_rtl
RING_RATIO_RUN_bus_free        := bus_free rtl self_rtl
RING_RATIO_RUN_bus_early       := bus_early rtl self_rtl
RING_RATIO_RUN_bank4_ignore9   := bank4 rtl hit_ignore_9
RING_RATIO_RUN_answer_free     := answer_free rtl rdata_always_value
RING_RATIO_RUN_answer_reach    := answer_reach rtl rdata_always_value
RING_RATIO_RUN_answer_ignore9  := answer_search rtl hit_ignore_9

# $(1) result file, $(2) task, RTL copy and mutant copy
define ring_ratio_run
	rm -rf $(basename $(1)) && mkdir -p $(basename $(1))
	cp $(RING_RATIO_INPUTS) $(basename $(1))/
	ln -sfn $(abspath $(RING_RATIO_SRC)/$(word 2,$(2))) $(basename $(1))/rtl
	ln -sfn $(abspath $(RING_RATIO_SRC)/$(word 3,$(2))) $(basename $(1))/mutant
	cd $(basename $(1)) && { $(RING_RATIO_SBY) -f -j 1 ring_ratio.sby $(word 1,$(2)) > run.log 2>&1; true; }
	grep -o 'DONE (.*' $(basename $(1))/run.log | tail -1 > $(1)
endef

$(RING_RATIO_BUILD)/%.result: $(RING_RATIO_SRC)/sources $(RING_RATIO_INPUTS)
	$(call ring_ratio_run,$@,$(RING_RATIO_RUN_$*))

# The closing line reads DONE (PASS, rc=0) or DONE (FAIL, rc=2)
RING_RATIO_PASS := DONE (PASS,
RING_RATIO_FAIL := DONE (FAIL,

# $(1) result files, $(2) text that each must hold
define ring_ratio_require
	@for result in $(1); do \
	    if grep -qF '$(2)' $$result; then echo "$$result: $$(cat $$result)"; \
	    else echo "$$result: $$(cat $$result 2> /dev/null), expected $(2)"; exit 1; fi; done
endef

# ------------------------------------------------------------------------------
# Proofs and refusals
# ------------------------------------------------------------------------------

# bus and bank prove the ring_start mutants, answer and answer_pair
# rdata_always_value. Each pair is also run with the RTL on both sides.
RING_RATIO_PROOFS := $(addprefix $(RING_RATIO_BUILD)/,$(addsuffix .result,\
                         bus bank4 bank6 bank8 bank4_self answer4 answer6 answer_pair4 answer_pair6 answer_self))

# Free clocks, a bus taken five clk edges back, hit_ignore_9 in each pair
# and the claim that no read is answered must fail with a trace. The last
# data byte loads on the ring_clk edge that raises req, the register file
# takes bus_req on the fifth clk edge after it, so five edges back comes
# before that byte.
RING_RATIO_REFUSALS := $(addprefix $(RING_RATIO_BUILD)/,$(addsuffix .result,\
                           bus_free bus_early bank4_ignore9 answer_free answer_reach answer_ignore9))

ring-ratio-proof: $(RING_RATIO_PROOFS)
	$(call ring_ratio_require,$(RING_RATIO_PROOFS),$(RING_RATIO_PASS))

ring-ratio-refuses: $(RING_RATIO_REFUSALS)
	$(call ring_ratio_require,$(RING_RATIO_REFUSALS),$(RING_RATIO_FAIL))
