# Layout of release 5.0: the tape-out base's flow on 5.0's netlist, with
# 1.0's outline, pins, grid and constraints and the 56 spare clusters

# The flow's own rules, run on the level's folder, netlist and settings
LP_MAKE = $(MAKE) FLOW_DIR=$(LP_FLOW) SYNTH_NETLIST=$(LP_SYN)/rba.v \
  SDC_DIR=constraints FLOW_SETTINGS=$(LP_SETTINGS)

# The spare step is an input of this level's placement only
$(LP_FLOW)/5_place.md5: flow/spares.tcl

.PHONY: lp-floorplan lp-place lp-cts lp-route lp-final

lp-floorplan: $(LP_SYN)/rba.v
	$(LP_MAKE) floorplan
lp-place: $(LP_SYN)/rba.v
	$(LP_MAKE) place
lp-cts: $(LP_SYN)/rba.v
	$(LP_MAKE) cts
lp-route: $(LP_SYN)/rba.v
	$(LP_MAKE) route
lp-final: $(LP_SYN)/rba.v
	$(LP_MAKE) final

# Spare cells by the tape-out base's rules, at placement and on the final
# layout
.PHONY: lp-check-spares-place lp-check-spares-final

lp-check-spares-place:
	$(MAKE) --no-print-directory spare-check-place SPARE_CHECK_DEF=$(LP_FLOW)/5_place.def \
	  SPARE_CHECK_DIR=$(LP_DIR)/spare_check_place
lp-check-spares-final:
	$(MAKE) --no-print-directory spare-check-place SPARE_CHECK_DEF=$(LP_FLOW)/6_final.def \
	  SPARE_CHECK_DIR=$(LP_DIR)/spare_check_final

# Power of the workload by estimate, at placement and after the clock tree
# on global routes, before the layout is routed in detail
.PHONY: lp-power-place lp-power-groute lp-power-final

lp-power-place lp-power-groute lp-power-final: lp-power-%: $(LP_DIR)/design.json
	$(MAKE) --no-print-directory power-estimate POWER_FLOW_DIR=$(LP_FLOW) POWER_STAGE=$* \
	  POWER_SOURCES=$(LP_SRC) POWER_DIR=$(LP_DIR)/power_$*

# Setup and hold by path class on the routed layout
.PHONY: lp-timing-classes lp-picture

lp-timing-classes:
	$(MAKE) timing-classes TIMING_SDC_DIR=constraints TIMING_DEF=$(LP_FLOW)/6_final.def \
	  TIMING_SPEF=$(LP_FLOW)/6_final.spef TIMING_DIR=$(LP_DIR)/timing

# Layout picture for the documents, cut to eight colours
lp-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LP_FLOW)/6_final.def PICTURE=$(LP_FLOW)/6_final.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/picture.tcl
	convert $(LP_FLOW)/6_final.png -resize 75% -colors 8 doc/layout_lp.png
