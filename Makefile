# ==============================================================================
# Makefile                      Build of ganga_eq from RTL to sign-off
# ==============================================================================

DESIGN   := ganga_eq
SIGNOFF  ?= signoff
OPENROAD ?= openroad
PYTHON   ?= python3

# ------------------------------------------------------------------------------
# Grades
# ------------------------------------------------------------------------------

# A grade is a lane count with its own design description, stage keys and
# build folder. GRADE selects the grade of the stage targets, and GRADES the
# grades that make signoff and make handoff build in turn.
GRADES      ?= lanes4 lanes6
GRADE       ?= lanes6
BUILD       := build/$(GRADE)
DESIGN_FILE := designs/$(GRADE).json

include tools/tools.mk

.PHONY: synth floorplan pin-table-derived place cts route eco gds picture route-picture handoff handoff-grade signoff \
        signoff-grade \
        ci-flow equivalence early check-floorplan check-floorplan-refuses compare-grades extra-drc pin-table pin-table-grade
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

read_design = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["$(1)"]))')
RTL_FILES   := $(call read_design,files)
RTL_DEFINES := $(call read_design,defines)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files in $(DESIGN_FILE))
endif
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

# A derivative with an outline of its own, such as lanes8, has its own
# settings file, pin table and sign-off configuration beside the common
# ones. The layout stages read the grade from FLOW_GRADE.
GRADE_SETTINGS := $(wildcard flow/$(GRADE).tcl)
PIN_TABLE      := $(firstword $(wildcard flow/pins_$(GRADE).tsv) flow/pins.tsv)
SIGNOFF_CONFIG := $(firstword $(wildcard signoff/$(DESIGN)_$(GRADE).toml) signoff/$(DESIGN).toml)
SIGNOFF_GRADE  := $(if $(GRADE_SETTINGS),,-D grade=$(GRADE))
SETTINGS_FILES := $(addprefix --settings ,flow/settings.tcl $(GRADE_SETTINGS))
export FLOW_GRADE := $(GRADE)

FLOW_COMMON := flow/settings.tcl $(GRADE_SETTINGS) flow/setup.tcl tools/layout.tcl $(SDC_FILES)

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# Each stage builds in a folder named by a hash of its inputs' content and of
# the key of the stage before it, so a rerun starts at the first stage whose
# inputs changed.
key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-12)

SYNTH_KEY := $(call key,synth,$(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_INPUTS))
FLOOR_KEY := $(call key,$(SYNTH_KEY),$(FLOW_COMMON) flow/floorplan.tcl $(PIN_TABLE) flow/pdn.tcl flow/spares.tcl flow/scan.tcl)
PLACE_KEY := $(call key,$(FLOOR_KEY),$(FLOW_COMMON) flow/place.tcl flow/capture.tcl flow/scan.tcl)
CTS_KEY   := $(call key,$(PLACE_KEY),$(FLOW_COMMON) flow/cts.tcl flow/scan.tcl flow/reports.tcl)
ROUTE_KEY := $(call key,$(CTS_KEY),$(FLOW_COMMON) flow/route.tcl flow/reports.tcl flow/extract.tcl scripts/extract_repair.py flow/read_cells.tcl)
ECO_KEY   := $(call key,$(ROUTE_KEY),$(FLOW_COMMON) flow/eco.tcl flow/reports.tcl flow/extract.tcl scripts/extract_repair.py flow/read_cells.tcl flow/timing.tcl flow/gds.py)
VIEWS_KEY := $(call key,$(ECO_KEY),$(FLOW_COMMON) flow/views.tcl)

