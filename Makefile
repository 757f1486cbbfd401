# ==============================================================================
# Makefile                      Build of ganga_eq from RTL to placement
# ==============================================================================

DESIGN   := ganga_eq
SIGNOFF  ?= signoff
OPENROAD ?= openroad
PYTHON   ?= python3

include tools/tools.mk

.PHONY: synth floorplan place picture ci-flow eqcheck early check-floorplan
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(SDC_FILES)

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# Each stage builds in a folder named by a hash of its inputs' content and of
# the key of the stage before it, so a rerun starts at the first stage whose
# inputs changed.
key = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c1-12)

SYNTH_KEY := $(call key,synth,$(RTL_FILES) $(SDC_FILES) $(SYNTHESIS_INPUTS))
FLOOR_KEY := $(call key,$(SYNTH_KEY),$(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl)
PLACE_KEY := $(call key,$(FLOOR_KEY),$(FLOW_COMMON) flow/place.tcl flow/scan.tcl)

SYNTH_DIR := build/synth/$(SYNTH_KEY)
FLOOR_DIR := build/flow/floorplan-$(FLOOR_KEY)
PLACE_DIR := build/flow/place-$(PLACE_KEY)
CHECK_KEY := $(call key,$(PLACE_KEY),flow/checks.tcl)
EQUIV_KEY := $(call key,$(PLACE_KEY),$(EQUIVALENCE_INPUTS))

CHECK_DIR := build/flow/check-$(CHECK_KEY)
EQUIV_DIR := build/flow/equivalence-$(EQUIV_KEY)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DIR)/done

$(SYNTH_DIR)/done:
	@test -n "$(RTL_FILES)" || { echo "no RTL"; exit 1; }
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc)
	ln -sfn $(SYNTH_KEY)/$(DESIGN).v build/synth/$(DESIGN).v
	touch $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

floorplan: $(FLOOR_DIR)/done

$(FLOOR_DIR)/done: $(SYNTH_DIR)/done
	rm -rf $(FLOOR_DIR) && mkdir -p $(FLOOR_DIR)
	$(call layout_stage,flow/floorplan.tcl,$(FLOOR_DIR),$(SYNTH_DIR)/$(DESIGN).v)
	ln -sfn $(notdir $(FLOOR_DIR))/floorplan.def build/flow/floorplan.def
	touch $@

place: $(PLACE_DIR)/done

$(PLACE_DIR)/done: $(FLOOR_DIR)/done
	rm -rf $(PLACE_DIR) && mkdir -p $(PLACE_DIR)
	$(call layout_stage,flow/place.tcl,$(PLACE_DIR),$(FLOOR_DIR)/floorplan.odb)
	for file in place.def $(DESIGN).v scan_chains.stil; do \
	    ln -sfn $(notdir $(PLACE_DIR))/$$file build/flow/$$file; done
	touch $@

picture: build/flow/place.png

build/flow/place.png: $(PLACE_DIR)/done
	QT_QPA_PLATFORM=offscreen STAGE_DEF=$(PLACE_DIR)/place.def STAGE_IMAGE=$@ \
	    $(OPENROAD) -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

ci-flow: $(CHECK_DIR)/done

$(CHECK_DIR)/done: $(PLACE_DIR)/done
	rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	$(call layout_stage,flow/checks.tcl,$(CHECK_DIR),$(PLACE_DIR)/place.odb)
	touch $@

eqcheck: $(EQUIV_DIR)/done

$(EQUIV_DIR)/done: $(PLACE_DIR)/done
	$(call prove_equivalence,$(EQUIV_DIR),$(PLACE_DIR)/$(DESIGN).v,$(SYNTH_DIR))
	touch $@

early: $(PLACE_DIR)/done
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACE_DIR)/place.def -j 4 --out build/early/signoff

check-floorplan: $(PLACE_DIR)/done
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --netlist $(SYNTH_DIR)/$(DESIGN).v \
	    --settings flow/settings.tcl --chains $(PLACE_DIR)/scan_chains.stil --signoff signoff/$(DESIGN).toml
