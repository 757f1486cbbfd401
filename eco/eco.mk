# ==============================================================================
# eco.mk                        Metal change of release 1.5
# ==============================================================================

.PHONY: eco-rtl

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------

# The release 1.4 RTL stays as it is. The patch is applied to a copy, which
# the design descriptions of the change name, for both grades.
ECO_PATCH   := eco/grade_register.patch
ECO_RTL_DIR := build/eco/rtl

eco-rtl: $(ECO_RTL_DIR)/done

$(ECO_RTL_DIR)/done: $(ECO_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(ECO_RTL_DIR)) -p0 < $(ECO_PATCH)
	touch $@

# ------------------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------------------

include tools/eco.mk

# The patched RTL is synthesized as its own grade, eco_lanes4 or eco_lanes6,
# with the release script and constraints. Synthesis builds the netlist anew
# from any change of the text, which renames and rebuilds the multipliers
# and leaves the equivalence of the rewired layout to a hard proof. The
# release RTL is therefore synthesized again first, which must give the
# release netlist exactly and writes how its operators were built, and the
# patched RTL is then built like it.
ECO_GRADE ?= lanes6

.PHONY: eco-synth eco-synth-stage
eco-synth: eco-rtl
	$(MAKE) --no-print-directory GRADE=$(ECO_GRADE) synth
	$(MAKE) --no-print-directory GRADE=eco_$(ECO_GRADE) eco-synth-stage

BASE_GRADE     := $(patsubst eco_%,%,$(GRADE))
BASE_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(BASE_GRADE).json"))["files"]))' 2> /dev/null)
CHOICES_KEY    := $(call key,choices,designs/$(BASE_GRADE).json $(BASE_RTL_FILES) $(SDC_FILES) $(SYNTHESIS_INPUTS) $(ECO_SYNTHESIS_INPUTS))
CHOICES_DIR    := $(BUILD)/synth/choices-$(CHOICES_KEY)
LIKE_KEY       := $(call key,$(CHOICES_KEY),$(DESIGN_FILE) $(RTL_FILES))
LIKE_DIR       := $(BUILD)/synth/like-$(LIKE_KEY)

eco-synth-stage: $(LIKE_DIR)/done

$(CHOICES_DIR)/done:
	rm -rf $(CHOICES_DIR) && mkdir -p $(CHOICES_DIR)
	$(call synthesize_like,$(CHOICES_DIR),constraints/func.sdc,$(BASE_RTL_FILES),)
	cmp $(CHOICES_DIR)/$(DESIGN).v build/$(BASE_GRADE)/synth/$(DESIGN).v
	touch $@

$(LIKE_DIR)/done: $(CHOICES_DIR)/done
	rm -rf $(LIKE_DIR) && mkdir -p $(LIKE_DIR)
	$(call synthesize_like,$(LIKE_DIR),constraints/func.sdc,$(RTL_FILES),$(CHOICES_DIR)/choices.txt)
	ln -sfn $(notdir $(LIKE_DIR))/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v
	touch $@

# ------------------------------------------------------------------------------
# Metal change on the released layout
# ------------------------------------------------------------------------------

# The stage starts from the grade's final release 1.4 database, maps the
# change onto the spare cells, rewires them, routes the changed nets with
# every other wire held, and takes the new wiring into the released DEF.
# It writes its own database, netlist, parasitics, timing reports and GDS.
METAL_INPUTS := eco/grade_register.gates scripts/eco_map.py scripts/netlist.py scripts/def_splice.py \
                flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl flow/metal_paths.tcl $(FLOW_COMMON) \
                flow/read_cells.tcl flow/extract.tcl flow/timing.tcl flow/reports.tcl flow/gds.py
METAL_KEY    := $(call key,$(ECO_KEY),$(METAL_INPUTS))
METAL_DIR    := build/eco_$(GRADE)/metal-$(METAL_KEY)

.PHONY: eco-metal eco-metal-stage eco

# Both grades, from the base layouts up
eco:
	for grade in $(GRADES); do $(MAKE) --no-print-directory eco-metal ECO_GRADE=$$grade || exit 1; done

eco-metal: eco-synth
	$(MAKE) --no-print-directory GRADE=$(ECO_GRADE) gds
	$(MAKE) --no-print-directory GRADE=$(ECO_GRADE) eco-metal-stage

