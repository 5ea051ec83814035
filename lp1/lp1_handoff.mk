# Hand-off views of release 5.1 and their read-back

LP1_HANDOFF := $(LP1_DIR)/handoff
LP1_FINAL := $(addprefix $(LP1_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)
LP1_VIEW_ENV := RESULTS_DIR=$(LP1_FLOW) FLOW_SETTINGS=$(LP1_SETTINGS)
LP1_LIBS := $(VIEW_CORNERS:%=$(LP1_FLOW)/rba_%.lib)
LP1_RESOLVED_SDCS := $(SDC_MODES:%=$(LP1_FLOW)/rba_%.sdc)

# The views are made from the routed database in the level's folder. Its
# files are hashed in the recipe and never named as prerequisites, so that a
# view can't start the level's flow again.
define lp1_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "lp1 handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: lp1-upf lp1-handoff lp1-check-handoff lp1-check-compat

# RTL UPF: the supplies, domains and power states of upf/rba.upf, from which
# the netlist UPF takes them too, with the level's own isolation section
LP1_UPF := $(LP1_DIR)/rba.upf

lp1-upf: $(LP1_UPF)

$(LP1_UPF): scripts/upf_level.py upf/rba.upf lp1/rba_isolation.upf
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/upf_level.py upf/rba.upf lp1/rba_isolation.upf \
	  "Power intent of rba release 5.1 with LANES = 7, lanes 3 to 6 on the switched rail" $@

# When make runs the flow on the level's folder, the flow's own rules name
# these files too, so the rules below are left out there.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(LP1_FLOW)))

# Timing models, one session a corner
$(LP1_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) $(LP1_SETTINGS) $(LP_SDCS) FORCE
	$(call lp1_stamp,$(LP1_FLOW)/6_final.odb $(LP1_FLOW)/6_final.spef)

.PRECIOUS: $(LP1_FLOW)/rba_%.md5

$(LP1_FLOW)/rba_%.lib: $(LP1_FLOW)/rba_%.md5
	$(LP1_VIEW_ENV) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(LP1_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode
$(LP1_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl $(LP1_SETTINGS) $(LP_SDCS) FORCE
	$(call lp1_stamp,$(LP1_FLOW)/6_final.def $(LP1_FLOW)/6_final.spef)

.PRECIOUS: $(LP1_FLOW)/sdc_%.md5

$(LP1_FLOW)/rba_%.sdc: $(LP1_FLOW)/sdc_%.md5
	$(LP1_VIEW_ENV) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(LP1_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(LP1_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call lp1_stamp,$(LP1_FLOW)/6_final.odb)

$(LP1_FLOW)/rba_pins.txt: $(LP1_FLOW)/pin_order.md5
	$(LP1_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(LP1_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(LP1_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call lp1_stamp,$(LP1_FLOW)/6_final.odb)

$(LP1_FLOW)/rba_netlist.upf: $(LP1_FLOW)/upf_netlist.md5
	$(LP1_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(LP1_FLOW)/upf_netlist.log flow/upf_netlist.tcl

endif

# Views in one folder, named as in release 1.0
lp1-handoff: $(LP1_LIBS) $(LP1_RESOLVED_SDCS) $(LP1_FLOW)/rba_pins.txt $(LP1_FLOW)/rba_netlist.upf $(LP1_UPF)
	@for file in $(LP1_FINAL); do test -f $$file || { echo "lp1 handoff: $$file is missing"; exit 1; }; done
	rm -rf $(LP1_HANDOFF) && mkdir -p $(LP1_HANDOFF)/sdc
	cp $(LP1_FLOW)/6_final.gds $(LP1_HANDOFF)/rba.gds
	cp $(LP1_FLOW)/6_final.lef $(LP1_HANDOFF)/rba.lef
	cp $(LP1_FLOW)/6_final.v $(LP1_HANDOFF)/rba.v
	cp $(LP1_FLOW)/6_final.spef $(LP1_HANDOFF)/rba.spef
	cp $(LP1_LIBS) $(LP1_HANDOFF)/
	cp $(LP1_RESOLVED_SDCS) $(LP1_HANDOFF)/sdc/
	cp $(LP1_UPF) $(LP1_HANDOFF)/
	cp $(LP1_FLOW)/rba_netlist.upf $(LP1_HANDOFF)/
	cp $(LP1_FLOW)/rba_pins.txt $(LP1_HANDOFF)/
	@ls -l $(LP1_HANDOFF) $(LP1_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views, then the pin compatibility with 1.0, which
# holds every signal pin, the pin order and the outline to 1.0's. Both run
# even when the first fails.
lp1-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(LP1_FLOW) HANDOFF_DIR=$(LP1_HANDOFF) \
	    FLOW_SETTINGS=$(LP1_SETTINGS) HANDOFF_DESIGN=$(LP1_DIR)/design.json || status=1; \
	  $(MAKE) --no-print-directory lp1-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0. Its pin order is made here when no level has
# made it yet, since the levels run side by side.
LP1_COMPAT_LEF ?= $(BASE_FLOW)/6_final.lef
LP1_COMPAT_PINS ?= $(BASE_FLOW)/rba_pins.txt

lp1-check-compat: $(LP1_COMPAT_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --base-lef $(LP1_COMPAT_LEF) --lef $(LP1_HANDOFF)/rba.lef \
	  --base-pins $(LP1_COMPAT_PINS) --pins $(LP1_HANDOFF)/rba_pins.txt
