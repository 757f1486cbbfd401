# ==============================================================================
# lanes8.mk                     Eight-lane derivative of release 1.6
# ==============================================================================

.PHONY: lanes8-rtl lanes8 lanes8-synth

# ------------------------------------------------------------------------------
# Source
# ------------------------------------------------------------------------------

# The derivative's RTL is a copy of the release RTL with the grade-register
# patch of release 1.5 and then the derivative's own patches, in name order.
LANES8_RTL_DIR := build/lanes8/rtl
LANES8_PATCHES := $(sort $(wildcard derivative/*.patch))

# The copy is keyed on the content of the RTL and the patches, as the stages
# are, so that a patch restored with an older date still rebuilds it.
LANES8_RTL_KEY := $(call key,lanes8-rtl,eco/grade_register.patch $(LANES8_PATCHES) $(sort $(wildcard rtl/*.sv)))

lanes8-rtl: $(LANES8_RTL_DIR)/done-$(LANES8_RTL_KEY)

$(LANES8_RTL_DIR)/done-$(LANES8_RTL_KEY):
	rm -rf $(LANES8_RTL_DIR) && mkdir -p $(LANES8_RTL_DIR)
	cp rtl/*.sv $(LANES8_RTL_DIR)/
	patch --quiet --no-backup-if-mismatch -d $(dir $(LANES8_RTL_DIR)) -p0 < eco/grade_register.patch
	for file in $(LANES8_PATCHES); do \
	    patch --quiet --no-backup-if-mismatch -d $(dir $(LANES8_RTL_DIR)) -p0 < $$file || exit 1; done
	touch $@

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The copy must exist before make reads the stage keys, so each target runs
# a second make once the copy is made.
lanes8-synth: lanes8-rtl
	$(MAKE) --no-print-directory GRADE=lanes8 synth

lanes8: lanes8-rtl
	$(MAKE) --no-print-directory GRADE=lanes8 gds
