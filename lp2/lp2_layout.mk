# Layout of release 5.2: release 5.1's flow and settings on 5.2's netlist, with
# 1.0's outline, pins, grid and constraints and the 56 spare clusters

# The flow's own rules, run on the level's folder, netlist and settings
LP2_MAKE = $(MAKE) FLOW_DIR=$(LP2_FLOW) SYNTH_NETLIST=$(LP2_SYN)/rba.v \
  SDC_DIR=constraints FLOW_SETTINGS=$(LP2_SETTINGS)

# The spare step is an input of this level's placement only
$(LP2_FLOW)/5_place.md5: flow/spares.tcl

.PHONY: lp2-floorplan lp2-place lp2-cts lp2-route lp2-final

lp2-floorplan: $(LP2_SYN)/rba.v
	$(LP2_MAKE) floorplan
lp2-place: $(LP2_SYN)/rba.v
	$(LP2_MAKE) place
lp2-cts: $(LP2_SYN)/rba.v
	$(LP2_MAKE) cts
lp2-route: $(LP2_SYN)/rba.v
	$(LP2_MAKE) route
lp2-final: $(LP2_SYN)/rba.v
	$(LP2_MAKE) final

# Spare cells by the tape-out base's rules, at placement and on the final
# layout
.PHONY: lp2-check-spares-place lp2-check-spares-final

lp2-check-spares-place:
	$(MAKE) --no-print-directory spare-check-place SPARE_CHECK_DEF=$(LP2_FLOW)/5_place.def \
	  SPARE_CHECK_DIR=$(LP2_DIR)/spare_check_place
lp2-check-spares-final:
	$(MAKE) --no-print-directory spare-check-place SPARE_CHECK_DEF=$(LP2_FLOW)/6_final.def \
	  SPARE_CHECK_DIR=$(LP2_DIR)/spare_check_final

# Power of the workload by estimate, at placement and after the clock tree
# on global routes, before the layout is routed in detail
.PHONY: lp2-power-place lp2-power-groute lp2-power-final

lp2-power-place lp2-power-groute lp2-power-final: lp2-power-%: $(LP2_DIR)/design.json
	$(MAKE) --no-print-directory power-estimate POWER_FLOW_DIR=$(LP2_FLOW) POWER_STAGE=$* \
	  POWER_SOURCES=$(LP2_SRC) POWER_DIR=$(LP2_DIR)/power_$*

# Setup and hold by path class on the routed layout
.PHONY: lp2-timing-classes lp2-picture

lp2-timing-classes:
	$(MAKE) timing-classes TIMING_SDC_DIR=constraints TIMING_DEF=$(LP2_FLOW)/6_final.def \
	  TIMING_SPEF=$(LP2_FLOW)/6_final.spef TIMING_DIR=$(LP2_DIR)/timing

# Layout picture for the documents, cut to eight colours
lp2-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP2_FLOW)/6_final.def PICTURE=$(LP2_FLOW)/6_final.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/picture.tcl
	convert $(LP2_FLOW)/6_final.png -resize 75% -colors 8 doc/layout_lp2.png
