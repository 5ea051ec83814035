# Physical stages of rba

FLOW_DIR ?= $(BUILD)/flow
THREADS ?= 4
OPENROAD ?= openroad
ROUTER ?= $(OPENROAD)
SYNTH_NETLIST ?= $(BUILD)/syn/rba.v

# Constraints and settings of the build. A speed grade gives its own SDC
# folder, the SDC files that its modes source, and a Tcl file of settings
# that flow/setup.tcl reads over its own; release 1.0 gives none.
SDC_DIR ?= constraints
SDC_COMMON ?= constraints/rba_clocks.sdc constraints/rba_ports.sdc
FLOW_SETTINGS ?=
export FLOW_SETTINGS

# A stamp holds the md5 of a stage's inputs and is rewritten only when they
# change, so a stage is redone for new content, not for a new date. Each
# make writes its own temporary copy, since CI runs several makes that share
# the patched sources' stamp.
define write_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; md5sum $(filter-out FORCE,$^) > $$new; cmp -s $$new $@ && rm $$new || mv $$new $@
endef

include flow/place.mk
include flow/backend.mk

.PHONY: floorplan pdn ir-estimate floorplan-check floorplan-check-cases picture congestion-picture FORCE
FORCE:

floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
ir-estimate: $(FLOW_DIR)/5_ir_estimate.rpt

# Floorplan
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/2_floorplan.md5: $(FLOORPLAN_INPUTS) FORCE
	$(write_stamp)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.md5
	RESULTS_DIR=$(FLOW_DIR) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/2_floorplan.log flow/floorplan.tcl

# Power grid
PDN_INPUTS := $(FLOW_DIR)/3_scan.odb flow/setup.tcl flow/pdn.tcl $(FLOW_SETTINGS)

$(FLOW_DIR)/4_pdn.md5: $(PDN_INPUTS) FORCE
	$(write_stamp)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.md5
	RESULTS_DIR=$(FLOW_DIR) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/4_pdn.log flow/pdn.tcl

# Drop estimate on the placed design
IR_INPUTS := $(FLOW_DIR)/5_place.odb flow/setup.tcl flow/ir_estimate.tcl flow/bumps.tcl \
  $(SDC_DIR)/rba_func.sdc $(SDC_COMMON) $(FLOW_SETTINGS)

$(FLOW_DIR)/5_ir_estimate.md5: $(IR_INPUTS) FORCE
	$(write_stamp)

$(FLOW_DIR)/5_ir_estimate.rpt: $(FLOW_DIR)/5_ir_estimate.md5
	RESULTS_DIR=$(FLOW_DIR) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/5_ir_estimate.log flow/ir_estimate.tcl

# Floorplan check of the placed design
floorplan-check: $(FLOW_DIR)/5_place.def
	DEF_FILE=$< $(OPENROAD) -threads $(THREADS) -exit -no_init tests/floorplan_check.tcl

# The good case must pass and every bad case must fail with the fault that
# its name gives: floorplan_bad_KIND[_DETAIL].def, or .tcl for settings read
# over the flow's own, on the good layout.
FLOORPLAN_GOOD := tests/cases/floorplan_good.def

floorplan-check-cases:
	@mkdir -p $(FLOW_DIR)
	@DEF_FILE=$(FLOORPLAN_GOOD) $(OPENROAD) -exit -no_init tests/floorplan_check.tcl \
	  > $(FLOW_DIR)/floorplan_good.log 2>&1 || { cat $(FLOW_DIR)/floorplan_good.log; exit 1; }
	@for case in tests/cases/floorplan_bad_*; do \
	  name=$$(basename $$case); kind=$$(echo $${name%.*} | cut -d_ -f3); \
	  log=$(FLOW_DIR)/$${name%.*}.log; \
	  case $$case in \
	    *.def) inputs="DEF_FILE=$$case" ;; \
	    *) inputs="DEF_FILE=$(FLOORPLAN_GOOD) FLOW_SETTINGS=$$case" ;; \
	  esac; \
	  if env $$inputs $(OPENROAD) -exit -no_init tests/floorplan_check.tcl > $$log 2>&1; then \
	    echo "floorplan check passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q "^floorplan_check: $$kind:" $$log || { echo "$$case failed without a $$kind fault"; cat $$log; exit 1; }; \
	done
	@echo "floorplan check: good case passes, $$(ls tests/cases/floorplan_bad_* | wc -l) bad cases fail"

# Layout picture of the routed design for the documents, cut to eight
# colours to stay small
picture: $(FLOW_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$(FLOW_DIR)/6_final.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/picture.tcl
	convert $(FLOW_DIR)/6_final.png -resize 75% -colors 8 doc/layout.png

# Placement density and congestion of the placed design, for the plan
congestion-picture: $(FLOW_DIR)/5_place.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< DENSITY_PICTURE=$(FLOW_DIR)/5_density.png \
	  CONGESTION_PICTURE=$(FLOW_DIR)/5_congestion.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/congestion_picture.tcl > $(FLOW_DIR)/5_congestion_picture.log 2>&1 \
	  || { tail -5 $(FLOW_DIR)/5_congestion_picture.log; exit 1; }
	convert $(FLOW_DIR)/5_density.png -colors 16 doc/density.png
	convert $(FLOW_DIR)/5_congestion.png -resize 75% -colors 16 doc/congestion.png