SYNTH_DIR := $(BUILD)/synth/$(SYNTH_KEY)
FLOOR_DIR := $(BUILD)/flow/floorplan-$(FLOOR_KEY)
PLACE_DIR := $(BUILD)/flow/place-$(PLACE_KEY)
CTS_DIR   := $(BUILD)/flow/cts-$(CTS_KEY)
ROUTE_DIR := $(BUILD)/flow/route-$(ROUTE_KEY)
ECO_DIR   := $(BUILD)/flow/eco-$(ECO_KEY)
VIEWS_DIR := $(BUILD)/flow/views-$(VIEWS_KEY)
CHECK_KEY := $(call key,$(PLACE_KEY),flow/checks.tcl)
EQUIV_KEY := $(call key,$(PLACE_KEY),$(EQUIVALENCE_INPUTS))

CHECK_DIR := $(BUILD)/flow/check-$(CHECK_KEY)
EQUIV_DIR := $(BUILD)/flow/equivalence-$(EQUIV_KEY)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/done

$(SYNTH_DIR)/done:
	@test -n "$(RTL_FILES)" || { echo "no RTL"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc)
	ln -sfn $(SYNTH_KEY)/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	touch $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

floorplan: $(FLOOR_DIR)/done

$(FLOOR_DIR)/done: $(SYNTH_DIR)/done
	rm -rf $(FLOOR_DIR) && mkdir -p $(FLOOR_DIR)
	$(call layout_stage,flow/floorplan.tcl,$(FLOOR_DIR),$(SYNTH_DIR)/$(DESIGN).v)
	ln -sfn $(notdir $(FLOOR_DIR))/floorplan.def $(BUILD)/flow/floorplan.def
	touch $@

# The slot's pin table comes from the four-lane grade's floorplan with its pins
# placed by region, and is committed. The table is rewritten only on purpose.
pin-table:
	$(MAKE) --no-print-directory GRADE=lanes4 pin-table-grade

pin-table-grade: $(SYNTH_DIR)/done
	rm -rf $(BUILD)/pin_table && mkdir -p $(BUILD)/pin_table
	FLOORPLAN_PIN_REGIONS=1 $(call layout_stage,flow/floorplan.tcl,$(BUILD)/pin_table,$(SYNTH_DIR)/$(DESIGN).v)
	$(PYTHON) scripts/pin_table.py $(BUILD)/pin_table/floorplan.def -o flow/pins.tsv \
	    --source "commit $$(git rev-parse --short HEAD)"

# A derivative's table is derived from the slot's table for its larger die,
# read from a floorplan of its own with the pins placed by region.
pin-table-derived: $(SYNTH_DIR)/done
	rm -rf $(BUILD)/pin_table && mkdir -p $(BUILD)/pin_table
	FLOORPLAN_PIN_REGIONS=1 $(call layout_stage,flow/floorplan.tcl,$(BUILD)/pin_table,$(SYNTH_DIR)/$(DESIGN).v)
	$(PYTHON) scripts/derive_pins.py --table flow/pins.tsv --source-def build/lanes4/flow/floorplan.def \
	    --def $(BUILD)/pin_table/floorplan.def --grade $(GRADE) -o flow/pins_$(GRADE).tsv

place: $(PLACE_DIR)/done

$(PLACE_DIR)/done: $(FLOOR_DIR)/done
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(call layout_stage,flow/place.tcl,$(PLACE_DIR),$(FLOOR_DIR)/floorplan.odb)
	for file in place.def $(DESIGN).v; do \
	    ln -sfn $(notdir $(PLACE_DIR))/$$file $(BUILD)/flow/$$file; done
	touch $@

cts: $(CTS_DIR)/done

$(CTS_DIR)/done: $(PLACE_DIR)/done
	rm -rf $(CTS_DIR) && mkdir -p $(CTS_DIR)
	$(call layout_stage,flow/cts.tcl,$(CTS_DIR),$(PLACE_DIR)/place.odb)
	$(link_chains)
	touch $@

# The clock-tree stage writes the scan chains of the final layout, lockup
# latches included, and the power runs and own checks read them through
# this link. The placed layout's chains stay in the place stage's folder.
define link_chains
	ln -sfn $(notdir $(CTS_DIR))/scan_chains.stil $(BUILD)/flow/scan_chains.stil
