# ==============================================================================
# checks.mk                     Own sign-off checks of the final layout
# ==============================================================================

ifndef GATE_SIMULATE
include tools/tools.mk
endif

PYTHON ?= python3

.PHONY: own-checks own-checks-refuse check-floorplan-final shift-sim reset-sim clock-tree hold-area ir-scale \
        clock-network integration-figures

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Final layout by default, as the gds and handoff targets leave it. Any of
# these can be set on the command line, for example to the placed layout.
# The final layout's chains are those that the clock-tree stage wrote with
# its lockup latches, not the place stage's.
FINAL_DEF       ?= $(BUILD)/flow/final.def
FINAL_NETLIST   ?= $(BUILD)/flow/ganga_eq.v
FINAL_SPEF_SLOW ?= $(BUILD)/handoff/ganga_eq_slow.spef
FINAL_SPEF_TYP  ?= $(BUILD)/handoff/ganga_eq_typ.spef
FINAL_SPEF_FAST ?= $(BUILD)/handoff/ganga_eq_fast.spef
FINAL_CHAINS    ?= $(CTS_DIR)/scan_chains.stil
SYNTH_NETLIST   ?= $(BUILD)/synth/ganga_eq.v
SIGNOFF_REPORT  ?= $(BUILD)/signoff/report.json

CHECK_OUT       ?= $(BUILD)/checks
SHIFT_SAIF      := $(CHECK_OUT)/shift/shift.saif

# Parasitics for the timing and power runs: extracted by default, estimated
# from the placement with PARASITICS=estimate.
ifeq ($(PARASITICS),estimate)
CLOCK_PARASITICS := --estimate
POWER_PARASITICS := --estimate
else
CLOCK_PARASITICS := --spef slow=$(FINAL_SPEF_SLOW) --spef typ=$(FINAL_SPEF_TYP) --spef fast=$(FINAL_SPEF_FAST)
POWER_PARASITICS := --spef $(FINAL_SPEF_TYP)
endif

# A derivative's tree plan is reported beside the limits.
CLOCK_PLAN := $(if $(GRADE_SETTINGS),--plan $(shell sed -n 's/^set tree_insertion_plan *//p' $(GRADE_SETTINGS)) \
    $(shell sed -n 's/^set tree_skew_plan *//p' $(GRADE_SETTINGS)))

# ------------------------------------------------------------------------------
# All checks
# ------------------------------------------------------------------------------

# Every check runs even when one before it fails, and the last line counts them.
OWN_CHECKS := check-floorplan-final shift-sim reset-sim reset-start clock-tree hold-area ir-scale workload-power

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "own check $$check failed"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan-final:
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --netlist $(SYNTH_NETLIST) \
	    $(SETTINGS_FILES) --chains $(FINAL_CHAINS) --signoff $(SIGNOFF_CONFIG) \
	    --grade $(GRADE) --pending signoff/pending --pins $(PIN_TABLE)

shift-sim:
	$(PYTHON) scripts/shift_sim.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) \
	    --out $(CHECK_OUT)/shift --activity $(SHIFT_SAIF) \
	    --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)"

reset-sim:
	$(PYTHON) scripts/reset_sim.py --netlist $(FINAL_NETLIST) --out $(CHECK_OUT)/reset \
	    --simulate "$(GATE_SIMULATE)"

clock-tree:
	$(PYTHON) scripts/clock_tree.py --def $(FINAL_DEF) $(CLOCK_PARASITICS) \
	    --out $(CHECK_OUT)/clock_tree --shell "$(ANALYSIS_SHELL)" $(CLOCK_PLAN)

hold-area:
	$(PYTHON) scripts/hold_area.py --def $(FINAL_DEF)

# Takes the activity that shift-sim wrote, and refuses one older than the netlist.
# The drop at the highest power comes from the power reports of every mode
# and corner of the grade, which make power-table writes.
IR_PEAK_REPORTS     ?= build/power/$(GRADE)
IR_PEAK_PARASITICS  ?= $(BUILD)/signoff/parasitics
IR_PEAK_WORKLOAD    ?= $(BUILD)/signoff/activity/activity.tcl

