# Clock tree, routing, ECO and the final views

FLOW_DIR ?= $(BUILD)/flow
ROUTE_THREADS ?= 8
PYTHON ?= python3

# Every stage from here times func and shift at SS and FF
TIMING_INPUTS := flow/setup.tcl flow/scenes.tcl flow/report_timing.tcl \
  $(SDC_DIR)/rba_func.sdc $(SDC_DIR)/rba_shift.sdc $(SDC_COMMON) $(FLOW_SETTINGS)

CTS_RESULTS := $(addprefix $(FLOW_DIR)/,6_cts.odb 6_cts_tree_timing.rpt 6_cts_timing.rpt)
ROUTE_RESULTS := $(addprefix $(FLOW_DIR)/,7_route.odb 7_route.def 7_groute_timing.rpt \
  7_groute_repaired_timing.rpt 7_route_timing.rpt)
ECO_RESULTS := $(addprefix $(FLOW_DIR)/,7_eco.odb 7_eco.def 7_eco_timing.rpt)
FINAL_RESULTS := $(addprefix $(FLOW_DIR)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final_timing.rpt)

.PHONY: cts route eco final gds

cts: $(CTS_RESULTS)
route: $(ROUTE_RESULTS)
eco: $(ECO_RESULTS)
final: $(FINAL_RESULTS) $(FLOW_DIR)/6_final.gds
gds: $(FLOW_DIR)/6_final.gds

# Clock tree
$(FLOW_DIR)/6_cts.md5: $(FLOW_DIR)/5_place.odb flow/cts.tcl flow/domains.tcl $(TIMING_INPUTS) FORCE
	$(write_stamp)

$(CTS_RESULTS) &: $(FLOW_DIR)/6_cts.md5
	RESULTS_DIR=$(FLOW_DIR) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/6_cts.log flow/cts.tcl

# Routing
$(FLOW_DIR)/7_route.md5: $(FLOW_DIR)/6_cts.odb flow/route.tcl flow/domains.tcl $(TIMING_INPUTS) FORCE
	$(write_stamp)

$(ROUTE_RESULTS) &: $(FLOW_DIR)/7_route.md5
	RESULTS_DIR=$(FLOW_DIR) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTER) -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/7_route.log flow/route.tcl

# Timing ECO on the routed design
$(FLOW_DIR)/7_eco.md5: $(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.def flow/eco.tcl flow/domains.tcl \
  $(TIMING_INPUTS) FORCE
	$(write_stamp)

$(ECO_RESULTS) &: $(FLOW_DIR)/7_eco.md5
	RESULTS_DIR=$(FLOW_DIR) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTER) -threads $(ROUTE_THREADS) -exit -no_init -log $(FLOW_DIR)/7_eco.log flow/eco.tcl

# Final views
$(FLOW_DIR)/8_final.md5: $(FLOW_DIR)/7_eco.odb flow/finish.tcl $(TIMING_INPUTS) FORCE
	$(write_stamp)

$(FINAL_RESULTS) &: $(FLOW_DIR)/8_final.md5
	RESULTS_DIR=$(FLOW_DIR) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/8_final.log flow/finish.tcl

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@

# Timing models of the routed block, one session a corner
VIEW_CORNERS := SS FF
LIB_VIEWS := $(VIEW_CORNERS:%=$(FLOW_DIR)/rba_%.lib)

$(FLOW_DIR)/rba_%.md5: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/views.tcl flow/setup.tcl $(VIEW_HOOK) \
  $(SDC_DIR)/rba_func.sdc $(SDC_COMMON) $(FLOW_SETTINGS) FORCE
	$(write_stamp)

.PRECIOUS: $(FLOW_DIR)/rba_%.md5

$(FLOW_DIR)/rba_%.lib: $(FLOW_DIR)/rba_%.md5
	RESULTS_DIR=$(FLOW_DIR) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/views_$*.log flow/views.tcl

# Hand-off views and the pin order in one folder
HANDOFF_DIR := $(BUILD)/handoff
.PHONY: handoff

$(FLOW_DIR)/rba_pins.txt: $(FLOW_DIR)/6_final.odb flow/pin_order.tcl
	RESULTS_DIR=$(FLOW_DIR) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(FLOW_DIR)/pin_order.log flow/pin_order.tcl

# Constraints by mode, resolved on the routed block, since the project's
# own source the sign-off's SDC procedures and use Tcl variables
SDC_MODES := func coloff shift
RESOLVED_SDCS := $(SDC_MODES:%=$(FLOW_DIR)/rba_%.sdc)

$(FLOW_DIR)/sdc_%.md5: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef flow/sdc_resolve.tcl flow/setup.tcl \
  $(SDC_DIR)/rba_%.sdc $(SDC_COMMON) $(FLOW_SETTINGS) FORCE
	$(write_stamp)

.PRECIOUS: $(FLOW_DIR)/sdc_%.md5

$(FLOW_DIR)/rba_%.sdc: $(FLOW_DIR)/sdc_%.md5
	RESULTS_DIR=$(FLOW_DIR) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/sdc_$*.log flow/sdc_resolve.tcl

# Power intent of the routed netlist, from the region's group and the clamps
$(FLOW_DIR)/upf_netlist.md5: $(FLOW_DIR)/6_final.odb flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(write_stamp)

$(FLOW_DIR)/rba_netlist.upf: $(FLOW_DIR)/upf_netlist.md5
	RESULTS_DIR=$(FLOW_DIR) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/upf_netlist.log flow/upf_netlist.tcl

handoff: final $(LIB_VIEWS) $(RESOLVED_SDCS) $(FLOW_DIR)/rba_pins.txt $(FLOW_DIR)/rba_netlist.upf
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/sdc
	cp $(FLOW_DIR)/6_final.gds $(HANDOFF_DIR)/rba.gds
	cp $(FLOW_DIR)/6_final.lef $(HANDOFF_DIR)/rba.lef
	cp $(FLOW_DIR)/6_final.v $(HANDOFF_DIR)/rba.v
	cp $(FLOW_DIR)/6_final.spef $(HANDOFF_DIR)/rba.spef
	cp $(LIB_VIEWS) $(HANDOFF_DIR)/
	cp $(RESOLVED_SDCS) $(HANDOFF_DIR)/sdc/
	cp upf/rba.upf $(HANDOFF_DIR)/
	cp $(FLOW_DIR)/rba_netlist.upf $(HANDOFF_DIR)/
	cp $(FLOW_DIR)/rba_pins.txt $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR) $(HANDOFF_DIR)/sdc
