# ==============================================================================
# tools.mk                      Tool commands behind the make targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTHESIS_THREADS ?= 4
SYNTHESIS_INPUTS  := tools/synth.tcl tools/tools.mk

# The RTL is copied first, so that the equivalence reference is built from
# exactly the text that was synthesized.
# $(1) folder, $(2) constraints, $(3) further settings, such as
# SYNTH_KEEP_MODULES=1 for the area census
define synthesize
	mkdir -p $(1)/rtl && cp $(RTL_FILES) $(1)/rtl/
	DESIGN=$(DESIGN) SYNTH_DIR=$(1) SYNTH_SDC=$(2) RTL_DEFINES="$(RTL_DEFINES)" $(3) \
	    RTL_FILES="$(addprefix $(1)/rtl/,$(notdir $(RTL_FILES)))" SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	    gatesyn tools/synth.tcl > $(1)/synth.log 2>&1
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(1) stage script, $(2) folder, $(3) input database or netlist
define layout_stage
	STAGE_DIR=$(2) STAGE_INPUT=$(3) STAGE_NETLIST=$(3) \
	    laypnr -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

SRAM_LIBS = $(foreach master,RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
EQUIVALENCE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIBS)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIVALENCE_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)')))

EQUIVALENCE_INPUTS := tools/eqcheck.yaml tools/without_scan_outputs.tcl tools/tools.mk

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with reference, netlist and stages one level below.
# $(1) folder, $(2) placed netlist, $(3) synthesis folder
define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	gatesyn ref --top $(DESIGN) $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) $(addprefix -D ,$(RTL_DEFINES)) \
	    --remove-port scan_out --findings $(1)/ref/findings.txt \
	    -o $(1)/ref/$(DESIGN).v $(addprefix $(3)/rtl/,$(notdir $(RTL_FILES))) > $(1)/ref.log 2>&1
	STAGE_INPUT=$(2) STAGE_DIR=$(1)/net laypnr -exit tools/without_scan_outputs.tcl > $(1)/net.log 2>&1
	cp -r $(3)/stages $(1)/st
	sed -e 's|@DESIGN@|$(DESIGN)|g' -e "s|@LIBS@|$(EQUIVALENCE_LIST)|" \
	    tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef

# ------------------------------------------------------------------------------
# Own sign-off checks
# ------------------------------------------------------------------------------

# Four-state simulation of a netlist on the kit's cell and SRAM models. The
# check scripts fill in {files} and {top}, and for the shift activity
# {activity}, {scope} and {start} (in ps).
GATE_SIMULATE  = poppy sim -nospecify -DFUNCTIONAL -f {files} --top {top} --seed 1 --threads 4 --build-threads 4
GATE_ACTIVITY  = --activity {activity} --activity-scope {scope} --activity-from {start}

# Timing and power of a layout, from OpenROAD Tcl
ANALYSIS_SHELL = laypnr -exit

# ------------------------------------------------------------------------------
# Unit testbenches
# ------------------------------------------------------------------------------

# The unit benches' make includes run each bench in this simulator and in
# Verilator.
SIM = poppy sim