IR_PEAK_LOGS := $(foreach mode,func shift capture mbist,$(foreach corner,slow typ fast,$(IR_PEAK_REPORTS)/$(mode)_$(corner).log))

ir-scale: $(IR_PEAK_LOGS)
	$(PYTHON) scripts/ir_scale.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --saif $(SHIFT_SAIF) \
	    $(POWER_PARASITICS) --report $(SIGNOFF_REPORT) --out $(CHECK_OUT)/ir_scale --shell "$(ANALYSIS_SHELL)" \
	    --signoff $(SIGNOFF_CONFIG) --peak-reports $(IR_PEAK_REPORTS) --peak-parasitics $(IR_PEAK_PARASITICS) \
	    --peak-workload $(IR_PEAK_WORKLOAD) --peak-shell "$(OPENROAD) -no_init -no_splash -exit"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Power, tap currents, clock arrivals and pins for the integration notes
integration-figures:
	$(PYTHON) scripts/integration_figures.py $(BUILD) $(SIGNOFF_CONFIG) | tee $(BUILD)/integration_figures.txt

# Tree cells a sink and the clock's share of the sign-off power
clock-network:
	$(PYTHON) scripts/clock_network.py --def $(FINAL_DEF) --report $(SIGNOFF_REPORT) --grade $(GRADE)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# A refusal counts only with the failure that the case was made for, so that a
# crash or a missing file does not pass for one.
# $(1) command, $(2) log name, $(3) expected failure
define refuses
	@mkdir -p $(CHECK_OUT)
	@$(1) > $(CHECK_OUT)/$(2).log 2>&1; status=$$?; tail -3 $(CHECK_OUT)/$(2).log; \
	    if [ $$status -ne 0 ] && grep -q "$(3)" $(CHECK_OUT)/$(2).log; then echo "$(2): refused as expected"; \
	    else echo "$(2): NOT refused as expected (exit $$status)"; exit 1; fi
endef

# The shift, reset and IR cases are made from the netlist and activity above.
REFUSE_SHIFT = $(PYTHON) scripts/shift_sim.py --netlist $(FINAL_NETLIST) --chains $(FINAL_CHAINS) \
    --out $(CHECK_OUT)/shift_cut --cut tests/cases/scan_cut/cut.txt --simulate "$(GATE_SIMULATE)"
REFUSE_RESET = $(PYTHON) scripts/reset_sim.py --netlist $(FINAL_NETLIST) --out $(CHECK_OUT)/reset_drop \
    --drop-reset tests/cases/reset_drop/port.txt --simulate "$(GATE_SIMULATE)"
REFUSE_MACRO = $(PYTHON) scripts/reset_sim.py --netlist $(FINAL_NETLIST) --out $(CHECK_OUT)/reset_drop_macro \
    --drop-reset tests/cases/reset_drop_macro/port.txt --simulate "$(GATE_SIMULATE)"
REFUSE_CLOCK = $(PYTHON) scripts/clock_tree.py --def tests/cases/clock_tree_bad/skewed.def --estimate \
    --mode func=tests/cases/clock_tree_bad/skewed.sdc --out $(CHECK_OUT)/clock_tree_bad --shell "$(ANALYSIS_SHELL)"
# The same case with one flop named as a spare flop, which the clock reaches
REFUSE_CLOCK_SPARE = sed 's/\bflop_0\b/spare_0_0_flop_0/g' tests/cases/clock_tree_bad/skewed.def \
    > $(CHECK_OUT)/spare_clocked.def && $(PYTHON) scripts/clock_tree.py --def $(CHECK_OUT)/spare_clocked.def \
    --estimate --mode func=tests/cases/clock_tree_bad/skewed.sdc --out $(CHECK_OUT)/clock_tree_spare \
    --shell "$(ANALYSIS_SHELL)"