endef

route: $(ROUTE_DIR)/done

$(ROUTE_DIR)/done: $(CTS_DIR)/done
	rm -rf $(ROUTE_DIR) && mkdir -p $(ROUTE_DIR)
	$(call layout_stage,flow/route.tcl,$(ROUTE_DIR),$(CTS_DIR)/cts.odb)
	$(call extract_corners,$(ROUTE_DIR)/route.def,$(ROUTE_DIR)/route)
	touch $@

# The ECO stage writes the final layout even where it has nothing to mend.
eco: $(ECO_DIR)/done

$(ECO_DIR)/done: $(ROUTE_DIR)/done
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	STAGE_PARASITICS=$(ROUTE_DIR)/route $(call layout_stage,flow/eco.tcl,$(ECO_DIR),$(ROUTE_DIR)/route.odb)
	$(call extract_corners,$(ECO_DIR)/final.def,$(ECO_DIR)/final)
	STAGE_PARASITICS=$(ECO_DIR)/final $(call layout_stage,flow/timing.tcl,$(ECO_DIR),$(ECO_DIR)/final.odb)
	touch $@

# Corner parasitics of a routed DEF, in the open extractor with the kit's
# rules: $(2)_typ.spef, $(2)_slow.spef and $(2)_fast.spef
# $(1) DEF, $(2) file prefix
define extract_corners
	EXTRACT_DEF=$(1) EXTRACT_PREFIX=$(2) $(OPENROAD) -no_init -no_splash -exit flow/extract.tcl > $(2)_extract.log 2>&1
	$(PYTHON) scripts/extract_repair.py --def $(1) --prefix $(2) --shell "$(OPENROAD) -no_init -no_splash -exit" \
	    >> $(2)_extract.log 2>&1 || { tail -3 $(2)_extract.log; exit 1; }
endef

gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/done
	$(PYTHON) flow/gds.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/gds.log 2>&1
	$(link_final)

# The sign-off configuration reads the final layout through these links.
define link_final
	for file in final.def final.odb final.gds $(DESIGN).v; do \
	    ln -sfn $(notdir $(ECO_DIR))/$$file $(BUILD)/flow/$$file; done
	ln -sfn $(SYNTH_KEY)/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	$(link_chains)
endef

picture: $(BUILD)/flow/place.png

$(BUILD)/flow/place.png: $(PLACE_DIR)/done
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(PLACE_DIR)/place.def STAGE_IMAGE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

route-picture: $(BUILD)/flow/final.png

$(BUILD)/flow/final.png: $(ECO_DIR)/final.gds
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(ECO_DIR)/final.def STAGE_IMAGE=$@ STAGE_RESOLUTION=4 \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each corner's Liberty comes from a session of its own on that corner's
# SPEF, so that no other corner's delays leak into the view.
VIEW_CORNERS := slow typ fast

# Every view is read back once with the open tools, and a view that can't be
# read fails the target. With both grades built, their pins, outline and
# supply taps are compared, since either grade must fit the same slot, and
# then the eight-lane derivative is handed off and compared with the
# six-lane grade.
handoff:
	for grade in $(GRADES); do $(MAKE) --no-print-directory handoff-grade GRADE=$$grade || exit 1; done
	$(if $(filter lanes4,$(GRADES)),$(if $(filter lanes6,$(GRADES)),$(MAKE) --no-print-directory compare-grades \
	    && $(MAKE) --no-print-directory compare-grades-refuse))
	$(MAKE) --no-print-directory lanes8-handoff

