# ==============================================================================
# ring_hold.mk                  Tool commands of the ring-hold change
# ==============================================================================

# Kept apart from tools.mk and eco.mk, whose text keys the released stages.
# Every tool of the change runs on HOLD_THREADS threads.
HOLD_THREADS ?= 3

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# As layout_stage, with the thread count capped. The grade of the base
# layout selects its settings file.
# $(1) stage script, $(2) folder, $(3) input database or netlist
define hold_layout_stage
	FLOW_GRADE=$(HOLD_BASE) LAYOUT_THREADS=$(HOLD_THREADS) STAGE_SCRIPT=$(1) STAGE_DIR=$(2) STAGE_INPUT=$(3) \
	    STAGE_NETLIST=$(3) laypnr -threads $(HOLD_THREADS) -exit tools/pinned_stage.tcl \
	    > $(2)/$(notdir $(basename $(1))).log 2>&1
endef

HOLD_OPENROAD = $(OPENROAD) -threads $(HOLD_THREADS)

# ------------------------------------------------------------------------------
# Equivalence of the changed layout
# ------------------------------------------------------------------------------

# As prove_against_netlist of the release 1.5 change, on HOLD_THREADS.
# $(1) folder, $(2) layout netlist, $(3) reference netlist
define hold_prove
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/net
	FLOW_GRADE=$(HOLD_BASE) LAYOUT_THREADS=$(HOLD_THREADS) STAGE_SCRIPT=tools/without_scan_outputs.tcl \
	    STAGE_INPUT=$(3) STAGE_DIR=$(1)/golden laypnr -threads $(HOLD_THREADS) -exit tools/pinned_stage.tcl \
	    > $(1)/golden.log 2>&1
	FLOW_GRADE=$(HOLD_BASE) LAYOUT_THREADS=$(HOLD_THREADS) STAGE_SCRIPT=tools/without_scan_outputs.tcl \
	    STAGE_INPUT=$(2) STAGE_DIR=$(1)/net laypnr -threads $(HOLD_THREADS) -exit tools/pinned_stage.tcl \
	    > $(1)/net.log 2>&1
	printf '%s\n' "input_paths: ['golden/$(DESIGN).v', 'net/$(DESIGN).v']" \
	    "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(EQUIVALENCE_LIST)]" "mode: replace" "clock: ['clk', 'ring_clk', 'tck']" \
	    "control_rule: off" "constants: {scan_en: 0}" "reset: {rst_n: 0, ring_rst_n: 0, trst_n: 0}" \
	    "reset_cycles: 4" "report_json: 'report.json'" "budget_wall_s: 900" "threads: $(HOLD_THREADS)" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status
endef
