# ==============================================================================
# mask.mk                       Mask list and wiring comparison of metal changes
# ==============================================================================

PYTHON ?= python3
GRADE  ?= lanes6

.PHONY: mask-list mask-list-refuse compare-wiring compare-wiring-refuse

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The release layout of the grade is the base, and the change's layout is
# compared with it. Any of these can be set on the command line.
MASK_BASE    ?= build/$(GRADE)/flow/final.gds
MASK_CHANGED ?= build/eco_$(GRADE)/metal/final.gds
MASK_OUT     ?= build/eco_$(GRADE)/metal/mask_list.rst

WIRING_BASE    ?= build/$(GRADE)/flow/final.def
WIRING_CHANGED ?= build/eco_$(GRADE)/metal/final.def
WIRING_NETS    ?= build/eco_$(GRADE)/metal/changed_nets.txt

# ------------------------------------------------------------------------------
# Comparisons
# ------------------------------------------------------------------------------

mask-list:
	$(PYTHON) scripts/mask_list.py --base $(MASK_BASE) --changed $(MASK_CHANGED) --out $(MASK_OUT)

compare-wiring:
	$(PYTHON) scripts/compare_wiring.py --base $(WIRING_BASE) --changed $(WIRING_CHANGED) --nets $(WIRING_NETS) \
	    --sdc $(sort $(wildcard constraints/*.sdc))

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The cases are copies of the base with one change each, written to these
# folders. A refusal counts only with the failure that the case was made for.
MASK_BAD   ?= build/eco_$(GRADE)/mask_bad
WIRING_BAD ?= build/eco_$(GRADE)/wiring_bad

# $(1) command, $(2) log, $(3) expected line
define metal_refuses
	@$(1) > $(2) 2>&1; status=$$?; grep "^FAIL" $(2) | head -3; tail -1 $(2); \
	    if [ $$status -ne 0 ] && grep -qF "$(3)" $(2); then echo "$(notdir $(basename $(2))): refused as expected"; \
	    else echo "$(notdir $(basename $(2))): NOT refused as expected (exit $$status)"; exit 1; fi
endef

# $(1) command, $(2) log, $(3) expected line
define metal_passes
	@$(1) > $(2) 2>&1; status=$$?; grep -E "^(changed layers|Verdict)" $(2); \
	    if [ $$status -eq 0 ] && grep -qxF "$(3)" $(2); then echo "$(notdir $(basename $(2))): passed as expected"; \
	    else echo "$(notdir $(basename $(2))): NOT passed as expected (exit $$status)"; exit 1; fi
endef

# The wiring case must pass and list these layers and no other.
WIRING_CASE_LAYERS := changed layers: Metal2 (10/0), Via1 (19/0)

MAKE_MASK_CASE = $(PYTHON) tests/cases/mask_bad/make_case.py --gds $(MASK_BASE)
MASK_LIST_OF   = $(PYTHON) scripts/mask_list.py --base $(MASK_BASE) --changed $(MASK_BAD)/$(1).gds \
    --out $(MASK_BAD)/$(1).rst

mask-list-refuse:
	@rm -rf $(MASK_BAD) && mkdir -p $(MASK_BAD)
	$(MAKE_MASK_CASE) --case wiring --out $(MASK_BAD)/wiring.gds
	$(call metal_passes,$(call MASK_LIST_OF,wiring),$(MASK_BAD)/wiring.log,$(WIRING_CASE_LAYERS))
	$(MAKE_MASK_CASE) --case gatpoly --cell sg13g2_inv_1 --out $(MASK_BAD)/gatpoly.gds
	$(call metal_refuses,$(call MASK_LIST_OF,gatpoly),$(MASK_BAD)/gatpoly.log,FAIL base layer GatPoly (5/0) changed)
	$(MAKE_MASK_CASE) --case instance --instance clk_trunk_0 --out $(MASK_BAD)/instance.gds
	$(call metal_refuses,$(call MASK_LIST_OF,instance),$(MASK_BAD)/instance.log,FAIL the top cells differ in 2 instances other than via cells)
	$(MAKE_MASK_CASE) --case cell --cell sg13g2_nand2_1 --out $(MASK_BAD)/cell.gds
	$(call metal_refuses,$(call MASK_LIST_OF,cell),$(MASK_BAD)/cell.log,FAIL cell sg13g2_nand2_1 differs from the base)
	rm -f $(MASK_BAD)/*.gds

MAKE_WIRING_CASE = $(PYTHON) tests/cases/wiring_bad/make_case.py --def $(WIRING_BASE)
WIRING_OF        = $(PYTHON) scripts/compare_wiring.py --base $(WIRING_BASE) --changed $(WIRING_BAD)/$(1).def \
    --nets tests/cases/wiring_bad/changed_nets.txt --sdc $(sort $(wildcard constraints/*.sdc))

compare-wiring-refuse:
	@rm -rf $(WIRING_BAD) && mkdir -p $(WIRING_BAD)
	$(MAKE_WIRING_CASE) --net clknet_0__000410_ --out $(WIRING_BAD)/clock.def
	$(call metal_refuses,$(call WIRING_OF,clock),$(WIRING_BAD)/clock.log,FAIL clock net clknet_0__000410_ changed)
	$(MAKE_WIRING_CASE) --net _000001_ --out $(WIRING_BAD)/net.def
	$(call metal_refuses,$(call WIRING_OF,net),$(WIRING_BAD)/net.log,FAIL net _000001_ changed but is not listed)
	$(MAKE_WIRING_CASE) --component clk_trunk_0 --out $(WIRING_BAD)/component.def
	$(call metal_refuses,$(call WIRING_OF,component),$(WIRING_BAD)/component.log,FAIL component clk_trunk_0 (sg13g2_buf_16) moved)
	rm -f $(WIRING_BAD)/*.def