handoff-grade: $(VIEWS_DIR)/done
	rm -rf $(BUILD)/handoff && mkdir -p $(BUILD)/handoff
	cp $(ECO_DIR)/final.gds $(BUILD)/handoff/$(DESIGN).gds
	cp $(ECO_DIR)/$(DESIGN).v $(BUILD)/handoff/$(DESIGN).v
	cp $(CTS_DIR)/scan_chains.stil $(BUILD)/handoff/$(DESIGN).stil
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_* $(BUILD)/handoff/
	$(PYTHON) scripts/spare_list.py $(ECO_DIR)/final.def -o $(BUILD)/handoff/$(DESIGN)_spares.tsv
	$(MAKE) --no-print-directory read-views HANDOFF_DIR=$(BUILD)/handoff FINAL_DEF=$(ECO_DIR)/final.def \
	    VIEWS_OUT=$(BUILD)/read_views

compare-grades:
	$(PYTHON) scripts/compare_grades.py --lef build/lanes4/handoff/$(DESIGN).lef build/lanes6/handoff/$(DESIGN).lef \
	    --spares build/lanes4/handoff/$(DESIGN)_spares.tsv build/lanes6/handoff/$(DESIGN)_spares.tsv \
	    --signoff signoff/$(DESIGN).toml

$(VIEWS_DIR)/done: $(ECO_DIR)/final.gds
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	    cp $(ECO_DIR)/final_$$corner.spef $(VIEWS_DIR)/$(DESIGN)_$$corner.spef; \
	    STAGE_CORNER=$$corner $(call layout_stage,flow/views.tcl,$(VIEWS_DIR),$(ECO_DIR)/final.odb) || exit 1; \
	    mv $(VIEWS_DIR)/views.log $(VIEWS_DIR)/views_$$corner.log; done
	touch $@

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks follow the sign-off whatever its verdict.
# SIGNOFF_ARGS takes options such as --record.
-include scripts/checks.mk

SIGNOFF_ARGS ?=

# Each grade is signed off in turn, and its own checks read the final
# layout's views under its handoff folder. With both grades built, their
# abstracts are compared as in the hand-off. The eight-lane derivative
# follows with its own configuration and its comparison with the six-lane
# grade. Every part runs whatever the verdict of the one before.
signoff:
	status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1; done; \
	$(if $(filter lanes4,$(GRADES)),$(if $(filter lanes6,$(GRADES)),$(MAKE) --no-print-directory compare-grades \
	    || status=1;)) \
	$(MAKE) --no-print-directory lanes8-signoff || status=1; \
	exit $$status

signoff-grade: $(ECO_DIR)/final.gds handoff-grade
	$(link_final)
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE) --out $(BUILD)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(if $(wildcard scripts/checks.mk),$(MAKE) own-checks GRADE=$(GRADE) || status=1;) \
	$(MAKE) --no-print-directory clock-network GRADE=$(GRADE) || status=1; \
	$(MAKE) --no-print-directory integration-figures GRADE=$(GRADE) > /dev/null || status=1; \
	exit $$status

# The kit's extra DRC rules run for over an hour on one core, so the main
# configuration leaves them out. This target runs the DRC check alone with
# them, from a copy of the configuration that differs in that key only.
EXTRA_DRC_DIR := $(BUILD)/extra_drc

extra-drc: $(ECO_DIR)/final.gds
	$(link_final)
	rm -rf $(EXTRA_DRC_DIR) && mkdir -p $(EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > $(EXTRA_DRC_DIR)/$(notdir $(SIGNOFF_CONFIG))
	grep -q '^extra_rules = true$$' $(EXTRA_DRC_DIR)/$(notdir $(SIGNOFF_CONFIG))
	$(SIGNOFF) run $(EXTRA_DRC_DIR)/$(notdir $(SIGNOFF_CONFIG)) $(SIGNOFF_GRADE) --only drc --out $(EXTRA_DRC_DIR)/signoff

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ci-flow: $(CHECK_DIR)/done

$(CHECK_DIR)/done: $(PLACE_DIR)/done
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	$(call layout_stage,flow/checks.tcl,$(CHECK_DIR),$(PLACE_DIR)/place.odb)
	touch $@

equivalence: $(EQUIV_DIR)/done

$(EQUIV_DIR)/done: $(PLACE_DIR)/done
	$(call prove_equivalence,$(EQUIV_DIR),$(PLACE_DIR)/$(DESIGN).v,$(SYNTH_DIR))
	touch $@

early: $(PLACE_DIR)/done
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_GRADE) --early $(PLACE_DIR)/place.def -j 4 \
	    --out $(BUILD)/early

