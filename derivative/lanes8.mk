# ==============================================================================
# lanes8.mk                     Eight-lane derivative
# ==============================================================================

.PHONY: lanes8-rtl lanes8 lanes8-synth

# ------------------------------------------------------------------------------
# Source
# ------------------------------------------------------------------------------

# The derivative's RTL is a copy of the RTL with the derivative's own
# patches, in name order.
LANES8_RTL_DIR := build/lanes8/rtl
LANES8_PATCHES := $(sort $(wildcard derivative/*.patch))

# The copy is keyed on the content of the RTL and the patches, as the stages
# are, so that a patch restored with an older date still rebuilds it.
LANES8_RTL_KEY := $(call key,lanes8-rtl,$(LANES8_PATCHES) $(sort $(wildcard rtl/*.sv)))

lanes8-rtl: $(LANES8_RTL_DIR)/done-$(LANES8_RTL_KEY)

$(LANES8_RTL_DIR)/done-$(LANES8_RTL_KEY):
	rm -rf $(LANES8_RTL_DIR) && mkdir -p $(LANES8_RTL_DIR)
	cp rtl/*.sv $(LANES8_RTL_DIR)/
	for file in $(LANES8_PATCHES); do \
	    patch --quiet --no-backup-if-mismatch -d $(dir $(LANES8_RTL_DIR)) -p0 < $$file || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The copy must exist before make reads the stage keys, so each target runs
# a second make once the copy is made.
lanes8-synth: lanes8-rtl
	$(MAKE) --no-print-directory GRADE=lanes8 synth

lanes8: lanes8-rtl
	$(MAKE) --no-print-directory GRADE=lanes8 gds

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

# Placement checks of the derivative for CI, each in a second make once the
# copy is made
.PHONY: lanes8-ci-flow lanes8-early lanes8-check-floorplan lanes8-check-floorplan-refuses-outline
lanes8-ci-flow lanes8-early lanes8-check-floorplan lanes8-check-floorplan-refuses-outline: lanes8-%: lanes8-rtl
	$(MAKE) --no-print-directory GRADE=lanes8 $*

# The floorplan check must refuse a copy of the placed layout whose rows are
# 200 sites wider, which starts below 52.5%, and a copy with one capture
# register 200 um east of its place.
OUTLINE_BAD := $(BUILD)/outline_bad

.PHONY: check-floorplan-refuses-outline
check-floorplan-refuses-outline: $(PLACE_DIR)/done
	rm -rf $(OUTLINE_BAD) && mkdir -p $(OUTLINE_BAD)
	$(PYTHON) tests/cases/lanes8_bad/break_floorplan.py --def $(PLACE_DIR)/place.def --widen-core 200 \
	    -o $(OUTLINE_BAD)/wide_core.def
	$(PYTHON) tests/cases/lanes8_bad/break_floorplan.py --def $(PLACE_DIR)/place.def \
	    --move 'u_tapm1.a_dout\[3\]$$_DFF_P_=200000' -o $(OUTLINE_BAD)/far_capture.def
	for case in wide_core:"outside 52.5% to 53.0% for $(GRADE)" \
	            far_capture:"capture register u_tapm1.a_dout[3]\$$_DFF_P_ lies"; do \
	    layout=$${case%%:*}; message=$${case#*:}; \
	    if $(PYTHON) scripts/check_floorplan.py --def $(OUTLINE_BAD)/$$layout.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	        $(SETTINGS_FILES) --chains $(PLACE_DIR)/scan_chains.stil --signoff $(SIGNOFF_CONFIG) \
	        --grade $(GRADE) --pending signoff/pending --pins $(PIN_TABLE) > $(OUTLINE_BAD)/$$layout.log; then \
	        echo "check-floorplan-refuses-outline: $$layout passed the floorplan check"; exit 1; fi; \
	    grep -F "FAIL" $(OUTLINE_BAD)/$$layout.log | grep -qF "$$message" \
	        || { echo "check-floorplan-refuses-outline: $$layout failed without '$$message'"; exit 1; }; \
	    echo "check-floorplan-refuses-outline: $$layout refused: $$message"; done

# ------------------------------------------------------------------------------
# Hand-off and sign-off
# ------------------------------------------------------------------------------

# The derivative's abstract against the six-lane grade's abstract: pin
# names, edges and order shared, outline and places reported.
.PHONY: lanes8-handoff lanes8-signoff compare-derivative compare-derivative-refuse
lanes8-handoff: lanes8-rtl
	$(MAKE) --no-print-directory GRADE=lanes8 handoff-grade
	$(MAKE) --no-print-directory compare-derivative

lanes8-signoff: lanes8-rtl
	status=0; \
	$(MAKE) --no-print-directory GRADE=lanes8 signoff-grade || status=1; \
	$(MAKE) --no-print-directory compare-derivative || status=1; \
	exit $$status

compare-derivative:
	$(PYTHON) scripts/compare_derivative.py --grade build/lanes6/handoff/$(DESIGN).lef signoff/$(DESIGN).toml \
	    --derivative build/lanes8/handoff/$(DESIGN).lef signoff/$(DESIGN)_lanes8.toml

# A copy of the derivative's abstract with two west pins swapped must fail.
DERIVATIVE_BAD := build/lanes8/compare_bad

compare-derivative-refuse:
	rm -rf $(DERIVATIVE_BAD) && mkdir -p $(DERIVATIVE_BAD)
	$(PYTHON) tests/cases/lanes8_bad/swap_pins.py --lef build/lanes8/handoff/$(DESIGN).lef \
	    --swap 'smp_data[0]' 'smp_data[1]' -o $(DERIVATIVE_BAD)/$(DESIGN).lef
	if $(PYTHON) scripts/compare_derivative.py --grade build/lanes6/handoff/$(DESIGN).lef \
	    signoff/$(DESIGN).toml --derivative $(DERIVATIVE_BAD)/$(DESIGN).lef signoff/$(DESIGN)_lanes8.toml \
	    > $(DERIVATIVE_BAD)/compare.log; then echo "compare-derivative-refuse: the swapped pins passed"; exit 1; fi
	grep -q "FAIL the west edge's order differs" $(DERIVATIVE_BAD)/compare.log
	echo "compare-derivative-refuse: the swapped pins refused"
