# ============================================================================
# cases.mk               Bench cases generated from the reference model
# ============================================================================

CASES_DIR    := tests/cases
CASES_PYTHON ?= python3
CASES_CHECK  ?= build/bench/cases-check

.PHONY: cases cases-check

cases:
	$(CASES_PYTHON) model/make_cases.py --out $(CASES_DIR)

# The committed cases must be exactly what the model and generator give now.
# Other files share the folder, so only the two kinds of case file are compared.
cases-check:
	@rm -rf $(CASES_CHECK)
	@mkdir -p $(CASES_CHECK)
	$(CASES_PYTHON) model/make_cases.py --out $(CASES_CHECK) > /dev/null
	@status=0; \
	for file in $(CASES_CHECK)/*.hex; do \
	    cmp -s $$file $(CASES_DIR)/$$(basename $$file) \
	        || { echo "cases-check: $(CASES_DIR)/$$(basename $$file) differs from the generator"; status=1; }; \
	done; \
	for file in $(CASES_DIR)/*.script.hex $(CASES_DIR)/*.expect.hex; do \
	    test -f $(CASES_CHECK)/$$(basename $$file) \
	        || { echo "cases-check: $$file is not generated"; status=1; }; \
	done; \
	test $$status = 0
	@echo "cases-check: committed cases match the generator"

# ----------------------------------------------------------------------------
# Held request word
# ----------------------------------------------------------------------------

# The case held_word puts a ring reset just after bus_req in every phase of
# clk against ring_clk, and the RTL must keep the write. A copy of the RTL
# whose address and data bytes are cleared by the ring reset must lose it.
HELD_WORD_OUT  ?= build/held_word
HELD_WORD_COPY := $(HELD_WORD_OUT)/reset_word
HELD_WORD_RUN   = $(CASES_PYTHON) scripts/bench_case.py --case held_word --simulate "$(GATE_SIMULATE)"

.PHONY: held-word-check
held-word-check:
	$(HELD_WORD_RUN) --design designs/lanes6.json --out $(HELD_WORD_OUT)/lanes6
	rm -rf $(HELD_WORD_COPY) && mkdir -p $(HELD_WORD_COPY)/rtl
	cp rtl/*.sv $(HELD_WORD_COPY)/rtl/
	perl -0777 -pi -e 's/always_ff \@\(posedge (clk_byte\[[^\]]*\])\) begin\n(\s*)(bus_(?:addr|wdata)\[[^\]]*\]) <= ring_in\[7:0\];/always_ff \@(posedge $$1 or negedge ring_rst_n) begin\n$$2if (!ring_rst_n) $$3 <= 8\x27h0;\n$$2else $$3 <= ring_in[7:0];/g' \
	    $(HELD_WORD_COPY)/rtl/ring_node.sv
	test "$$(diff rtl/ring_node.sv $(HELD_WORD_COPY)/rtl/ring_node.sv | grep -c '^>')" = 6
	sed 's|"rtl/|"$(HELD_WORD_COPY)/rtl/|' designs/lanes6.json > $(HELD_WORD_COPY)/design.json
	$(HELD_WORD_RUN) --design $(HELD_WORD_COPY)/design.json --expect fail --fail-line "read of 80" \
	    --out $(HELD_WORD_COPY)/run
