# Tape-out base with spare cells: release 1.1's function at 900 MHz on
# release 1.0's outline, pins, grid and constraints
#
# The netlist is release 1.1's synthesis (make eco1-synth), laid out by the
# flow of release 1.0 in its own folder with the settings in
# spare/settings.tcl, which turn on the spare clusters and keep the port
# buffers.

SPARE_DIR := $(BUILD)/spare
SPARE_FLOW := $(SPARE_DIR)/flow
SPARE_SETTINGS := spare/settings.tcl

# The flow's own rules, run on the level's folder, netlist and settings
SPARE_MAKE = $(MAKE) FLOW_DIR=$(SPARE_FLOW) SYNTH_NETLIST=$(ECO1_SYN)/rba.v \
  SDC_DIR=constraints FLOW_SETTINGS=$(SPARE_SETTINGS)

# The spare step is an input of this level's placement only
$(SPARE_FLOW)/5_place.md5: flow/spares.tcl

.PHONY: spare-floorplan spare-place spare-cts spare-route spare-final

spare-floorplan: $(ECO1_SYN)/rba.v
	$(SPARE_MAKE) floorplan
spare-place: $(ECO1_SYN)/rba.v
	$(SPARE_MAKE) place
spare-cts: $(ECO1_SYN)/rba.v
	$(SPARE_MAKE) cts
spare-route: $(ECO1_SYN)/rba.v
	$(SPARE_MAKE) route
spare-final: $(ECO1_SYN)/rba.v
	$(SPARE_MAKE) final

# Setup and hold by path class on the routed layout, with release 1.0's
# constraints
.PHONY: spare-timing-classes

spare-timing-classes:
	$(MAKE) timing-classes TIMING_SDC_DIR=constraints TIMING_DEF=$(SPARE_FLOW)/6_final.def \
	  TIMING_SPEF=$(SPARE_FLOW)/6_final.spef TIMING_DIR=$(SPARE_DIR)/timing

# Layout picture for the documents, cut to eight colours
.PHONY: spare-picture

spare-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SPARE_FLOW)/6_final.def PICTURE=$(SPARE_FLOW)/6_final.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/picture.tcl
	convert $(SPARE_FLOW)/6_final.png -resize 75% -colors 8 doc/layout_spare.png