check-floorplan: $(PLACE_DIR)/done
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	    $(SETTINGS_FILES) --chains $(PLACE_DIR)/scan_chains.stil --signoff $(SIGNOFF_CONFIG) \
	    --grade $(GRADE) --pending signoff/pending --pins $(PIN_TABLE)

# The floorplan check must refuse a copy of the placed layout without one
# spare group, a copy with one spare input left floating and a copy whose
# tie net takes the name of its tie cell.
SPARES_BAD := $(BUILD)/spares_bad

check-floorplan-refuses: $(PLACE_DIR)/done
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	$(PYTHON) tests/cases/spares_bad/break_layout.py --def $(PLACE_DIR)/place.def --remove-group spare_3_1 \
	    -o $(SPARES_BAD)/without_group.def
	$(PYTHON) tests/cases/spares_bad/break_layout.py --def $(PLACE_DIR)/place.def --float-input spare_3_1_nand_0/A \
	    -o $(SPARES_BAD)/floating_input.def
	$(PYTHON) tests/cases/spares_bad/break_layout.py --def $(PLACE_DIR)/place.def \
	    --rename-net spare_3_1_high_0=spare_3_1_tie_0 -o $(SPARES_BAD)/net_named_as_cell.def
	for case in without_group:"spare group 3_1 of the plan is missing" \
	            floating_input:"input A of spare_3_1_nand_0 is floating" \
	            net_named_as_cell:"1 nets share a name with an instance, such as spare_3_1_tie_0"; do \
	    layout=$${case%%:*}; message=$${case#*:}; \
	    if $(PYTHON) scripts/check_floorplan.py --def $(SPARES_BAD)/$$layout.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	        $(SETTINGS_FILES) --chains $(PLACE_DIR)/scan_chains.stil --signoff $(SIGNOFF_CONFIG) \
	        --grade $(GRADE) --pending signoff/pending --pins $(PIN_TABLE) > $(SPARES_BAD)/$$layout.log; then \
	        echo "check-floorplan-refuses: $$layout passed the floorplan check"; exit 1; fi; \
	    grep -qF "FAIL $$message" $(SPARES_BAD)/$$layout.log \
	        || { echo "check-floorplan-refuses: $$layout failed without '$$message'"; exit 1; }; \
	    echo "check-floorplan-refuses: $$layout refused: $$message"; done

# ------------------------------------------------------------------------------
# Models and unit testbenches
# ------------------------------------------------------------------------------

# The protocol models (make model), the unit testbenches (make units and make
# units-mrc) and the bench's case files (make cases, make cases-check).
include models/model.mk
include tests/units/units.mk
include tests/units_mrc/units_mrc.mk
include tests/cases/cases.mk
include tests/queue/queue.mk
include tests/seq/seq.mk
include tests/testmode/testmode.mk
include tests/cache_valid/cache_valid.mk
include tests/review_save/review_save.mk

.PHONY: test-units
test-units: units units-mrc

# ------------------------------------------------------------------------------
# Pictures and view read-back
# ------------------------------------------------------------------------------

# Pictures of the floorplan, the clock tree and the congestion (make pictures),
# and the read-back of the hand-off views (make read-views).
include flow/pictures.mk
include scripts/views.mk
include scripts/census.mk
include scripts/reset_start.mk
include scripts/power.mk
include scripts/capture.mk

# ------------------------------------------------------------------------------
# Derivative and proofs
# ------------------------------------------------------------------------------

include derivative/lanes8.mk
include tests/proofs/proofs.mk
include tests/proofs/lane_pair.mk
include tests/proofs/tap_status.mk
include tests/proofs/ring_ratio.mk
