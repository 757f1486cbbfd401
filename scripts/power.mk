# ==============================================================================
# power.mk                      Power of every part, mode and corner
# ==============================================================================

ifndef refuses
include scripts/checks.mk
endif

PYTHON   ?= python3
OPENROAD ?= openroad

.PHONY: power-table power-breakdown power-windows power-table-refuse

# ------------------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------------------

POWER_OUT     ?= build/power
POWER_PARTS   ?= lanes4 lanes6 lanes8
POWER_CORNERS := slow typ fast
POWER_THREADS ?= 4

# The power runs take OpenROAD itself, as the sign-off's power check does.
# The analysis shell of the own checks gives 29.52 mW for the six-lane
# workload on the sign-off's own activity and parasitics, where both give
# 35.8 to 36.0 mW, because it weighs the flops' internal power differently.
POWER_SHELL   ?= $(OPENROAD) -no_init -no_splash -exit

# Layout, netlist, chains and sign-off folder of each part. The chains are
# the clock-tree stage's, which the final layout keeps.
LANES8_BUILD ?= build/lanes8

lanes4_DEF       := build/lanes4/flow/final.def
lanes4_NETLIST   := build/lanes4/flow/ganga_eq.v
lanes4_CHAINS    := build/lanes4/flow/scan_chains.stil
lanes4_SIGNOFF   := build/lanes4/signoff

lanes6_DEF       := build/lanes6/flow/final.def
lanes6_NETLIST   := build/lanes6/flow/ganga_eq.v
lanes6_CHAINS    := build/lanes6/flow/scan_chains.stil
lanes6_SIGNOFF   := build/lanes6/signoff

lanes8_DEF       := $(LANES8_BUILD)/flow/final.def
lanes8_NETLIST   := $(LANES8_BUILD)/flow/ganga_eq.v
lanes8_CHAINS    := $(LANES8_BUILD)/flow/scan_chains.stil
lanes8_SIGNOFF   := $(LANES8_BUILD)/signoff

SPEF_slow := slow_1p08V_125C.spef
SPEF_typ  := typ_1p20V_25C.spef
SPEF_fast := fast_1p32V_m40C.spef

POWER_SCRIPTS := scripts/power_table.py scripts/mode_power.tcl scripts/kit.py

# Capture is simulated from several random scan loads, and the load of
# highest power at the typical corner stands for the mode.
CAPTURE_SEEDS ?= 1 2 3 4 5 6 7 8

# ------------------------------------------------------------------------------
# Activity of one part
# ------------------------------------------------------------------------------

# $(1) part
define power_activity
$(POWER_OUT)/$(1)/shift.saif: $($(1)_NETLIST) $($(1)_CHAINS) scripts/shift_sim.py
	$(PYTHON) scripts/shift_sim.py --netlist $($(1)_NETLIST) --chains $($(1)_CHAINS) \
	    --out $(POWER_OUT)/$(1)/shift --activity $$@ \
	    --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)"

$(POWER_OUT)/$(1)/capture.saif: $($(1)_NETLIST) $($(1)_CHAINS) $($(1)_DEF) scripts/mode_sim.py $(POWER_SCRIPTS)
	$(foreach seed,$(CAPTURE_SEEDS),$(PYTHON) scripts/mode_sim.py --mode capture --netlist $($(1)_NETLIST) \
	    --chains $($(1)_CHAINS) --seed $(seed) --out $(POWER_OUT)/$(1)/capture/seed_$(seed) \
	    --activity $(POWER_OUT)/$(1)/capture/seed_$(seed).saif \
	    --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)" &&) true
	$(PYTHON) scripts/power_table.py pick --netlist $($(1)_NETLIST) --def $($(1)_DEF) \
	    --spef $($(1)_SIGNOFF)/parasitics/$(SPEF_typ) --corner typ --work $(POWER_OUT)/$(1)/capture \
	    --saif $(foreach seed,$(CAPTURE_SEEDS),$(POWER_OUT)/$(1)/capture/seed_$(seed).saif) \
	    --shell "$(POWER_SHELL)" --threads $(POWER_THREADS) --out $$@

$(POWER_OUT)/$(1)/mbist.saif: $($(1)_NETLIST) scripts/mode_sim.py
	$(PYTHON) scripts/mode_sim.py --mode mbist --netlist $($(1)_NETLIST) \
	    --out $(POWER_OUT)/$(1)/mbist --activity $$@ \
	    --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)"

$(POWER_OUT)/$(1)/%_pins.tsv: $(POWER_OUT)/$(1)/%.saif scripts/power_table.py
	$(PYTHON) scripts/power_table.py pins --netlist $($(1)_NETLIST) --saif $$< --out $$@
endef

# ------------------------------------------------------------------------------
# Analyses of one part
# ------------------------------------------------------------------------------

# The workload takes the sign-off's own pin activity, the test modes the pin
# tables of their simulations. $(1) part, $(2) mode, $(3) corner
POWER_ACTIVITY_func = --activity $($(1)_SIGNOFF)/activity/activity.tcl
POWER_ACTIVITY_test = --pins $(POWER_OUT)/$(1)/$(2)_pins.tsv

define power_analysis
$(POWER_OUT)/$(1)/$(2)_$(3).log: $($(1)_DEF) $($(1)_SIGNOFF)/parasitics/$(SPEF_$(3)) $(POWER_SCRIPTS) \
    $(if $(filter func,$(2)),$($(1)_SIGNOFF)/activity/activity.tcl,$(POWER_OUT)/$(1)/$(2)_pins.tsv)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/power_table.py run --def $($(1)_DEF) --spef $($(1)_SIGNOFF)/parasitics/$(SPEF_$(3)) \
	    --corner $(3) $(if $(filter func,$(2)),$(call POWER_ACTIVITY_func,$(1)),$(call POWER_ACTIVITY_test,$(1),$(2))) \
	    --shell "$(POWER_SHELL)" --threads $(POWER_THREADS) --out $$@
