# ==============================================================================
# views.mk                      Read-back of the hand-off views
# ==============================================================================

PYTHON         ?= python3
OPENROAD       ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: read-views read-views-refuse compare-grades-refuse

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The views that make handoff leaves, and the layout that they were written
# from. Both can be set on the command line, for example to a kept build.
HANDOFF_DIR ?= $(BUILD)/handoff
FINAL_DEF   ?= $(BUILD)/flow/final.def
VIEWS_OUT   ?= $(BUILD)/read_views
VIEWS_JOBS  ?= 4

READ_VIEWS = $(PYTHON) scripts/read_views.py --def $(FINAL_DEF) --jobs $(VIEWS_JOBS) --threads $(VIEWS_JOBS) \
    --openroad "$(OPENROAD) -no_init -exit" --klayout-python "$(KLAYOUT_PYTHON)"

# ------------------------------------------------------------------------------
# Read-back
# ------------------------------------------------------------------------------

read-views:
	$(READ_VIEWS) --handoff $(HANDOFF_DIR) --out $(VIEWS_OUT)

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# The bad sets are derived from HANDOFF_DIR. A refusal counts only with the
# failure that the case was made for, so that a crash does not pass for one.
# The timing models are refused in sets of their own, because the first set's
# functional SDC leaves no functional model to compare with. The shift and
# capture models share every arc and clock pin, so a shift model in the place
# of the capture model is known by its library name alone, and the arcs are
# tried on a functional model renamed as a shift model.
VIEWS_BAD     := $(VIEWS_OUT)/bad
MOVED_PIN     := view ganga_eq.lef: FAIL pin sym_valid: north edge in the LEF, east in the DEF
UNMATCHED_SDC := view ganga_eq_func.sdc: FAIL unmatched or refused name: [WARNING STA-0366] port 'smp_strobe' not found.
DROPPED_MODEL := view ganga_eq_mbist_typ.lib: FAIL no file $(VIEWS_BAD)/handoff_dropped/ganga_eq_mbist_typ.lib
SWAPPED_MODEL := view ganga_eq_capture_slow.lib: FAIL libraries ganga_eq_shift_slow, not ganga_eq_capture_slow
RENAMED_MODEL := view ganga_eq_shift_fast.lib: FAIL not a shift model:

# $(1) case, $(2) hand-off set, $(3) view kind, $(4) expected line
define views_refuse
	@$(READ_VIEWS) --handoff $(VIEWS_BAD)/$(2) --out $(VIEWS_BAD)/$(1) --views $(3) \
	    > $(VIEWS_BAD)/$(1).log 2>&1; status=$$?; cat $(VIEWS_BAD)/$(1).log; \
	    if [ $$status -ne 0 ] && grep -qF "$(4)" $(VIEWS_BAD)/$(1).log; then echo "read_views_bad $(1): refused as expected"; \
	    else echo "read_views_bad $(1): NOT refused as expected (exit $$status)"; exit 1; fi
endef

read-views-refuse:
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	$(PYTHON) tests/cases/read_views_bad/make_case.py --handoff $(HANDOFF_DIR) --out $(VIEWS_BAD)/handoff
	$(call views_refuse,lef,handoff,lef,$(MOVED_PIN))
	$(call views_refuse,sdc,handoff,sdc,$(UNMATCHED_SDC))
	$(PYTHON) tests/cases/read_views_bad/make_models.py --handoff $(HANDOFF_DIR) --out $(VIEWS_BAD)/handoff_dropped \
	    --drop mbist_typ
	$(call views_refuse,dropped,handoff_dropped,liberty,$(DROPPED_MODEL))
	$(PYTHON) tests/cases/read_views_bad/make_models.py --handoff $(HANDOFF_DIR) --out $(VIEWS_BAD)/handoff_swapped \
	    --replace capture_slow --by shift_slow
	$(call views_refuse,swapped,handoff_swapped,liberty,$(SWAPPED_MODEL))
	$(PYTHON) tests/cases/read_views_bad/make_models.py --handoff $(HANDOFF_DIR) --out $(VIEWS_BAD)/handoff_renamed \
	    --replace shift_fast --by fast --rename
	$(call views_refuse,renamed,handoff_renamed,liberty,$(RENAMED_MODEL))

# The grade comparison must refuse an abstract of this grade with sym_valid
# moved 10 um along its edge, and a spare-cell list with one cell moved by a
# site.
COMPARE_BAD   := $(VIEWS_OUT)/compare_bad
MOVED_ALONG   := FAIL pin sym_valid: Metal3 shape moved by (0, 10) um in moved.lef
MOVED_SPARE   := FAIL the spare lists differ in 2 rows

compare-grades-refuse:
	@rm -rf $(COMPARE_BAD) && mkdir -p $(COMPARE_BAD)
	$(PYTHON) tests/cases/compare_grades_bad/make_case.py --lef $(BUILD)/handoff/ganga_eq.lef --out $(COMPARE_BAD)
	@$(PYTHON) scripts/compare_grades.py --lef $(BUILD)/handoff/ganga_eq.lef $(COMPARE_BAD)/moved.lef \
	    --signoff signoff/ganga_eq.toml > $(COMPARE_BAD)/compare.log 2>&1; status=$$?; cat $(COMPARE_BAD)/compare.log; \
	    if [ $$status -ne 0 ] && grep -qF "$(MOVED_ALONG)" $(COMPARE_BAD)/compare.log; then \
	    echo "compare_grades_bad: refused as expected"; \
	    else echo "compare_grades_bad: NOT refused as expected (exit $$status)"; exit 1; fi
	awk 'BEGIN { FS = OFS = "\t" } !/^#/ && !moved { $$3 = sprintf("%.3f", $$3 + 0.48); moved = 1 } { print }' \
	    $(BUILD)/handoff/ganga_eq_spares.tsv > $(COMPARE_BAD)/moved_spares.tsv
	@$(PYTHON) scripts/compare_grades.py --lef $(BUILD)/handoff/ganga_eq.lef $(BUILD)/handoff/ganga_eq.lef \
	    --spares $(BUILD)/handoff/ganga_eq_spares.tsv $(COMPARE_BAD)/moved_spares.tsv \
	    --signoff signoff/ganga_eq.toml > $(COMPARE_BAD)/spares.log 2>&1; status=$$?; cat $(COMPARE_BAD)/spares.log; \
	    if [ $$status -ne 0 ] && grep -qF "$(MOVED_SPARE)" $(COMPARE_BAD)/spares.log; then \
	    echo "compare_grades_bad spares: refused as expected"; \
	    else echo "compare_grades_bad spares: NOT refused as expected (exit $$status)"; exit 1; fi