eco-metal-stage: $(METAL_DIR)/done

$(METAL_DIR)/done: $(ECO_DIR)/final.gds
	rm -rf $(METAL_DIR) && mkdir -p $(METAL_DIR)
	$(PYTHON) scripts/eco_map.py --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/$(DESIGN).v \
	    --change eco/grade_register.gates --grade $(GRADE) --out $(METAL_DIR) > $(METAL_DIR)/map.log
	mv $(METAL_DIR)/changed_nets.txt $(METAL_DIR)/changed_nets_mapped.txt
	ECO_CONNECTIONS=$(METAL_DIR)/connections.tsv \
	    $(call layout_stage,flow/metal_eco.tcl,$(METAL_DIR),$(ECO_DIR)/final.odb)
	sed '/^#/d' $(METAL_DIR)/changed_nets_mapped.txt > $(METAL_DIR)/mapped.lst
	sed '/^#/d' $(METAL_DIR)/changed_nets.txt > $(METAL_DIR)/edited.lst
	diff $(METAL_DIR)/mapped.lst $(METAL_DIR)/edited.lst
	ECO_CHANGED_NETS=$(METAL_DIR)/changed_nets.txt \
	    $(call layout_stage,flow/metal_route.tcl,$(METAL_DIR),$(METAL_DIR)/rewired.def)
	$(PYTHON) scripts/def_splice.py --layout $(METAL_DIR)/rewired.def --routed $(METAL_DIR)/routed.def \
	    --nets $(METAL_DIR)/changed_nets.txt -o $(METAL_DIR)/final.def
	$(call layout_stage,flow/metal_final.tcl,$(METAL_DIR),$(METAL_DIR)/final.def)
	$(call extract_corners,$(METAL_DIR)/final.def,$(METAL_DIR)/final)
	STAGE_PARASITICS=$(METAL_DIR)/final $(call layout_stage,flow/timing.tcl,$(METAL_DIR),$(METAL_DIR)/final.odb)
	mkdir -p $(METAL_DIR)/base
	ECO_CONNECTIONS=$(METAL_DIR)/connections.tsv STAGE_PARASITICS=$(METAL_DIR)/final \
	    $(call layout_stage,flow/metal_paths.tcl,$(METAL_DIR),$(METAL_DIR)/final.odb)
	ECO_CONNECTIONS=$(METAL_DIR)/connections.tsv STAGE_PARASITICS=$(ECO_DIR)/final \
	    $(call layout_stage,flow/metal_paths.tcl,$(METAL_DIR)/base,$(ECO_DIR)/final.odb)
	$(PYTHON) flow/gds.py $(METAL_DIR)/final.def $(METAL_DIR)/final.gds > $(METAL_DIR)/gds.log 2>&1
	ln -sfn $(notdir $(METAL_DIR)) build/eco_$(GRADE)/metal
	touch $@

# ------------------------------------------------------------------------------
# Reference against the release netlist
# ------------------------------------------------------------------------------

# The patched RTL's netlist must differ from the release 1.4 netlist of its
# grade in the answer registers that the change drives and nowhere else, with
# the same registers on both sides. The refusal compares the release netlist
# with itself, which shows no difference at all.
ECO_DELTA := build/eco_$(ECO_GRADE)/delta

.PHONY: eco-delta eco-delta-refuse
eco-delta: eco-synth
	$(MAKE) --no-print-directory GRADE=$(ECO_GRADE) synth
	$(call compare_netlists,$(ECO_DELTA),build/$(ECO_GRADE)/synth/$(DESIGN).v,build/eco_$(ECO_GRADE)/synth/$(DESIGN).v)
	$(PYTHON) scripts/netlist_delta.py --report $(ECO_DELTA)/report.json --change eco/grade_register.gates \
	    --grade $(ECO_GRADE) | tee $(ECO_DELTA)/delta.txt

eco-delta-refuse:
	$(MAKE) --no-print-directory GRADE=$(ECO_GRADE) synth
	$(call compare_netlists,$(ECO_DELTA)_refuse,build/$(ECO_GRADE)/synth/$(DESIGN).v,build/$(ECO_GRADE)/synth/$(DESIGN).v)
	$(call refuses,$(PYTHON) scripts/netlist_delta.py --report $(ECO_DELTA)_refuse/report.json \
	    --change eco/grade_register.gates --grade $(ECO_GRADE),netlist_delta_same,FAIL verdict EQUIVALENT)

