# Hand-off views of release 5.2 and their read-back

LP2_HANDOFF := $(LP2_DIR)/handoff
LP2_FINAL := $(addprefix $(LP2_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)
LP2_VIEW_ENV := RESULTS_DIR=$(LP2_FLOW) FLOW_SETTINGS=$(LP2_SETTINGS)
LP2_LIBS := $(VIEW_CORNERS:%=$(LP2_FLOW)/rba_%.lib)
LP2_RESOLVED_SDCS := $(SDC_MODES:%=$(LP2_FLOW)/rba_%.sdc)

# The views are made from the routed database in the level's folder. Its
# files are hashed in the recipe and never named as prerequisites, so that a
# view can't start the level's flow again.
define lp2_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "lp2 handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: lp2-upf lp2-handoff lp2-check-handoff lp2-check-compat

# RTL UPF: the supplies, domains and power states of upf/rba.upf, from which
# the netlist UPF takes them too, with the level's own isolation section
LP2_UPF := $(LP2_DIR)/rba.upf

lp2-upf: $(LP2_UPF)

$(LP2_UPF): scripts/upf_level.py upf/rba.upf lp2/rba_isolation.upf
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/upf_level.py upf/rba.upf lp2/rba_isolation.upf \
	  "Power intent of rba release 5.2 with LANES = 7, lanes 3 to 6 on the switched rail" $@

# When make runs the flow on the level's folder, the flow's own rules name
# these files too, so the rules below are left out there.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(LP2_FLOW)))

# Timing models, one session a corner
$(LP2_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) $(LP2_SETTINGS) $(LP_SDCS) FORCE
	$(call lp2_stamp,$(LP2_FLOW)/6_final.odb $(LP2_FLOW)/6_final.spef)

.PRECIOUS: $(LP2_FLOW)/rba_%.md5

$(LP2_FLOW)/rba_%.lib: $(LP2_FLOW)/rba_%.md5
	$(LP2_VIEW_ENV) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(LP2_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode
$(LP2_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl $(LP2_SETTINGS) $(LP_SDCS) FORCE
	$(call lp2_stamp,$(LP2_FLOW)/6_final.def $(LP2_FLOW)/6_final.spef)

.PRECIOUS: $(LP2_FLOW)/sdc_%.md5

$(LP2_FLOW)/rba_%.sdc: $(LP2_FLOW)/sdc_%.md5
	$(LP2_VIEW_ENV) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(LP2_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(LP2_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call lp2_stamp,$(LP2_FLOW)/6_final.odb)

$(LP2_FLOW)/rba_pins.txt: $(LP2_FLOW)/pin_order.md5
	$(LP2_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(LP2_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(LP2_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call lp2_stamp,$(LP2_FLOW)/6_final.odb)

$(LP2_FLOW)/rba_netlist.upf: $(LP2_FLOW)/upf_netlist.md5
	$(LP2_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(LP2_FLOW)/upf_netlist.log flow/upf_netlist.tcl

endif

# Views in one folder, named as in release 1.0
lp2-handoff: $(LP2_LIBS) $(LP2_RESOLVED_SDCS) $(LP2_FLOW)/rba_pins.txt $(LP2_FLOW)/rba_netlist.upf $(LP2_UPF)
	@for file in $(LP2_FINAL); do test -f $$file || { echo "lp2 handoff: $$file is missing"; exit 1; }; done
	rm -rf $(LP2_HANDOFF) && mkdir -p $(LP2_HANDOFF)/sdc
	cp $(LP2_FLOW)/6_final.gds $(LP2_HANDOFF)/rba.gds
	cp $(LP2_FLOW)/6_final.lef $(LP2_HANDOFF)/rba.lef
	cp $(LP2_FLOW)/6_final.v $(LP2_HANDOFF)/rba.v
	cp $(LP2_FLOW)/6_final.spef $(LP2_HANDOFF)/rba.spef
	cp $(LP2_LIBS) $(LP2_HANDOFF)/
	cp $(LP2_RESOLVED_SDCS) $(LP2_HANDOFF)/sdc/
	cp $(LP2_UPF) $(LP2_HANDOFF)/
	cp $(LP2_FLOW)/rba_netlist.upf $(LP2_HANDOFF)/
	cp $(LP2_FLOW)/rba_pins.txt $(LP2_HANDOFF)/
	@ls -l $(LP2_HANDOFF) $(LP2_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views, then the pin compatibility with 1.0, which
# holds every signal pin, the pin order and the outline to 1.0's. Both run
# even when the first fails.
lp2-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(LP2_FLOW) HANDOFF_DIR=$(LP2_HANDOFF) \
	    FLOW_SETTINGS=$(LP2_SETTINGS) HANDOFF_DESIGN=$(LP2_DIR)/design.json || status=1; \
	  $(MAKE) --no-print-directory lp2-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0. Its pin order is made here when no level has
# made it yet, since the levels run side by side.
LP2_COMPAT_LEF ?= $(BASE_FLOW)/6_final.lef
LP2_COMPAT_PINS ?= $(BASE_FLOW)/rba_pins.txt

lp2-check-compat: $(LP2_COMPAT_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --base-lef $(LP2_COMPAT_LEF) --lef $(LP2_HANDOFF)/rba.lef \
	  --base-pins $(LP2_COMPAT_PINS) --pins $(LP2_HANDOFF)/rba_pins.txt
