# ==============================================================================
# eco.mk                        Tool commands of the metal change
# ==============================================================================

# Kept apart from tools.mk, whose text keys the release 1.4 stages.

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The release script in gatesyn, built like the run that wrote $(4) when it is
# given. Every run writes its choices beside its netlist.
# $(1) folder, $(2) constraints, $(3) RTL files, $(4) choices file or empty
define synthesize_like
	mkdir -p $(1)/rtl && cp $(3) $(1)/rtl/
	DESIGN=$(DESIGN) SYNTH_DIR=$(1) SYNTH_SDC=$(2) RTL_DEFINES="$(RTL_DEFINES)" $(if $(4),SYNTH_LIKE=$(4)) \
	    RTL_FILES="$(addprefix $(1)/rtl/,$(notdir $(3)))" SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	    gatesyn tools/synth_like.tcl > $(1)/synth.log 2>&1
endef

ECO_SYNTHESIS_INPUTS := tools/synth_like.tcl tools/eco.mk

# ------------------------------------------------------------------------------
# Netlist comparison
# ------------------------------------------------------------------------------

# Register-by-register comparison of two synthesized netlists in eqcheck,
# whose report lists every compare point that differs. The exit status is
# left to the reader of the report, since a functional change must make the
# netlists differ.
# $(1) folder, $(2) golden netlist, $(3) candidate netlist
define compare_netlists
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/candidate
	cp $(2) $(1)/golden/$(DESIGN).v
	cp $(3) $(1)/candidate/$(DESIGN).v
	printf '%s\n' "input_paths: ['golden/$(DESIGN).v', 'candidate/$(DESIGN).v']" \
	    "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(EQUIVALENCE_LIST)]" "registers: paired" "clock: ['clk', 'ring_clk', 'tck']" \
	    "control_rule: off" "report_json: 'report.json'" "budget_wall_s: 900" "threads: 4" > $(1)/job.yaml
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	test -s $(1)/report.json
endef

# ------------------------------------------------------------------------------
# Equivalence of the changed layout
# ------------------------------------------------------------------------------

# The changed layout's netlist proved in eqcheck against the resynthesized
# reference, both without their scan outputs, under the job of the release
# equivalence with the reference netlist in place of the RTL.
# $(1) folder, $(2) layout netlist, $(3) reference netlist
define prove_against_netlist
	rm -rf $(1) && mkdir -p $(1)/golden $(1)/net
	STAGE_INPUT=$(3) STAGE_DIR=$(1)/golden laypnr -exit tools/without_scan_outputs.tcl > $(1)/golden.log 2>&1
	STAGE_INPUT=$(2) STAGE_DIR=$(1)/net laypnr -exit tools/without_scan_outputs.tcl > $(1)/net.log 2>&1
	printf '%s\n' "input_paths: ['golden/$(DESIGN).v', 'net/$(DESIGN).v']" \
	    "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(EQUIVALENCE_LIST)]" "mode: replace" "clock: ['clk', 'ring_clk', 'tck']" \
	    "control_rule: off" "constants: {scan_en: 0}" "reset: {rst_n: 0, ring_rst_n: 0, trst_n: 0}" \
	    "reset_cycles: 4" "report_json: 'report.json'" "budget_wall_s: 900" "threads: 4" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -3 eqcheck.log; exit $$status
endef
