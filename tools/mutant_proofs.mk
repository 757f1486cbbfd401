# ==============================================================================
# mutant_proofs.mk              Mutants proved in eqcheck against the RTL
# ==============================================================================

# The RTL is the reference (gatesyn ref) and the mutated copy is synthesized
# with its registers kept. A single module is compared where the mutant lies
# in it, with its top parameters given as -G. The verdict line and the exit
# status are written beside the log, and the exit status is left to the
# caller, since a refusal must show a difference.
# $(1) folder, $(2) module, $(3) RTL files, $(4) mutated RTL files,
# $(5) top parameters as NAME=VALUE
MUTANT_PROOF_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

define prove_module_mutant
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	gatesyn ref --top $(2) $(foreach parameter,$(5),-G "$(parameter)") --lib $(MUTANT_PROOF_LIB) --findings $(1)/ref/findings.txt \
	    -o $(1)/ref/$(2).v $(3) > $(1)/ref.log 2>&1
	gatesyn --top $(2) $(foreach parameter,$(5),-G "$(parameter)") --lib $(MUTANT_PROOF_LIB) --same-polarity --registers keep \
	    --threads 1 --stages $(1)/st -o $(1)/net/$(2).v $(4) > $(1)/net.log 2>&1
	sed -e 's|@TOP@|$(2)|g' -e "s|@LIBS@|'$(MUTANT_PROOF_LIB)'|" tools/mutant_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	grep 'Verdict:' $(1)/eqcheck.log | sed 's/.*\[eqcheck\] //' > $(1)/verdict
endef
