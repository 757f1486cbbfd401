# ==============================================================================
# eco_checks.mk                 Floorplan check of the metal change
# ==============================================================================

ifndef refuses
include scripts/checks.mk
endif

PYTHON ?= python3

.PHONY: check-floorplan-eco check-floorplan-eco-refuses

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The changed layout of the grade and the spares that the change used. The
# starting utilization comes from the release synthesis netlist, because a
# netlist written from a layout also holds the fill and the spare cells.
ECO_CHECK_DEF     ?= build/eco_$(GRADE)/metal/final.def
ECO_CHECK_SPARES  ?= build/eco_$(GRADE)/metal/spares_used.tsv
ECO_CHECK_NETLIST ?= build/$(GRADE)/synth/ganga_eq.v
ECO_CHECK_CHAINS  ?= build/$(GRADE)/flow/scan_chains.stil
ECO_CHECK_SIGNOFF ?= signoff/ganga_eq_eco.toml
ECO_CHECK_OUT     ?= build/eco_$(GRADE)/checks

ECO_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --netlist $(ECO_CHECK_NETLIST) --settings flow/settings.tcl \
    --chains $(ECO_CHECK_CHAINS) --signoff $(ECO_CHECK_SIGNOFF) --grade $(GRADE) --pending signoff/pending \
    --pins flow/pins.tsv --spares-used $(ECO_CHECK_SPARES)

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

check-floorplan-eco:
	$(ECO_FLOORPLAN) --def $(ECO_CHECK_DEF)

# ------------------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------------------

# The first used input of the list goes back on a tie net of its group, and
# the check must name it. Outputs are told by their pin names, since the list
# holds no directions.
ECO_CHECK_RETIE ?= $(shell awk -F'\t' '!/^\#/ && NF == 5 && $$4 !~ /^(X|Y|Q|Q_N|L_HI|L_LO)$$/ \
    { print $$1 "/" $$4; exit }' $(ECO_CHECK_SPARES) 2> /dev/null)
RETIED_INSTANCE = $(firstword $(subst /, ,$(ECO_CHECK_RETIE)))
RETIED_PIN      = $(lastword $(subst /, ,$(ECO_CHECK_RETIE)))
RETIED_MESSAGE  = FAIL input $(RETIED_PIN) of $(RETIED_INSTANCE) is used by the change but still tied

REFUSE_RETIED = $(PYTHON) tests/cases/spares_bad/break_layout.py --def $(ECO_CHECK_DEF) \
    --spares-used $(ECO_CHECK_SPARES) --retie-input $(ECO_CHECK_RETIE) -o $(ECO_CHECK_OUT)/retied_input.def \
    && $(ECO_FLOORPLAN) --def $(ECO_CHECK_OUT)/retied_input.def

check-floorplan-eco-refuses: CHECK_OUT = $(ECO_CHECK_OUT)
check-floorplan-eco-refuses:
	@test -n "$(ECO_CHECK_RETIE)" \
	    || { echo "check-floorplan-eco-refuses: no used input in $(ECO_CHECK_SPARES)"; exit 1; }
	$(call refuses,$(REFUSE_RETIED),retied_input,$(RETIED_MESSAGE))
