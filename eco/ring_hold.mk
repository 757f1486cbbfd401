# ==============================================================================
# ring_hold.mk                  Metal change of the held ring request
# ==============================================================================

# ------------------------------------------------------------------------------
# Patched RTL
# ------------------------------------------------------------------------------

# The patch follows the earlier patches of each part: the grade register at
# four and six lanes, and for the derivative its own patches as well.
HOLD_PATCH     := eco/ring_hold.patch
HOLD_RTL_DIR   := build/ring_hold/rtl
HOLD8_RTL_DIR  := build/ring_hold/lanes8/rtl
HOLD_RTL_KEY   := $(call key,hold-rtl,eco/grade_register.patch $(HOLD_PATCH) $(sort $(wildcard rtl/*.sv)))
HOLD8_RTL_KEY  := $(call key,hold8-rtl,eco/grade_register.patch $(sort $(wildcard derivative/*.patch)) \
                    $(HOLD_PATCH) $(sort $(wildcard rtl/*.sv)))

.PHONY: hold-rtl
hold-rtl: $(HOLD_RTL_DIR)/done-$(HOLD_RTL_KEY) $(HOLD8_RTL_DIR)/done-$(HOLD8_RTL_KEY)

$(HOLD_RTL_DIR)/done-$(HOLD_RTL_KEY):
	rm -rf $(HOLD_RTL_DIR) && mkdir -p $(HOLD_RTL_DIR)
	cp rtl/*.sv $(HOLD_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(HOLD_RTL_DIR)) -p0 < eco/grade_register.patch
	patch --quiet --no-backup-if-mismatch -d $(dir $(HOLD_RTL_DIR)) -p0 < $(HOLD_PATCH)
	touch $@

$(HOLD8_RTL_DIR)/done-$(HOLD8_RTL_KEY):
	rm -rf $(HOLD8_RTL_DIR) && mkdir -p $(HOLD8_RTL_DIR)
	cp rtl/*.sv $(HOLD8_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(HOLD8_RTL_DIR)) -p0 < eco/grade_register.patch
	for file in $(sort $(wildcard derivative/*.patch)); do \
	    patch --quiet --no-backup-if-mismatch -d $(dir $(HOLD8_RTL_DIR)) -p0 < $$file || exit 1; done
	patch --quiet --no-backup-if-mismatch -d $(dir $(HOLD8_RTL_DIR)) -p0 < $(HOLD_PATCH)
	touch $@

include tools/ring_hold.mk

# ------------------------------------------------------------------------------
# Parts
# ------------------------------------------------------------------------------

# GRADE is hold_lanes4, hold_lanes6 or hold_lanes8. The base of the four- and
# six-lane parts is their release 1.5 change, and that of the derivative its
# release 1.6 layout.
HOLD_BASE  = $(patsubst hold_%,%,$(GRADE))
HOLD_START = $(if $(filter lanes8,$(HOLD_BASE)),build/lanes8/flow,build/eco_$(HOLD_BASE)/metal)
HOLD_SYNTH = $(if $(filter lanes8,$(HOLD_BASE)),build/lanes8/synth,build/eco_$(HOLD_BASE)/synth)

.PHONY: hold-synth hold-metal hold-prove
hold-synth: hold-rtl
	$(MAKE) --no-print-directory GRADE=$(GRADE) hold-synth-stage

hold-metal: hold-synth
	$(MAKE) --no-print-directory GRADE=$(GRADE) hold-metal-stage

# ------------------------------------------------------------------------------
# Reference netlist
# ------------------------------------------------------------------------------

# The patched RTL is synthesized like the base part's netlist, so that the
# operators are built as they were. The release 1.5 reference wrote its
# choices beside it. The derivative's release synthesis wrote none, so its
# RTL is synthesized again first, which must give its netlist exactly.
HOLD_BASE_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lanes8.json"))["files"]))' 2> /dev/null)
HOLD_CHOICES_KEY  = $(call key,hold-choices,designs/lanes8.json $(HOLD_BASE_FILES) $(SDC_FILES) $(SYNTHESIS_INPUTS) $(ECO_SYNTHESIS_INPUTS))
HOLD_CHOICES_DIR  = build/$(GRADE)/synth/choices-$(HOLD_CHOICES_KEY)
HOLD_CHOICES      = $(if $(filter lanes8,$(HOLD_BASE)),$(HOLD_CHOICES_DIR)/choices.txt,$(dir $(realpath $(HOLD_SYNTH)/$(DESIGN).v))choices.txt)
# The derivative's choices are keyed by their folder, since the file comes
# into being within the same make.
HOLD_LIKE_KEY     = $(call key,hold-like $(HOLD_CHOICES),$(DESIGN_FILE) $(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_INPUTS) \
                      $(ECO_SYNTHESIS_INPUTS) $(filter-out $(HOLD_CHOICES_DIR)/%,$(HOLD_CHOICES)))
HOLD_LIKE_DIR     = build/$(GRADE)/synth/like-$(HOLD_LIKE_KEY)

.PHONY: hold-synth-stage
hold-synth-stage: $(HOLD_LIKE_DIR)/done

$(HOLD_CHOICES_DIR)/done: SYNTHESIS_THREADS = $(HOLD_THREADS)
$(HOLD_CHOICES_DIR)/done:
	rm -rf $(HOLD_CHOICES_DIR) && mkdir -p $(HOLD_CHOICES_DIR)
	$(call synthesize_like,$(HOLD_CHOICES_DIR),constraints/func.sdc,$(HOLD_BASE_FILES),)
	cmp $(HOLD_CHOICES_DIR)/$(DESIGN).v $(HOLD_SYNTH)/$(DESIGN).v
	touch $@

$(HOLD_LIKE_DIR)/done: SYNTHESIS_THREADS = $(HOLD_THREADS)
$(HOLD_LIKE_DIR)/done: $(if $(filter lanes8,$(HOLD_BASE)),$(HOLD_CHOICES_DIR)/done)
	rm -rf $(HOLD_LIKE_DIR) && mkdir -p $(HOLD_LIKE_DIR)
	$(call synthesize_like,$(HOLD_LIKE_DIR),constraints/func.sdc,$(RTL_FILES),$(HOLD_CHOICES))
	ln -sfn $(notdir $(HOLD_LIKE_DIR))/$(DESIGN).v build/$(GRADE)/synth/$(DESIGN).v
	touch $@

# ------------------------------------------------------------------------------
# Metal change on the released layout
# ------------------------------------------------------------------------------

# As the release 1.5 stage: map, rewire, route the changed nets with every
# other wire held, splice, extract, time and write the GDS. Its base is the
# part's released database, and its spare list carries the base's forward.
HOLD_METAL_INPUTS = eco/ring_hold.gates scripts/hold_map.py scripts/eco_map.py scripts/netlist.py \
                    scripts/def_splice.py flow/metal_eco.tcl flow/metal_route.tcl flow/metal_final.tcl \
                    flow/metal_paths.tcl $(FLOW_COMMON) flow/read_cells.tcl flow/extract.tcl flow/timing.tcl \
                    flow/reports.tcl flow/gds.py tools/ring_hold.mk tools/pinned_stage.tcl
HOLD_METAL_KEY    = $(call key,hold-metal-$(realpath $(HOLD_START)/final.odb),$(HOLD_METAL_INPUTS))
HOLD_METAL_DIR    = build/$(GRADE)/metal-$(HOLD_METAL_KEY)
HOLD_BASE_SPARES  = $(wildcard $(HOLD_START)/spares_used.tsv)

.PHONY: hold-metal-stage
hold-metal-stage: $(HOLD_METAL_DIR)/done

$(HOLD_METAL_DIR)/done:
	rm -rf $(HOLD_METAL_DIR) && mkdir -p $(HOLD_METAL_DIR)
	$(PYTHON) scripts/hold_map.py --def $(HOLD_START)/final.def --netlist $(HOLD_START)/$(DESIGN).v \
	    --change eco/ring_hold.gates --grade $(HOLD_BASE) $(addprefix --spares-used ,$(HOLD_BASE_SPARES)) \
	    --out $(HOLD_METAL_DIR) > $(HOLD_METAL_DIR)/map.log
	mv $(HOLD_METAL_DIR)/changed_nets.txt $(HOLD_METAL_DIR)/changed_nets_mapped.txt
	ECO_CONNECTIONS=$(HOLD_METAL_DIR)/connections.tsv \
	    $(call hold_layout_stage,flow/metal_eco.tcl,$(HOLD_METAL_DIR),$(HOLD_START)/final.odb)
	sed '/^#/d' $(HOLD_METAL_DIR)/changed_nets_mapped.txt > $(HOLD_METAL_DIR)/mapped.lst
	sed '/^#/d' $(HOLD_METAL_DIR)/changed_nets.txt > $(HOLD_METAL_DIR)/edited.lst
	diff $(HOLD_METAL_DIR)/mapped.lst $(HOLD_METAL_DIR)/edited.lst
	ECO_CHANGED_NETS=$(HOLD_METAL_DIR)/route_nets.txt \
	    $(call hold_layout_stage,flow/metal_route.tcl,$(HOLD_METAL_DIR),$(HOLD_METAL_DIR)/rewired.def)
	$(PYTHON) scripts/def_splice.py --layout $(HOLD_METAL_DIR)/rewired.def --routed $(HOLD_METAL_DIR)/routed.def \
	    --nets $(HOLD_METAL_DIR)/route_nets.txt -o $(HOLD_METAL_DIR)/final.def
	$(call hold_layout_stage,flow/metal_final.tcl,$(HOLD_METAL_DIR),$(HOLD_METAL_DIR)/final.def)
	EXTRACT_DEF=$(HOLD_METAL_DIR)/final.def EXTRACT_PREFIX=$(HOLD_METAL_DIR)/final \
	    $(HOLD_OPENROAD) -no_init -no_splash -exit flow/extract.tcl > $(HOLD_METAL_DIR)/final_extract.log 2>&1
	STAGE_PARASITICS=$(HOLD_METAL_DIR)/final \
	    $(call hold_layout_stage,flow/timing.tcl,$(HOLD_METAL_DIR),$(HOLD_METAL_DIR)/final.odb)
	mkdir -p $(HOLD_METAL_DIR)/base
	ECO_CONNECTIONS=$(HOLD_METAL_DIR)/connections.tsv STAGE_PARASITICS=$(HOLD_METAL_DIR)/final \
	    $(call hold_layout_stage,flow/metal_paths.tcl,$(HOLD_METAL_DIR),$(HOLD_METAL_DIR)/final.odb)
	ECO_CONNECTIONS=$(HOLD_METAL_DIR)/connections.tsv STAGE_PARASITICS=$(dir $(realpath $(HOLD_START)/final.odb))final \
	    $(call hold_layout_stage,flow/metal_paths.tcl,$(HOLD_METAL_DIR)/base,$(HOLD_START)/final.odb)
	$(PYTHON) flow/gds.py $(HOLD_METAL_DIR)/final.def $(HOLD_METAL_DIR)/final.gds > $(HOLD_METAL_DIR)/gds.log 2>&1
	ln -sfn $(notdir $(HOLD_METAL_DIR)) build/$(GRADE)/metal
	touch $@

# ------------------------------------------------------------------------------
# Equivalence of the changed layout
# ------------------------------------------------------------------------------

# The rewired netlist against the patched RTL synthesized like the base
hold-prove:
	$(call hold_prove,build/$(GRADE)/prove,build/$(GRADE)/metal/$(DESIGN).v,build/$(GRADE)/synth/$(DESIGN).v)

# The released layout of the part, which still answers revision 1, must be
# refused against the same reference.
.PHONY: hold-prove-refuse
hold-prove-refuse:
	if $(MAKE) --no-print-directory hold-prove-base > build/$(GRADE)/prove_refuse.log 2>&1; then \
	    echo "hold-prove-refuse: the released layout passed"; exit 1; fi
	echo "hold-prove-refuse: the released layout refused"; grep -h "Verdict" build/$(GRADE)/prove_refuse/eqcheck.log

.PHONY: hold-prove-base
hold-prove-base:
	$(call hold_prove,build/$(GRADE)/prove_refuse,$(HOLD_START)/$(DESIGN).v,build/$(GRADE)/synth/$(DESIGN).v)

# ------------------------------------------------------------------------------
# Hand-off of the changed layout
# ------------------------------------------------------------------------------

# As for the release 1.5 change: views of each corner, the spare list with
# the used cells marked, the mask list against the part's released GDS and
# the change list with the pins that the change moved.
HOLD_VIEWS   = build/$(GRADE)/metal/views
HOLD_HANDOFF = build/$(GRADE)/handoff
HOLD_PURPOSE = ties the reset pins of the ring node's held request word inactive and steps GRADE to revision 2

.PHONY: hold-views hold-handoff
hold-views:
	rm -rf $(HOLD_VIEWS) && mkdir -p $(HOLD_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	    cp build/$(GRADE)/metal/final_$$corner.spef $(HOLD_VIEWS)/$(DESIGN)_$$corner.spef; \
	    STAGE_CORNER=$$corner $(call hold_layout_stage,flow/views.tcl,$(HOLD_VIEWS),build/$(GRADE)/metal/final.odb) \
	    || exit 1; mv $(HOLD_VIEWS)/views.log $(HOLD_VIEWS)/views_$$corner.log; done

hold-handoff:
	rm -rf $(HOLD_HANDOFF) && mkdir -p $(HOLD_HANDOFF)
	cp build/$(GRADE)/metal/final.gds $(HOLD_HANDOFF)/$(DESIGN).gds
	cp build/$(GRADE)/metal/$(DESIGN).v $(HOLD_HANDOFF)/$(DESIGN).v
	$(if $(wildcard $(HOLD_VIEWS)/$(DESIGN).lef),cp $(HOLD_VIEWS)/$(DESIGN).lef $(HOLD_VIEWS)/$(DESIGN)_* $(HOLD_HANDOFF)/)
	$(PYTHON) scripts/spare_list.py build/$(GRADE)/metal/final.def --spares-used build/$(GRADE)/metal/spares_used.tsv \
	    -o $(HOLD_HANDOFF)/$(DESIGN)_spares.tsv
	$(MAKE) --no-print-directory mask-list MASK_BASE=$(HOLD_START)/final.gds MASK_CHANGED=build/$(GRADE)/metal/final.gds \
	    MASK_OUT=$(HOLD_HANDOFF)/$(DESIGN)_masks.rst
	$(PYTHON) scripts/change_list.py --spares-used build/$(GRADE)/metal/spares_used.tsv \
	    --changed-nets build/$(GRADE)/metal/changed_nets.txt --masks $(HOLD_HANDOFF)/$(DESIGN)_masks.rst \
	    --connections build/$(GRADE)/metal/connections.tsv --purpose "$(HOLD_PURPOSE)" \
	    --grade $(HOLD_BASE) -o $(HOLD_HANDOFF)/$(DESIGN)_change.rst

# ------------------------------------------------------------------------------
# Held word at the top level
# ------------------------------------------------------------------------------

# The case held_word puts a ring reset just after bus_req in every phase of
# clk against ring_clk. The release 1.5 RTL loses the write where the reset
# comes before the register file takes it, and the change must not.
.PHONY: held-word-check
held-word-check: eco-rtl hold-rtl
	$(PYTHON) scripts/bench_case.py --design designs/hold_lanes6.json --case held_word \
	    --simulate "$(GATE_SIMULATE)" --out build/held_word/hold_lanes6
	$(PYTHON) scripts/bench_case.py --design designs/eco_lanes6.json --case held_word \
	    --simulate "$(GATE_SIMULATE)" --expect fail --fail-line "read of 80" --out build/held_word/eco_lanes6

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Each part is signed off beside the lock with its own configuration, then
# the own checks that apply to a metal change run on the changed layout. The
# IR check at the workload and at the highest power needs the part's power
# table, which is not built for these parts.
HOLD_CONFIG  = $(if $(filter lanes8,$(HOLD_BASE)),signoff/ganga_eq_hold_lanes8.toml,signoff/ganga_eq_hold.toml -D grade=$(HOLD_BASE))
HOLD_BASE_CONFIG = $(if $(filter lanes8,$(HOLD_BASE)),signoff/ganga_eq_lanes8.toml,signoff/ganga_eq_eco.toml)
HOLD_CHAINS  = $(if $(filter lanes8,$(HOLD_BASE)),build/lanes8/flow/scan_chains.stil,build/$(HOLD_BASE)/flow/scan_chains.stil)
HOLD_OWN_CHECKS := shift-sim reset-sim clock-tree hold-area
HOLD_CHECK_VARIABLES = GRADE=$(HOLD_BASE) FINAL_DEF=build/$(GRADE)/metal/final.def \
    FINAL_NETLIST=build/$(GRADE)/metal/$(DESIGN).v FINAL_SPEF_SLOW=build/$(GRADE)/metal/final_slow.spef \
    FINAL_SPEF_TYP=build/$(GRADE)/metal/final_typ.spef FINAL_SPEF_FAST=build/$(GRADE)/metal/final_fast.spef \
    FINAL_CHAINS=$(HOLD_CHAINS) SYNTH_NETLIST=build/$(GRADE)/synth/$(DESIGN).v \
    SIGNOFF_REPORT=build/$(GRADE)/signoff/report.json CHECK_OUT=build/$(GRADE)/checks

.PHONY: hold-signoff-grade hold-own-checks
hold-signoff-grade: hold-metal
	status=0; \
	$(MAKE) --no-print-directory GRADE=$(GRADE) hold-prove || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE) hold-views hold-handoff || status=1; \
	$(SIGNOFF) run $(HOLD_CONFIG) --out build/$(GRADE)/signoff $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory GRADE=$(GRADE) hold-own-checks || status=1; \
	exit $$status

# The derivative has a settings file and a pin table of its own.
HOLD_SETTINGS = --settings flow/settings.tcl $(addprefix --settings ,$(wildcard flow/$(HOLD_BASE).tcl))
HOLD_PINS     = $(firstword $(wildcard flow/pins_$(HOLD_BASE).tsv) flow/pins.tsv)

hold-own-checks:
	$(PYTHON) scripts/check_floorplan.py --netlist build/$(HOLD_BASE)/synth/$(DESIGN).v $(HOLD_SETTINGS) \
	    --chains $(HOLD_CHAINS) --signoff $(HOLD_BASE_CONFIG) --grade $(HOLD_BASE) --pending signoff/pending \
	    --pins $(HOLD_PINS) --spares-used build/$(GRADE)/metal/spares_used.tsv --def build/$(GRADE)/metal/final.def
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(HOLD_OWN_CHECKS)" $(HOLD_CHECK_VARIABLES)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

.PHONY: hold-picture
hold-picture: build/$(GRADE)/metal/done flow/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=metal_change STAGE_DEF=build/$(GRADE)/metal/final.def \
	    PICTURE_OUT=build/$(GRADE)/metal METAL_CHANGED_NETS=build/$(GRADE)/metal/changed_nets.txt \
	    $(OPENROAD) -no_init -threads 4 -exit flow/pictures.tcl > build/$(GRADE)/metal/picture.log 2>&1
	cp build/$(GRADE)/metal/metal_change.png build/$(GRADE)/metal_change.png
