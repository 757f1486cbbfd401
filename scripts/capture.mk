# ==============================================================================
# capture.mk                    Capture budget of every part
# ==============================================================================

ifndef POWER_SHELL
include scripts/power.mk
endif

.PHONY: capture-budget capture-budget-refuse

# ------------------------------------------------------------------------------
# Parts and points
# ------------------------------------------------------------------------------

CAPTURE_OUT       ?= build/capture
CAPTURE_PARTS     ?= lanes4 lanes6 lanes8
CAPTURE_CORNER    := fast
CAPTURE_THREADS   ?= 1
CAPTURE_TOLERANCE ?= 1.0
CAPTURE_FILL      ?= 0

# Shares of scan flops asked at every part, in %. Points where a part
# crosses the allowance between two of them are added per part, for example
# lanes8_CAPTURE_SHARES="10 15 20 30".
CAPTURE_SHARES ?= 10 20 30

# The random load of highest typical power among seeds 1 to 8 stands for the
# part's capture activity. Its seed is read from the pick of make
# power-table, which must have run first. A load of a set share keeps its
# bits at the care places and its held inputs.
capture_seed = $(shell sed -n 's|^highest .*/seed_\([0-9]*\)\.saif$$|\1|p' $(POWER_OUT)/$(1)/capture/pick.log 2> /dev/null)
$(foreach part,$(CAPTURE_PARTS),$(eval $(part)_RANDOM_SEED ?= $(call capture_seed,$(part))))

lanes4_CONFIG := signoff/ganga_eq.toml
lanes6_CONFIG := signoff/ganga_eq.toml
lanes8_CONFIG := signoff/ganga_eq_lanes8.toml

CAPTURE_SCRIPTS := scripts/capture_loads.py scripts/mode_sim.py scripts/ir_scale.py $(POWER_SCRIPTS)

# ------------------------------------------------------------------------------
# Points of one part
# ------------------------------------------------------------------------------

# $(1) part
define capture_part
$(1)_CAPTURE_SHARES ?= $(CAPTURE_SHARES)

$(CAPTURE_OUT)/$(1)/seeds/seed_%/capture_share.json: $($(1)_NETLIST) $($(1)_CHAINS) scripts/mode_sim.py
	$(PYTHON) scripts/mode_sim.py --mode capture --netlist $($(1)_NETLIST) --chains $($(1)_CHAINS) \
	    --seed $$* --out $$(@D) --activity $$(@D)/capture.saif \
	    --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)"

$(CAPTURE_OUT)/$(1)/random/capture.saif: $(CAPTURE_OUT)/$(1)/seeds/seed_$($(1)_RANDOM_SEED)/capture_share.json
	@mkdir -p $$(@D)
	cp $$(<D)/capture.saif $$@
	cp $$< $$(@D)/capture_share.json

$(CAPTURE_OUT)/$(1)/share_%/capture.saif: $(CAPTURE_OUT)/$(1)/seeds/seed_$($(1)_RANDOM_SEED)/capture_share.json \
    $($(1)_NETLIST) $($(1)_CHAINS) $(CAPTURE_SCRIPTS)
	$(PYTHON) scripts/capture_loads.py load --netlist $($(1)_NETLIST) --chains $($(1)_CHAINS) \
	    --share $$* --tolerance $(CAPTURE_TOLERANCE) --fill $(CAPTURE_FILL) --seed $($(1)_RANDOM_SEED) \
	    --reference $$(<D)/capture_load.txt --out $$(@D) --activity $$@ \
	    --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)"

$(CAPTURE_OUT)/$(1)/%/drop.json: $(CAPTURE_OUT)/$(1)/%/capture.saif $($(1)_DEF) $(CAPTURE_SCRIPTS)
	$(PYTHON) scripts/capture_loads.py drop --netlist $($(1)_NETLIST) --def $($(1)_DEF) \
	    --parasitics $($(1)_SIGNOFF)/parasitics --activity $$< --signoff $($(1)_CONFIG) \
	    --corner $(CAPTURE_CORNER) --shell "$(POWER_SHELL)" --threads $(CAPTURE_THREADS)