# ------------------------------------------------------------------------------
# Hand-off of the changed layout
# ------------------------------------------------------------------------------

# Views of each corner in a session of its own, as for the release layout,
# then the same read-back, the spare list with the used cells marked, the
# mask list against the release GDS and the change list.
METAL_VIEWS := $(METAL_DIR)/views

$(METAL_VIEWS)/done: $(METAL_DIR)/done flow/views.tcl
	rm -rf $(METAL_VIEWS) && mkdir -p $(METAL_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    cp $(METAL_DIR)/final_$$corner.spef $(METAL_VIEWS)/$(DESIGN)_$$corner.spef; \
	    STAGE_CORNER=$$corner $(call layout_stage,flow/views.tcl,$(METAL_VIEWS),$(METAL_DIR)/final.odb) || exit 1; \
	    mv $(METAL_VIEWS)/views.log $(METAL_VIEWS)/views_$$corner.log; done
	touch $@

ECO_HANDOFF := build/eco_$(GRADE)/handoff

.PHONY: eco-handoff eco-handoff-grade eco-compare-grades
eco-handoff:
	for grade in $(GRADES); do $(MAKE) --no-print-directory eco-metal ECO_GRADE=$$grade \
	    && $(MAKE) --no-print-directory eco-handoff-grade GRADE=$$grade || exit 1; done
	$(MAKE) --no-print-directory eco-compare-grades

eco-handoff-grade: $(METAL_VIEWS)/done
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	cp $(METAL_DIR)/final.gds $(ECO_HANDOFF)/$(DESIGN).gds
	cp $(METAL_DIR)/$(DESIGN).v $(ECO_HANDOFF)/$(DESIGN).v
	cp $(PLACE_DIR)/scan_chains.stil $(ECO_HANDOFF)/$(DESIGN).stil
	cp $(METAL_VIEWS)/$(DESIGN).lef $(METAL_VIEWS)/$(DESIGN)_* $(ECO_HANDOFF)/
	$(PYTHON) scripts/spare_list.py $(METAL_DIR)/final.def --spares-used $(METAL_DIR)/spares_used.tsv \
	    -o $(ECO_HANDOFF)/$(DESIGN)_spares.tsv
	$(MAKE) --no-print-directory mask-list MASK_OUT=$(ECO_HANDOFF)/$(DESIGN)_masks.rst
	$(PYTHON) scripts/change_list.py --spares-used $(METAL_DIR)/spares_used.tsv \
	    --changed-nets $(METAL_DIR)/changed_nets.txt --masks $(ECO_HANDOFF)/$(DESIGN)_masks.rst \
	    --grade $(GRADE) -o $(ECO_HANDOFF)/$(DESIGN)_change.rst
	$(MAKE) --no-print-directory read-views HANDOFF_DIR=$(ECO_HANDOFF) FINAL_DEF=$(METAL_DIR)/final.def \
	    VIEWS_OUT=build/eco_$(GRADE)/read_views

eco-compare-grades:
	$(PYTHON) scripts/compare_grades.py \
	    --lef build/eco_lanes4/handoff/$(DESIGN).lef build/eco_lanes6/handoff/$(DESIGN).lef \
	    --spares build/eco_lanes4/handoff/$(DESIGN)_spares.tsv build/eco_lanes6/handoff/$(DESIGN)_spares.tsv \
	    --signoff signoff/ganga_eq_eco.toml

# ------------------------------------------------------------------------------
# Sign-off of the changed layouts
# ------------------------------------------------------------------------------

# The project's own checks read the changed layout, its parasitics and its
# sign-off report. The scan chains are the release layout's, which the change
# leaves as they were.
ECO_OWN_CHECKS := check-floorplan-eco eco-prove shift-sim reset-sim clock-tree hold-area ir-scale compare-wiring mask-list
ECO_CHECK_VARIABLES = GRADE=$(GRADE) FINAL_DEF=$(METAL_DIR)/final.def FINAL_NETLIST=$(METAL_DIR)/$(DESIGN).v \
    FINAL_SPEF_SLOW=$(METAL_DIR)/final_slow.spef FINAL_SPEF_TYP=$(METAL_DIR)/final_typ.spef \
    FINAL_SPEF_FAST=$(METAL_DIR)/final_fast.spef FINAL_CHAINS=$(PLACE_DIR)/scan_chains.stil \
    SYNTH_NETLIST=build/eco_$(GRADE)/synth/$(DESIGN).v SIGNOFF_REPORT=build/eco_$(GRADE)/signoff/report.json \
    CHECK_OUT=build/eco_$(GRADE)/checks IR_PEAK_REPORTS=build/power/eco_$(GRADE) \
    IR_PEAK_PARASITICS=build/eco_$(GRADE)/signoff/parasitics \
    IR_PEAK_WORKLOAD=build/eco_$(GRADE)/signoff/activity/activity.tcl

.PHONY: eco-own-checks eco-own-checks-refuse eco-signoff eco-signoff-grade
eco-own-checks:
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(ECO_OWN_CHECKS)" $(ECO_CHECK_VARIABLES)

eco-own-checks-refuse:
	$(MAKE) --no-print-directory check-floorplan-eco-refuses GRADE=$(GRADE)
	$(MAKE) --no-print-directory eco-delta-refuse ECO_GRADE=$(GRADE) CHECK_OUT=build/eco_$(GRADE)/checks

# Both grades: the release bases and the changes are built, and each change
# is signed off with its own checks. With both built, the changed abstracts
# and spare places are compared.
eco-signoff:
	status=0; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory eco-metal ECO_GRADE=$$grade \
	    && $(MAKE) --no-print-directory eco-delta ECO_GRADE=$$grade \
	    && $(MAKE) --no-print-directory eco-signoff-grade GRADE=$$grade || status=1; done; \
	$(if $(filter lanes4,$(GRADES)),$(if $(filter lanes6,$(GRADES)),$(MAKE) --no-print-directory eco-compare-grades \
	    || status=1;)) \
	exit $$status

eco-signoff-grade: eco-handoff-grade
	status=0; \
	$(SIGNOFF) run signoff/ganga_eq_eco.toml -D grade=$(GRADE) --out build/eco_$(GRADE)/signoff $(SIGNOFF_ARGS) \
	    || status=1; \
	$(MAKE) --no-print-directory eco-own-checks GRADE=$(GRADE) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: eco-picture
eco-picture: build/eco_$(GRADE)/metal_change.png

build/eco_$(GRADE)/metal_change.png: $(METAL_DIR)/done flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=metal_change STAGE_DEF=$(METAL_DIR)/final.def \
	    PICTURE_OUT=$(METAL_DIR) METAL_CHANGED_NETS=$(METAL_DIR)/changed_nets.txt \
	    $(OPENROAD) -no_init -threads 4 -exit flow/pictures.tcl > $(METAL_DIR)/picture.log 2>&1
	cp $(METAL_DIR)/metal_change.png $@

# ------------------------------------------------------------------------------
# Equivalence of the changed layout
# ------------------------------------------------------------------------------

# The changed layout's netlist against the resynthesized patched RTL, by the
# project's equivalence checker beside the sign-off's own items
.PHONY: eco-prove
eco-prove:
	$(call prove_against_netlist,build/eco_$(GRADE)/prove,$(METAL_DIR)/$(DESIGN).v,build/eco_$(GRADE)/synth/$(DESIGN).v)

# ------------------------------------------------------------------------------
# Extra DRC rules
# ------------------------------------------------------------------------------

# As extra-drc for the release layout: the DRC check alone with the kit's
# extra rules, from a copy of the configuration that differs in that key.
ECO_EXTRA_DRC := build/eco_$(GRADE)/extra_drc

.PHONY: eco-extra-drc
eco-extra-drc: $(METAL_DIR)/done
	rm -rf $(ECO_EXTRA_DRC) && mkdir -p $(ECO_EXTRA_DRC)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN)_eco.toml > $(ECO_EXTRA_DRC)/$(DESIGN)_eco.toml
	grep -q '^extra_rules = true$$' $(ECO_EXTRA_DRC)/$(DESIGN)_eco.toml
	$(SIGNOFF) run $(ECO_EXTRA_DRC)/$(DESIGN)_eco.toml -D grade=$(GRADE) --only drc --out $(ECO_EXTRA_DRC)/signoff