endef

POWER_MODES := func shift capture mbist

$(foreach part,$(POWER_PARTS),$(eval $(call power_activity,$(part))))
$(foreach part,$(POWER_PARTS),$(foreach mode,$(POWER_MODES),$(foreach corner,$(POWER_CORNERS),\
    $(eval $(call power_analysis,$(part),$(mode),$(corner))))))

# The pin tables stay for the IR check's analysis at the highest power.
.SECONDARY: $(foreach part,$(POWER_PARTS),$(foreach mode,shift capture mbist,$(POWER_OUT)/$(part)/$(mode)_pins.tsv))

POWER_LOGS := $(foreach part,$(POWER_PARTS),$(foreach mode,$(POWER_MODES),\
    $(foreach corner,$(POWER_CORNERS),$(POWER_OUT)/$(part)/$(mode)_$(corner).log)))

# ------------------------------------------------------------------------------
# Table and breakdown
# ------------------------------------------------------------------------------

$(POWER_OUT)/power_table.rst: $(POWER_LOGS) scripts/power_table.py
	$(PYTHON) scripts/power_table.py table --reports $(POWER_OUT) --parts $(POWER_PARTS) \
	    --signoff $(foreach part,$(POWER_PARTS),$(part)=$($(part)_SIGNOFF)) --out $(POWER_OUT)/power_table

power-table: $(POWER_OUT)/power_table.rst

# Unit and class of every instance of the sign-off's workload power, both grades
BREAKDOWN_PARTS ?= lanes6 lanes8

power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(PYTHON) scripts/power_breakdown.py $(foreach part,$(BREAKDOWN_PARTS),--part $(part) $($(part)_SIGNOFF) \
	    $($(part)_NETLIST)) --out $(POWER_OUT)/power_breakdown.txt

# The workload's activity before, in and after the burst, from the bench's
# workload run on the final netlist, and its power at the typical corner.
# $(1) part
define power_window
$(POWER_OUT)/$(1)/window/burst.saif: $($(1)_NETLIST) $($(1)_SIGNOFF)/activity/run.log scripts/workload_window.py
	$(PYTHON) scripts/workload_window.py --netlist $($(1)_NETLIST) --signoff $($(1)_SIGNOFF) \
	    --out $(POWER_OUT)/$(1)/window --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)"

$(POWER_OUT)/$(1)/window/%_pins.tsv: $(POWER_OUT)/$(1)/window/burst.saif scripts/power_table.py
	$(PYTHON) scripts/power_table.py pins --netlist $($(1)_NETLIST) --saif $(POWER_OUT)/$(1)/window/$$*.saif --out $$@

$(POWER_OUT)/$(1)/window/%_typ.log: $(POWER_OUT)/$(1)/window/%_pins.tsv $($(1)_DEF) $(POWER_SCRIPTS)
	$(PYTHON) scripts/power_table.py run --def $($(1)_DEF) --spef $($(1)_SIGNOFF)/parasitics/$(SPEF_typ) \
	    --corner typ --pins $$< --instances $(POWER_OUT)/$(1)/window/$$*_instances.tsv \
	    --shell "$(POWER_SHELL)" --threads $(POWER_THREADS) --out $$@
endef

$(foreach part,$(POWER_PARTS),$(eval $(call power_window,$(part))))

POWER_WINDOWS := before burst after

.SECONDARY: $(foreach part,$(POWER_PARTS),$(POWER_OUT)/$(part)/window/run_pins.tsv)

.SECONDARY: $(foreach part,$(BREAKDOWN_PARTS),$(foreach window,$(POWER_WINDOWS),\
    $(POWER_OUT)/$(part)/window/$(window)_pins.tsv))

power-windows: $(foreach part,$(BREAKDOWN_PARTS),$(foreach window,$(POWER_WINDOWS),\
    $(POWER_OUT)/$(part)/window/$(window)_typ.log))
	$(foreach window,$(POWER_WINDOWS),$(PYTHON) scripts/power_breakdown.py \
	    $(foreach part,$(BREAKDOWN_PARTS),--part $(part) $($(part)_SIGNOFF) $($(part)_NETLIST) \
	    --window $(part) $(POWER_OUT)/$(part)/window/$(window)_instances.tsv \
	    $(POWER_OUT)/$(part)/window/$(window)_pins.tsv) --out $(POWER_OUT)/power_breakdown_$(window).txt &&) true

# The sign-off takes power over the burst, so the whole run's power, on
# which the limits of the specification's Section 10 stand, is this own
# check's.
WORKLOAD_POWER_REPORT = $(POWER_OUT)/$(GRADE)/window/run_typ.log

.PHONY: workload-power
workload-power: $(POWER_OUT)/$(GRADE)/window/run_typ.log
	$(PYTHON) scripts/workload_power.py --report $< --grade $(GRADE)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# A report with one line of its power table damaged must stop the table.
POWER_BAD := tests/cases/power_table_bad

REFUSE_POWER = $(PYTHON) scripts/power_table.py table --reports $(POWER_BAD) --parts lanes6 --corners typ \
    --signoff lanes6=$(POWER_BAD)/signoff --out $(POWER_OUT)/power_table_bad

power-table-refuse: CHECK_OUT = $(POWER_OUT)
power-table-refuse:
	$(call refuses,$(REFUSE_POWER),power_table_bad,unparsed line in the power table)
