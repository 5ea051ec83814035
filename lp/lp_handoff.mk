# Hand-off views of release 5.0 and their read-back

LP_HANDOFF := $(LP_DIR)/handoff
LP_FINAL := $(addprefix $(LP_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)
LP_VIEW_ENV := RESULTS_DIR=$(LP_FLOW) FLOW_SETTINGS=$(LP_SETTINGS)
LP_LIBS := $(VIEW_CORNERS:%=$(LP_FLOW)/rba_%.lib)
LP_RESOLVED_SDCS := $(SDC_MODES:%=$(LP_FLOW)/rba_%.sdc)

# The views are made from the routed database in the level's folder. Its
# files are hashed in the recipe and never named as prerequisites, so that a
# view can't start the level's flow again.
define lp_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "lp handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: lp-handoff lp-check-handoff lp-check-compat

# When make runs the flow on the level's folder, the flow's own rules name
# these files too, so the rules below are left out there.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(LP_FLOW)))

# Timing models, one session a corner
$(LP_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) $(LP_SETTINGS) $(LP_SDCS) FORCE
	$(call lp_stamp,$(LP_FLOW)/6_final.odb $(LP_FLOW)/6_final.spef)

.PRECIOUS: $(LP_FLOW)/rba_%.md5

$(LP_FLOW)/rba_%.lib: $(LP_FLOW)/rba_%.md5
	$(LP_VIEW_ENV) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(LP_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode
$(LP_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl $(LP_SETTINGS) $(LP_SDCS) FORCE
	$(call lp_stamp,$(LP_FLOW)/6_final.def $(LP_FLOW)/6_final.spef)

.PRECIOUS: $(LP_FLOW)/sdc_%.md5

$(LP_FLOW)/rba_%.sdc: $(LP_FLOW)/sdc_%.md5
	$(LP_VIEW_ENV) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(LP_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(LP_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call lp_stamp,$(LP_FLOW)/6_final.odb)

$(LP_FLOW)/rba_pins.txt: $(LP_FLOW)/pin_order.md5
	$(LP_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(LP_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(LP_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call lp_stamp,$(LP_FLOW)/6_final.odb)

$(LP_FLOW)/rba_netlist.upf: $(LP_FLOW)/upf_netlist.md5
	$(LP_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(LP_FLOW)/upf_netlist.log flow/upf_netlist.tcl

endif

# Views in one folder, named as in release 1.0
lp-handoff: $(LP_LIBS) $(LP_RESOLVED_SDCS) $(LP_FLOW)/rba_pins.txt $(LP_FLOW)/rba_netlist.upf
	@for file in $(LP_FINAL); do test -f $$file || { echo "lp handoff: $$file is missing"; exit 1; }; done
	rm -rf $(LP_HANDOFF) && mkdir -p $(LP_HANDOFF)/sdc
	cp $(LP_FLOW)/6_final.gds $(LP_HANDOFF)/rba.gds
	cp $(LP_FLOW)/6_final.lef $(LP_HANDOFF)/rba.lef
	cp $(LP_FLOW)/6_final.v $(LP_HANDOFF)/rba.v
	cp $(LP_FLOW)/6_final.spef $(LP_HANDOFF)/rba.spef
	cp $(LP_LIBS) $(LP_HANDOFF)/
	cp $(LP_RESOLVED_SDCS) $(LP_HANDOFF)/sdc/
	cp upf/rba.upf $(LP_HANDOFF)/
	cp $(LP_FLOW)/rba_netlist.upf $(LP_HANDOFF)/
	cp $(LP_FLOW)/rba_pins.txt $(LP_HANDOFF)/
	@ls -l $(LP_HANDOFF) $(LP_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views, then the pin compatibility with 1.0, which
# holds every signal pin, the pin order and the outline to 1.0's. Both run
# even when the first fails.
lp-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(LP_FLOW) HANDOFF_DIR=$(LP_HANDOFF) \
	    FLOW_SETTINGS=$(LP_SETTINGS) || status=1; \
	  $(MAKE) --no-print-directory lp-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0. Its pin order is made here when no level has
# made it yet, since the levels run side by side.
LP_COMPAT_LEF ?= $(BASE_FLOW)/6_final.lef
LP_COMPAT_PINS ?= $(BASE_FLOW)/rba_pins.txt

lp-check-compat: $(LP_COMPAT_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --base-lef $(LP_COMPAT_LEF) --lef $(LP_HANDOFF)/rba.lef \
	  --base-pins $(LP_COMPAT_PINS) --pins $(LP_HANDOFF)/rba_pins.txt