REFUSE_HOLD  = $(PYTHON) scripts/hold_area.py --def tests/cases/hold_area_bad/hold_heavy.def
REFUSE_SHIFT_DROP = $(PYTHON) scripts/ir_scale.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --saif $(SHIFT_SAIF) \
    $(POWER_PARASITICS) --report $(SIGNOFF_REPORT) --signoff tests/cases/ir_shift_bad/signoff.toml \
    --out $(CHECK_OUT)/ir_shift_bad --shell "$(ANALYSIS_SHELL)"
# The peak with every mode counted in the allowance's basis, at the bad taps
REFUSE_PEAK_DROP = $(PYTHON) scripts/ir_scale.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --saif $(SHIFT_SAIF) \
    $(POWER_PARASITICS) --report $(SIGNOFF_REPORT) --signoff tests/cases/ir_shift_bad/signoff.toml \
    --peak-reports $(IR_PEAK_REPORTS) --peak-parasitics $(IR_PEAK_PARASITICS) --peak-workload $(IR_PEAK_WORKLOAD) \
    --peak-shell "$(OPENROAD) -no_init -no_splash -exit" --peak-basis func,shift,capture,mbist \
    --out $(CHECK_OUT)/ir_peak_bad --shell "$(ANALYSIS_SHELL)"
# The final layout with one lockup latch of the built tree bypassed
REFUSE_LOCKUP = $(PYTHON) tests/cases/lockup_bad/bypass_latch.py --def $(FINAL_DEF) \
    --latch 'scan_lockup_tree_\d+_\d+' -o $(CHECK_OUT)/lockup_bypassed.def && \
    $(PYTHON) scripts/check_floorplan.py --def $(CHECK_OUT)/lockup_bypassed.def --netlist $(SYNTH_NETLIST) \
    $(SETTINGS_FILES) --chains $(FINAL_CHAINS) --signoff $(SIGNOFF_CONFIG) \
    --grade $(GRADE) --pending signoff/pending --pins $(PIN_TABLE)
# The whole run's power against a limit far below it
REFUSE_WORKLOAD_POWER = $(PYTHON) scripts/workload_power.py --report $(WORKLOAD_POWER_REPORT) --grade $(GRADE) \
    --limit-mw 1.0
REFUSE_IR    = $(PYTHON) scripts/ir_scale.py --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) --saif $(SHIFT_SAIF) \
    $(POWER_PARASITICS) --report tests/cases/ir_scale_bad/report.json --out $(CHECK_OUT)/ir_scale_bad \
    --shell "$(ANALYSIS_SHELL)"

own-checks-refuse:
	$(call refuses,$(REFUSE_SHIFT),shift_cut,FAIL chain3: scan_out never repeats scan_in)
	$(call refuses,$(REFUSE_RESET),reset_drop,FAIL output sym_valid unknown)
	$(call refuses,$(REFUSE_MACRO),reset_drop_macro,FAIL macro enable u_train.u_macro/A_WEN asserted or unknown)
	$(call refuses,$(REFUSE_CLOCK),clock_tree_bad,FAIL func at slow: insertion)
	$(call refuses,$(REFUSE_CLOCK_SPARE),clock_tree_spare,FAIL func at slow: the clock reaches the spare flop pin spare_0_0_flop_0/CLK)
	$(call refuses,$(REFUSE_HOLD),hold_area_bad,hold area: FAIL)
	$(call refuses,$(REFUSE_IR),ir_scale_bad,over the limit of)
	$(call refuses,$(REFUSE_SHIFT_DROP),ir_shift_bad,FAIL shift drop on VDD)
	$(call refuses,$(REFUSE_PEAK_DROP),ir_peak_bad,FAIL peak drop on VDD)
	$(call refuses,$(REFUSE_LOCKUP),lockup_bypassed,sit on distant clock branches with no lockup latch)
	$(call refuses,$(REFUSE_WORKLOAD_POWER),workload_power_low,FAIL .* mW over 1.0 mW)
