# ==============================================================================
# seq.mk                        Sequencer cases on the top-level testbench
# ==============================================================================

ifndef GATE_SIMULATE
include tools/tools.mk
endif

PYTHON ?= python3

.PHONY: seq-cases seq-cases-verilator seq-cases-refuse

SEQ_OUT    ?= build/seq
SEQ_CASES  := load_cancel run_end
SEQ_GRADES := lanes4 lanes6 lanes8

SEQ_RUN = $(PYTHON) scripts/bench_case.py

# The testbench in Verilator, for the same cases. The build runs in the
# case's own folder, and the plusargs that bench_case.py appends reach the
# model as the arguments of sh, escaped once for make and once for the
# recipe's own quotes.
SEQ_VERILATE = sh -c 'verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
    -f {files} --top-module {top} -Mdir obj > build.log 2>&1 && obj/V{top} \$$*' sh

# ------------------------------------------------------------------------------
# Cases on the RTL of every part
# ------------------------------------------------------------------------------

# The lanes8 design reads the derivative's copy of the RTL, which is made
# first.
seq-cases: lanes8-rtl
	@for grade in $(SEQ_GRADES); do for name in $(SEQ_CASES); do \
	    $(SEQ_RUN) --design designs/$$grade.json --case $${name}_$$grade --simulate "$(GATE_SIMULATE)" \
	        --out $(SEQ_OUT)/$$grade/$$name | tail -1 || exit 1; done; done

seq-cases-verilator: lanes8-rtl
	@for grade in $(SEQ_GRADES); do for name in $(SEQ_CASES); do \
	    $(SEQ_RUN) --design designs/$$grade.json --case $${name}_$$grade --simulate "$(SEQ_VERILATE)" \
	        --out $(SEQ_OUT)/verilator/$$grade/$$name | tail -1 || exit 1; done; done

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The RTL before the sequencer was mended must fail both cases at every part:
# load_cancel on the beat that a strobe in the derotator's first cycle hands
# to the new burst, run_end on the beats that a strobe after a silent run
# loses.
SEQ_BEFORE      := 8c4e3de
SEQ_BEFORE_DIR  := $(SEQ_OUT)/before
SEQ_FAIL_LINE   := soft-symbol word

seq-cases-refuse:
	rm -rf $(SEQ_BEFORE_DIR) && mkdir -p $(SEQ_BEFORE_DIR)/lanes8
	git archive $(SEQ_BEFORE) rtl derivative | tar -x -C $(SEQ_BEFORE_DIR)
	cp -r $(SEQ_BEFORE_DIR)/rtl $(SEQ_BEFORE_DIR)/lanes8/
	for file in $(SEQ_BEFORE_DIR)/derivative/*.patch; do \
	    patch --quiet --no-backup-if-mismatch -d $(SEQ_BEFORE_DIR)/lanes8 -p0 < $$file || exit 1; done
	sed 's|"rtl/|"$(SEQ_BEFORE_DIR)/rtl/|' designs/lanes4.json > $(SEQ_BEFORE_DIR)/lanes4.json
	sed 's|"rtl/|"$(SEQ_BEFORE_DIR)/rtl/|' designs/lanes6.json > $(SEQ_BEFORE_DIR)/lanes6.json
	sed 's|"build/lanes8/rtl/|"$(SEQ_BEFORE_DIR)/lanes8/rtl/|' designs/lanes8.json > $(SEQ_BEFORE_DIR)/lanes8.json
	@for grade in $(SEQ_GRADES); do for name in $(SEQ_CASES); do \
	    $(SEQ_RUN) --design $(SEQ_BEFORE_DIR)/$$grade.json --case $${name}_$$grade \
	        --simulate "$(GATE_SIMULATE)" --expect fail --fail-line "$(SEQ_FAIL_LINE)" \
	        --out $(SEQ_BEFORE_DIR)/run/$$grade/$$name | tail -1 || exit 1; done; done
