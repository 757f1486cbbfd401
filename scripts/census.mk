# ==============================================================================
# census.mk                     Load-enable census for clock gating
# ==============================================================================

PYTHON ?= python3
GRADE  ?= lanes6

.PHONY: enable-census

# ------------------------------------------------------------------------------
# Census
# ------------------------------------------------------------------------------

CENSUS_OUT  ?= build/$(GRADE)/census
CENSUS_WORK ?= build/$(GRADE)/census-work
CENSUS_TEST ?= workload
CENSUS_JOBS ?= 4

enable-census:
	mkdir -p $(CENSUS_OUT) $(CENSUS_WORK)
	$(PYTHON) scripts/enable_census.py --grade $(GRADE) --test $(CENSUS_TEST) --jobs $(CENSUS_JOBS) \
	    --out $(CENSUS_OUT) --work $(CENSUS_WORK) > $(CENSUS_OUT)/census.log 2>&1; \
	    status=$$?; cat $(CENSUS_OUT)/census.log; exit $$status
