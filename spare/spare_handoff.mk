# Hand-off views of the tape-out base and their read-back

SPARE_HANDOFF := $(SPARE_DIR)/handoff
SPARE_FINAL := $(addprefix $(SPARE_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)
SPARE_VIEW_ENV := RESULTS_DIR=$(SPARE_FLOW) FLOW_SETTINGS=$(SPARE_SETTINGS)
SPARE_LIBS := $(VIEW_CORNERS:%=$(SPARE_FLOW)/rba_%.lib)
SPARE_RESOLVED_SDCS := $(SDC_MODES:%=$(SPARE_FLOW)/rba_%.sdc)

# The views are made from the routed database in the base's folder. Its
# files are hashed in the recipe and never named as prerequisites, so that a
# view can't start the base's flow again.
define spare_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "spare handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: spare-handoff spare-check-handoff spare-check-compat

# When make runs the flow on the base's folder, the flow's own rules name
# these files too, so the rules below are left out there.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(SPARE_FLOW)))

# Timing models, one session a corner
$(SPARE_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) $(SPARE_SETTINGS) $(SPARE_SDCS) FORCE
	$(call spare_stamp,$(SPARE_FLOW)/6_final.odb $(SPARE_FLOW)/6_final.spef)

.PRECIOUS: $(SPARE_FLOW)/rba_%.md5

$(SPARE_FLOW)/rba_%.lib: $(SPARE_FLOW)/rba_%.md5
	$(SPARE_VIEW_ENV) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(SPARE_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode
$(SPARE_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl $(SPARE_SETTINGS) $(SPARE_SDCS) FORCE
	$(call spare_stamp,$(SPARE_FLOW)/6_final.def $(SPARE_FLOW)/6_final.spef)

.PRECIOUS: $(SPARE_FLOW)/sdc_%.md5

$(SPARE_FLOW)/rba_%.sdc: $(SPARE_FLOW)/sdc_%.md5
	$(SPARE_VIEW_ENV) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(SPARE_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(SPARE_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call spare_stamp,$(SPARE_FLOW)/6_final.odb)

$(SPARE_FLOW)/rba_pins.txt: $(SPARE_FLOW)/pin_order.md5
	$(SPARE_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(SPARE_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(SPARE_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call spare_stamp,$(SPARE_FLOW)/6_final.odb)

$(SPARE_FLOW)/rba_netlist.upf: $(SPARE_FLOW)/upf_netlist.md5
	$(SPARE_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(SPARE_FLOW)/upf_netlist.log flow/upf_netlist.tcl

endif

# Views in one folder, named as in release 1.0
spare-handoff: $(SPARE_LIBS) $(SPARE_RESOLVED_SDCS) $(SPARE_FLOW)/rba_pins.txt $(SPARE_FLOW)/rba_netlist.upf
	@for file in $(SPARE_FINAL); do test -f $$file || { echo "spare handoff: $$file is missing"; exit 1; }; done
	rm -rf $(SPARE_HANDOFF) && mkdir -p $(SPARE_HANDOFF)/sdc
	cp $(SPARE_FLOW)/6_final.gds $(SPARE_HANDOFF)/rba.gds
	cp $(SPARE_FLOW)/6_final.lef $(SPARE_HANDOFF)/rba.lef
	cp $(SPARE_FLOW)/6_final.v $(SPARE_HANDOFF)/rba.v
	cp $(SPARE_FLOW)/6_final.spef $(SPARE_HANDOFF)/rba.spef
	cp $(SPARE_LIBS) $(SPARE_HANDOFF)/
	cp $(SPARE_RESOLVED_SDCS) $(SPARE_HANDOFF)/sdc/
	cp upf/rba.upf $(SPARE_HANDOFF)/
	cp $(SPARE_FLOW)/rba_netlist.upf $(SPARE_HANDOFF)/
	cp $(SPARE_FLOW)/rba_pins.txt $(SPARE_HANDOFF)/
	@ls -l $(SPARE_HANDOFF) $(SPARE_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views, then the pin compatibility with 1.0, which
# holds every signal pin, the pin order and the outline to 1.0's. Both run
# even when the first fails.
spare-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(SPARE_FLOW) HANDOFF_DIR=$(SPARE_HANDOFF) \
	    FLOW_SETTINGS=$(SPARE_SETTINGS) || status=1; \
	  $(MAKE) --no-print-directory spare-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0
SPARE_BASE_LEF ?= $(BASE_FLOW)/6_final.lef
SPARE_BASE_PINS ?= $(BASE_FLOW)/rba_pins.txt

spare-check-compat: $(SPARE_BASE_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --base-lef $(SPARE_BASE_LEF) --lef $(SPARE_HANDOFF)/rba.lef \
	  --base-pins $(SPARE_BASE_PINS) --pins $(SPARE_HANDOFF)/rba_pins.txt