$(1)_CAPTURE_POINTS := random $$(foreach share,$$($(1)_CAPTURE_SHARES),share_$$(share))
$(1)_CAPTURE_REPORTS := $$(foreach point,$$($(1)_CAPTURE_POINTS),$(CAPTURE_OUT)/$(1)/$$(point)/drop.json) \
    $(foreach seed,$(CAPTURE_SEEDS),$(CAPTURE_OUT)/$(1)/seeds/seed_$(seed)/capture_share.json)
endef

$(foreach part,$(CAPTURE_PARTS),$(eval $(call capture_part,$(part))))

# The simulations stay, for the loads and shares that the table reads.
.SECONDARY: $(foreach part,$(CAPTURE_PARTS),$(foreach point,$($(part)_CAPTURE_POINTS),\
    $(CAPTURE_OUT)/$(part)/$(point)/capture.saif))

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

$(CAPTURE_OUT)/capture_budget.rst: $(foreach part,$(CAPTURE_PARTS),$($(part)_CAPTURE_REPORTS)) scripts/capture_loads.py
	$(PYTHON) scripts/capture_loads.py table --reports $(CAPTURE_OUT) --parts $(CAPTURE_PARTS) \
	    --expect random --out $@

capture-budget: $(CAPTURE_OUT)/capture_budget.rst

$(CAPTURE_OUT)/%/seeds/seed_/capture_share.json:
	@echo "capture budget: no capture pick of $* in $(POWER_OUT), run make power-table first"; exit 1

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The load of the highest share at four lanes, held to the lowest share, must
# be refused on its measured share. The table must refuse a part with a point
# folder that has no report.
CAPTURE_BAD_PART  := lanes4
CAPTURE_BAD_LOAD  := $(CAPTURE_OUT)/$(CAPTURE_BAD_PART)/share_$(lastword $(CAPTURE_SHARES))/load.txt

REFUSE_CAPTURE_SHARE = $(PYTHON) scripts/capture_loads.py check --netlist $($(CAPTURE_BAD_PART)_NETLIST) \
    --chains $($(CAPTURE_BAD_PART)_CHAINS) --load $(CAPTURE_BAD_LOAD) --seed $($(CAPTURE_BAD_PART)_RANDOM_SEED) \
    --share $(firstword $(CAPTURE_SHARES)) \
    --tolerance $(CAPTURE_TOLERANCE) --out $(CAPTURE_OUT)/bad_share --activity $(CAPTURE_OUT)/bad_share/capture.saif \
    --simulate "$(GATE_SIMULATE)" --activity-options "$(GATE_ACTIVITY)"

REFUSE_CAPTURE_TABLE = rm -rf $(CAPTURE_OUT)/bad_table && mkdir -p $(CAPTURE_OUT)/bad_table && \
    (cd $(CAPTURE_OUT) && find $(CAPTURE_BAD_PART) -name '*.json' -exec cp --parents {} bad_table \;) && \
    rm $(CAPTURE_OUT)/bad_table/$(CAPTURE_BAD_PART)/random/drop.json && \
    $(PYTHON) scripts/capture_loads.py table --reports $(CAPTURE_OUT)/bad_table --parts $(CAPTURE_BAD_PART) \
    --expect random --out $(CAPTURE_OUT)/bad_table/capture_budget.rst

capture-budget-refuse: CHECK_OUT = $(CAPTURE_OUT)
capture-budget-refuse: $(dir $(CAPTURE_BAD_LOAD))capture.saif
	$(call refuses,$(REFUSE_CAPTURE_SHARE),capture_share_bad,is not the asked)
	$(call refuses,$(REFUSE_CAPTURE_TABLE),capture_table_bad,no report)
