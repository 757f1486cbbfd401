# ============================================================================
# cases.mk               Bench cases generated from the reference model
# ============================================================================

CASES_DIR    := tests/cases
CASES_PYTHON ?= python3
CASES_CHECK  ?= build/bench/cases-check

.PHONY: cases cases-check

cases:
	$(CASES_PYTHON) model/make_cases.py --out $(CASES_DIR)

# The committed cases must be exactly what the model and generator give now.
# Other files share the folder, so only the two kinds of case file are compared.
cases-check:
	@rm -rf $(CASES_CHECK)
	@mkdir -p $(CASES_CHECK)
	$(CASES_PYTHON) model/make_cases.py --out $(CASES_CHECK) > /dev/null
	@status=0; \
	for file in $(CASES_CHECK)/*.hex; do \
	    cmp -s $$file $(CASES_DIR)/$$(basename $$file) \
	        || { echo "cases-check: $(CASES_DIR)/$$(basename $$file) differs from the generator"; status=1; }; \
	done; \
	for file in $(CASES_DIR)/*.script.hex $(CASES_DIR)/*.expect.hex; do \
	    test -f $(CASES_CHECK)/$$(basename $$file) \
	        || { echo "cases-check: $$file is not generated"; status=1; }; \
	done; \
	test $$status = 0
	@echo "cases-check: committed cases match the generator"
