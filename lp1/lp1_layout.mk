# Layout of release 5.1: release 5.0's flow and settings on 5.1's netlist, with
# 1.0's outline, pins, grid and constraints and the 56 spare clusters

# The flow's own rules, run on the level's folder, netlist and settings
LP1_MAKE = $(MAKE) FLOW_DIR=$(LP1_FLOW) SYNTH_NETLIST=$(LP1_SYN)/rba.v \
  SDC_DIR=constraints FLOW_SETTINGS=$(LP1_SETTINGS)

# The spare step is an input of this level's placement only
$(LP1_FLOW)/5_place.md5: flow/spares.tcl

.PHONY: lp1-floorplan lp1-place lp1-cts lp1-route lp1-final

lp1-floorplan: $(LP1_SYN)/rba.v
	$(LP1_MAKE) floorplan
lp1-place: $(LP1_SYN)/rba.v
	$(LP1_MAKE) place
lp1-cts: $(LP1_SYN)/rba.v
	$(LP1_MAKE) cts
lp1-route: $(LP1_SYN)/rba.v
	$(LP1_MAKE) route
lp1-final: $(LP1_SYN)/rba.v
	$(LP1_MAKE) final

# Spare cells by the tape-out base's rules, at placement and on the final
# layout
.PHONY: lp1-check-spares-place lp1-check-spares-final

lp1-check-spares-place:
	$(MAKE) --no-print-directory spare-check-place SPARE_CHECK_DEF=$(LP1_FLOW)/5_place.def \
	  SPARE_CHECK_DIR=$(LP1_DIR)/spare_check_place
lp1-check-spares-final:
	$(MAKE) --no-print-directory spare-check-place SPARE_CHECK_DEF=$(LP1_FLOW)/6_final.def \
	  SPARE_CHECK_DIR=$(LP1_DIR)/spare_check_final

# Power of the workload by estimate, at placement and after the clock tree
# on global routes, before the layout is routed in detail
.PHONY: lp1-power-place lp1-power-groute lp1-power-final

lp1-power-place lp1-power-groute lp1-power-final: lp1-power-%: $(LP1_DIR)/design.json
	$(MAKE) --no-print-directory power-estimate POWER_FLOW_DIR=$(LP1_FLOW) POWER_STAGE=$* \
	  POWER_SOURCES=$(LP1_SRC) POWER_DIR=$(LP1_DIR)/power_$*

# Setup and hold by path class on the routed layout
.PHONY: lp1-timing-classes lp1-picture

lp1-timing-classes:
	$(MAKE) timing-classes TIMING_SDC_DIR=constraints TIMING_DEF=$(LP1_FLOW)/6_final.def \
	  TIMING_SPEF=$(LP1_FLOW)/6_final.spef TIMING_DIR=$(LP1_DIR)/timing

# Layout picture for the documents, cut to eight colours
lp1-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP1_FLOW)/6_final.def PICTURE=$(LP1_FLOW)/6_final.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/picture.tcl
	convert $(LP1_FLOW)/6_final.png -resize 75% -colors 8 doc/layout_lp1.png
