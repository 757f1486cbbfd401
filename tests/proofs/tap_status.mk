# ==============================================================================
# tap_status.mk          Proof of the status_seen reset mutant
# ==============================================================================

# LANES8_RTL_DIR comes from the derivative's include, which must stand
# ahead of this file.
TAP_STATUS_BUILD ?= build/tap_status
TAP_STATUS_SBY   ?= sby

.PHONY: tap-status-proof tap-status-proof-refuses

TAP_STATUS_RTL    := test_clock_mux.sv reset_sync.sv sync_2ff.sv clock_gate.sv tap_controller.sv
TAP_STATUS_INPUTS := tests/proofs/tap_status.sby tests/proofs/tap_status.sv tests/proofs/kit_cells.v

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The mutant moves status_seen out of the reset branch into a process of
# its own with no reset, as the mutation check does to the register. Two
# more copies break the status path on purpose: inverted_copy copies the held
# word inverted, and inverted_capture captures bit 0 of MBIST_STATUS
# inverted. Each changes tdo at a read that the rules allow.
# $(1) folder, $(2) RTL folder
define tap_status_sources
	rm -rf $(1) && mkdir -p $(1)/rtl $(1)/mutant $(1)/inverted_copy $(1)/inverted_capture
	cp $(addprefix $(2)/,$(TAP_STATUS_RTL)) $(1)/rtl/
	cp $(TAP_STATUS_INPUTS) $(1)/
	sed -e 's/^module tap_controller (/module tap_controller_mutant (/' \
	    -e '/^ *status_seen <= 1.b0;$$/d' \
	    -e '/^ *status_seen <= status_flag_tck;$$/d' \
	    -e 's/^endmodule/    always_ff @(posedge tck_copy) begin\n        status_seen <= status_flag_tck;\n    end\n\nendmodule/' \
	    $(1)/rtl/tap_controller.sv > $(1)/mutant/tap_controller.sv
	test "$$(grep -c 'status_seen <=' $(1)/mutant/tap_controller.sv)" = 1
	test "$$(grep -c '^module tap_controller_mutant (' $(1)/mutant/tap_controller.sv)" = 1
	test "$$(diff $(1)/rtl/tap_controller.sv $(1)/mutant/tap_controller.sv | grep -c '^[<>]')" = 8
	sed -e 's/^module tap_controller (/module tap_controller_mutant (/' \
	    -e 's/status_copy <= status_hold;/status_copy <= ~status_hold;/' \
	    $(1)/rtl/tap_controller.sv > $(1)/inverted_copy/tap_controller.sv
	test "$$(diff $(1)/rtl/tap_controller.sv $(1)/inverted_copy/tap_controller.sv | grep -c '^[<>]')" = 4
	sed -e 's/^module tap_controller (/module tap_controller_mutant (/' \
	    -e 's/dr_shift\[0\] <= status_copy\[0\];/dr_shift[0] <= ~status_copy[0];/' \
	    $(1)/rtl/tap_controller.sv > $(1)/inverted_capture/tap_controller.sv
	test "$$(diff $(1)/rtl/tap_controller.sv $(1)/inverted_capture/tap_controller.sv | grep -c '^[<>]')" = 4
endef

# The copies of the RTL are named by their marker files, so that a second
# call leaves a running task alone.
$(TAP_STATUS_BUILD)/rtl/sources: $(addprefix rtl/,$(TAP_STATUS_RTL)) $(TAP_STATUS_INPUTS)
	$(call tap_status_sources,$(dir $@),rtl)
	touch $@

$(TAP_STATUS_BUILD)/lanes8/sources: $(LANES8_RTL_DIR)/done-$(LANES8_RTL_KEY) $(TAP_STATUS_INPUTS)
	$(call tap_status_sources,$(dir $@),$(LANES8_RTL_DIR))
	touch $@

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# RTL/TASK.result holds the closing status of one task, RTL being rtl or
# lanes8. Each task runs from a copy of the .sby file named after it,
# because tasks of one file share a status database that parallel runs
# corrupt.
# $(1) result file
define tap_status_run
	cp $(dir $(1))/tap_status.sby $(basename $(1)).sby
	cd $(dir $(1)) && { $(TAP_STATUS_SBY) -f -j 1 $(basename $(notdir $(1))).sby $(basename $(notdir $(1))) \
	    > $(basename $(notdir $(1))).log 2>&1; true; }
	grep -o 'DONE (.*' $(basename $(1)).log | tail -1 > $(1)
endef

$(TAP_STATUS_BUILD)/rtl/%.result: $(TAP_STATUS_BUILD)/rtl/sources
	$(call tap_status_run,$@)

$(TAP_STATUS_BUILD)/lanes8/%.result: $(TAP_STATUS_BUILD)/lanes8/sources
	$(call tap_status_run,$@)

# The closing line reads DONE (PASS, rc=0) or DONE (FAIL, rc=2)
TAP_STATUS_PASS := DONE (PASS,
TAP_STATUS_FAIL := DONE (FAIL,

# $(1) result files, $(2) text that each must hold
define tap_status_require
	@for result in $(1); do \
	    if grep -qF '$(2)' $$result; then echo "$$result: $$(cat $$result)"; \
	    else echo "$$result: $$(cat $$result 2> /dev/null), expected $(2)"; exit 1; fi; done
endef

# ------------------------------------------------------------------------------
# Proof and refusals
# ------------------------------------------------------------------------------

# copy proves that both status copies agree once rst_n and trst_n have been
# high for 10 tck edges. rules takes that as proved and adds the rule that
# MBIST_STATUS is captured no sooner, and tdo must then agree. Both hold the
# specified clocks (7 or 8 clk edges a tck period) and the minimum reset
# lengths, and so do the first three refusals: the two inverted copies
# against copy and rules, and no_read_rule, which is rules without the rule
# and the copy bound. test_mode_free and free_clocks are the search without
# reset lengths, in test mode or with the clocks free. Each refusal must find
# a trace that changes its output.
TAP_STATUS_PROOFS   := $(foreach part,rtl lanes8,$(TAP_STATUS_BUILD)/$(part)/copy.result \
                           $(TAP_STATUS_BUILD)/$(part)/rules.result)
TAP_STATUS_REFUSALS := $(addprefix $(TAP_STATUS_BUILD)/rtl/,copy_inverted.result rules_inverted.result \
                           no_read_rule.result test_mode_free.result free_clocks.result)

tap-status-proof: $(TAP_STATUS_PROOFS)
	$(call tap_status_require,$(TAP_STATUS_PROOFS),$(TAP_STATUS_PASS))

tap-status-proof-refuses: $(TAP_STATUS_REFUSALS)
	$(call tap_status_require,$(TAP_STATUS_REFUSALS),$(TAP_STATUS_FAIL))
