# ==============================================================================
# pictures.mk                   Floorplan, clock tree and congestion pictures
# ==============================================================================

# The stage folders come from the Makefile, so it includes this file after
# them. Any layout can be drawn by naming its files on the command line.
PICTURE_OUT      ?= $(BUILD)/pictures
PICTURE_THREADS  ?= 4
PLACE_DEF        ?= $(PLACE_DIR)/place.def
CTS_DEF          ?= $(CTS_DIR)/cts.def
ROUTE_DEF        ?= $(ROUTE_DIR)/route.def
FINAL_DEF        ?= $(ECO_DIR)/final.def
ROUTE_CONGESTION ?= $(dir $(ROUTE_DEF))congestion.rpt
OPENROAD         ?= openroad

PICTURE_INPUTS := flow/pictures.tcl flow/read_cells.tcl flow/settings.tcl

.PHONY: pictures

pictures: $(PICTURE_OUT)/floorplan.png $(PICTURE_OUT)/clock_tree.png $(PICTURE_OUT)/congestion.png \
    $(PICTURE_OUT)/spares.png

# $(1) picture, $(2) layout
define draw_picture
	mkdir -p $(PICTURE_OUT)
	QT_QPA_PLATFORM=offscreen PICTURE=$(1) STAGE_DEF=$(2) PICTURE_OUT=$(PICTURE_OUT) \
	    ROUTE_CONGESTION=$(ROUTE_CONGESTION) \
	    $(OPENROAD) -no_init -threads $(PICTURE_THREADS) -exit flow/pictures.tcl \
	    > $(PICTURE_OUT)/$(1).log 2>&1 || { tail -20 $(PICTURE_OUT)/$(1).log; exit 1; }
	tail -1 $(PICTURE_OUT)/$(1).log
endef

$(PICTURE_OUT)/floorplan.png: $(PLACE_DEF) $(PICTURE_INPUTS)
	$(call draw_picture,floorplan,$(PLACE_DEF))

$(PICTURE_OUT)/spares.png: $(PLACE_DEF) $(PICTURE_INPUTS)
	$(call draw_picture,spares,$(PLACE_DEF))

$(PICTURE_OUT)/clock_tree.png: $(FINAL_DEF) $(PICTURE_INPUTS)
	$(call draw_picture,clock_tree,$(FINAL_DEF))

# The route stage's report is optional, and the picture says whether it was
# found.
$(PICTURE_OUT)/congestion.png: $(CTS_DEF) $(wildcard $(ROUTE_CONGESTION)) $(PICTURE_INPUTS)
	$(call draw_picture,congestion,$(CTS_DEF))
