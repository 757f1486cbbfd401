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

# The patched RTL is synthesized afresh as its own grade, eco_lanes4 or
# eco_lanes6, with the release 1.4 script and constraints. The netlist is the
# equivalence reference of the rewired layout.
ECO_GRADE ?= lanes6

.PHONY: eco-synth
eco-synth: eco-rtl
	$(MAKE) --no-print-directory GRADE=eco_$(ECO_GRADE) synth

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
