# Hand-off views of release 4.1 and their read-back

ECO2_HANDOFF := $(ECO2_DIR)/handoff
ECO2_FINAL := $(addprefix $(ECO2_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)

# The ECO's final files are hashed in the recipe and never named as
# prerequisites, so that make can't reach back into the ECO or the base's
# flows.
define eco2_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "eco2 handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: eco2-handoff eco2-check-handoff eco2-check-compat

# Timing models, one session a corner
ECO2_LIBS := $(VIEW_CORNERS:%=$(ECO2_FLOW)/rba_%.lib)

$(ECO2_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(call eco2_stamp,$(ECO2_FLOW)/6_final.odb $(ECO2_FLOW)/6_final.spef)

.PRECIOUS: $(ECO2_FLOW)/rba_%.md5

$(ECO2_FLOW)/rba_%.lib: $(ECO2_FLOW)/rba_%.md5
	RESULTS_DIR=$(ECO2_FLOW) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO2_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode
ECO2_SDCS := $(SDC_MODES:%=$(ECO2_FLOW)/rba_%.sdc)

$(ECO2_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl \
  constraints/rba_%.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(call eco2_stamp,$(ECO2_FLOW)/6_final.def $(ECO2_FLOW)/6_final.spef)

.PRECIOUS: $(ECO2_FLOW)/sdc_%.md5

$(ECO2_FLOW)/rba_%.sdc: $(ECO2_FLOW)/sdc_%.md5
	RESULTS_DIR=$(ECO2_FLOW) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(ECO2_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(ECO2_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call eco2_stamp,$(ECO2_FLOW)/6_final.odb)

$(ECO2_FLOW)/rba_pins.txt: $(ECO2_FLOW)/pin_order.md5
	RESULTS_DIR=$(ECO2_FLOW) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(ECO2_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(ECO2_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call eco2_stamp,$(ECO2_FLOW)/6_final.odb)

$(ECO2_FLOW)/rba_netlist.upf: $(ECO2_FLOW)/upf_netlist.md5
	RESULTS_DIR=$(ECO2_FLOW) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(ECO2_FLOW)/upf_netlist.log flow/upf_netlist.tcl

# Views in one folder, named as in 1.0
eco2-handoff: $(ECO2_LIBS) $(ECO2_SDCS) $(ECO2_FLOW)/rba_pins.txt $(ECO2_FLOW)/rba_netlist.upf
	@for file in $(ECO2_FINAL); do test -f $$file || { echo "eco2 handoff: $$file is missing"; exit 1; }; done
	rm -rf $(ECO2_HANDOFF) && mkdir -p $(ECO2_HANDOFF)/sdc
	cp $(ECO2_FLOW)/6_final.gds $(ECO2_HANDOFF)/rba.gds
	cp $(ECO2_FLOW)/6_final.lef $(ECO2_HANDOFF)/rba.lef
	cp $(ECO2_FLOW)/6_final.v $(ECO2_HANDOFF)/rba.v
	cp $(ECO2_FLOW)/6_final.spef $(ECO2_HANDOFF)/rba.spef
	cp $(ECO2_LIBS) $(ECO2_HANDOFF)/
	cp $(ECO2_SDCS) $(ECO2_HANDOFF)/sdc/
	cp upf/rba.upf $(ECO2_HANDOFF)/
	cp $(ECO2_FLOW)/rba_netlist.upf $(ECO2_HANDOFF)/
	cp $(ECO2_FLOW)/rba_pins.txt $(ECO2_HANDOFF)/
	@ls -l $(ECO2_HANDOFF) $(ECO2_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views runs on the 4.1 views and the ECO's layout,
# then the pin compatibility with 1.0. Both run even when the first fails.
eco2-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(ECO2_FLOW) HANDOFF_DIR=$(ECO2_HANDOFF) \
	    || status=1; \
	  $(MAKE) --no-print-directory eco2-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0
ECO2_BASE_LEF ?= $(BASE_FLOW)/6_final.lef
ECO2_BASE_PINS ?= $(BASE_FLOW)/rba_pins.txt

eco2-check-compat: $(ECO2_BASE_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --base-lef $(ECO2_BASE_LEF) --lef $(ECO2_HANDOFF)/rba.lef \
	  --base-pins $(ECO2_BASE_PINS) --pins $(ECO2_HANDOFF)/rba_pins.txt

