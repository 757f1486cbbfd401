# ==============================================================================
# reset_start.mk                Reset held from time 0, every start
# ==============================================================================

ifndef GATE_SIMULATE
include tools/tools.mk
endif

PYTHON ?= python3

.PHONY: reset-start reset-start-refuses

RESET_START_NETLIST ?= $(BUILD)/synth/ganga_eq.v
RESET_START_OUT     ?= $(BUILD)/checks/reset_start

reset-start:
	$(PYTHON) scripts/reset_start.py --netlist $(RESET_START_NETLIST) --out $(RESET_START_OUT) \
	    --simulate "$(GATE_SIMULATE)"

# Bad input
# The copy has the reset pin of one gated BURST register tied high, and
# passes only if the unknown start reports that register.
RESET_START_TIED    := u_regfile.cfg_burst_len[1]$$_DFF_PN0_
RESET_START_REFUSAL := FAIL start x: u_regfile.cfg_burst_len\[1\]\$$_DFF_PN0_ reads x

reset-start-refuses:
	@mkdir -p $(RESET_START_OUT)_tied
	@$(PYTHON) scripts/reset_start.py --netlist $(RESET_START_NETLIST) --out $(RESET_START_OUT)_tied \
	    --simulate "$(GATE_SIMULATE)" --starts x --tie-reset '$(RESET_START_TIED)' \
	    > $(RESET_START_OUT)_tied/refusal.log 2>&1; status=$$?; tail -3 $(RESET_START_OUT)_tied/refusal.log; \
	    if [ $$status -ne 0 ] && grep -q '$(RESET_START_REFUSAL)' $(RESET_START_OUT)_tied/refusal.log; \
	    then echo "reset_start_tied: refused as expected"; \
	    else echo "reset_start_tied: NOT refused as expected (exit $$status)"; exit 1; fi
