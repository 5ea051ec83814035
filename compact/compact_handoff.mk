# Hand-off views of the compact part and their read-back

COMPACT_HANDOFF := $(COMPACT_DIR)/handoff
COMPACT_FINAL := $(addprefix $(COMPACT_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)
COMPACT_VIEW_ENV := RESULTS_DIR=$(COMPACT_FLOW) FLOW_SETTINGS=$(COMPACT_SETTINGS)
COMPACT_LIBS := $(VIEW_CORNERS:%=$(COMPACT_FLOW)/rba_%.lib)
COMPACT_RESOLVED_SDCS := $(SDC_MODES:%=$(COMPACT_FLOW)/rba_%.sdc)

# The views are made from the routed database in the part's folder. Its
# files are hashed in the recipe and never named as prerequisites, so that a
# view can't start the part's flow again.
define compact_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "compact handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: compact-handoff compact-check-handoff compact-check-compat compact-check-compat-cases

# When make runs the flow on the part's folder, the flow's own rules name
# these files too, so the rules below are left out there.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(COMPACT_FLOW)))

# Timing models, one session a corner
$(COMPACT_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) $(COMPACT_SETTINGS) $(COMPACT_SDCS) FORCE
	$(call compact_stamp,$(COMPACT_FLOW)/6_final.odb $(COMPACT_FLOW)/6_final.spef)

.PRECIOUS: $(COMPACT_FLOW)/rba_%.md5

$(COMPACT_FLOW)/rba_%.lib: $(COMPACT_FLOW)/rba_%.md5
	$(COMPACT_VIEW_ENV) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(COMPACT_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode, from the part's own
$(COMPACT_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl $(COMPACT_SETTINGS) $(COMPACT_SDCS) FORCE
	$(call compact_stamp,$(COMPACT_FLOW)/6_final.def $(COMPACT_FLOW)/6_final.spef)

.PRECIOUS: $(COMPACT_FLOW)/sdc_%.md5

$(COMPACT_FLOW)/rba_%.sdc: $(COMPACT_FLOW)/sdc_%.md5
	$(COMPACT_VIEW_ENV) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(COMPACT_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(COMPACT_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call compact_stamp,$(COMPACT_FLOW)/6_final.odb)

$(COMPACT_FLOW)/rba_pins.txt: $(COMPACT_FLOW)/pin_order.md5
	$(COMPACT_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(COMPACT_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(COMPACT_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call compact_stamp,$(COMPACT_FLOW)/6_final.odb)

$(COMPACT_FLOW)/rba_netlist.upf: $(COMPACT_FLOW)/upf_netlist.md5
	$(COMPACT_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(COMPACT_FLOW)/upf_netlist.log flow/upf_netlist.tcl

endif

# Views in one folder, named as in release 1.0
compact-handoff: $(COMPACT_LIBS) $(COMPACT_RESOLVED_SDCS) $(COMPACT_FLOW)/rba_pins.txt $(COMPACT_FLOW)/rba_netlist.upf
	@for file in $(COMPACT_FINAL); do test -f $$file || { echo "compact handoff: $$file is missing"; exit 1; }; done
	rm -rf $(COMPACT_HANDOFF) && mkdir -p $(COMPACT_HANDOFF)/sdc
	cp $(COMPACT_FLOW)/6_final.gds $(COMPACT_HANDOFF)/rba.gds
	cp $(COMPACT_FLOW)/6_final.lef $(COMPACT_HANDOFF)/rba.lef
	cp $(COMPACT_FLOW)/6_final.v $(COMPACT_HANDOFF)/rba.v
	cp $(COMPACT_FLOW)/6_final.spef $(COMPACT_HANDOFF)/rba.spef
	cp $(COMPACT_LIBS) $(COMPACT_HANDOFF)/
	cp $(COMPACT_RESOLVED_SDCS) $(COMPACT_HANDOFF)/sdc/
	cp upf/rba.upf $(COMPACT_HANDOFF)/
	cp $(COMPACT_FLOW)/rba_netlist.upf $(COMPACT_HANDOFF)/
	cp $(COMPACT_FLOW)/rba_pins.txt $(COMPACT_HANDOFF)/
	@ls -l $(COMPACT_HANDOFF) $(COMPACT_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views, with the SDC check's reference timed under the
# part's constraints, then the pin compatibility with 1.0. Both run even
# when the first fails.
compact-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(COMPACT_FLOW) HANDOFF_DIR=$(COMPACT_HANDOFF) \
	    HANDOFF_SDC_DIR=$(COMPACT_SDC_DIR) FLOW_SETTINGS=$(COMPACT_SETTINGS) || status=1; \
	  $(MAKE) --no-print-directory compact-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0
# The part sits in the slot of the chip's cost-reduced floorplan, which
# keeps 1.0's west edge and height. Its outline is held to the slot, every
# pin to 1.0's shapes, layer and order, and the east pins only move with the
# east edge. The supply pins follow the part's own grid and die, so they keep
# 1.0's names, use and layers, and must lie on the die; their shapes are
# reported only.
COMPACT_OUTLINE := 79.920 150.660
COMPACT_BASE_LEF ?= $(BASE_FLOW)/6_final.lef
COMPACT_BASE_PINS ?= $(BASE_FLOW)/rba_pins.txt

compact-check-compat: $(COMPACT_BASE_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --outline $(COMPACT_OUTLINE) --supply-shapes layers \
	  --base-lef $(COMPACT_BASE_LEF) --lef $(COMPACT_HANDOFF)/rba.lef \
	  --base-pins $(COMPACT_BASE_PINS) --pins $(COMPACT_HANDOFF)/rba_pins.txt

# Cases
# The compat cases of release 1.1 damage a copy of the part's LEF or pin
# order. Each must fail with its KIND fault, except a change of supply
# shapes, which must pass with the damaged pin reported otherwise than in the
# good set.
COMPACT_COMPAT_CASES := $(sort $(wildcard tests/cases/handoff_bad_compat_*.sed \
  tests/cases/handoff_bad_compat_*.py))
COMPACT_COMPAT_REPORTED := tests/cases/handoff_bad_compat_shapes_supply.sed
COMPACT_CASE_DIR := $(COMPACT_DIR)/compat_cases

compact-check-compat-cases:
	@test -n "$(COMPACT_COMPAT_CASES)" || { echo "handoff compat: no cases"; exit 1; }
	@rm -rf $(COMPACT_CASE_DIR) && mkdir -p $(COMPACT_CASE_DIR)
	@status=0; good=$(COMPACT_CASE_DIR)/good.log; \
	  $(MAKE) --no-print-directory compact-check-compat > $$good 2>&1 \
	    || { cat $$good; echo "handoff compat: the good set in $(COMPACT_HANDOFF) fails"; status=1; }; \
	  for case in $(COMPACT_COMPAT_CASES); do \
	    name=$$(basename $${case%.*}); kind=$$(echo $$name | cut -d_ -f4); \
	    file=$$(case $$kind in order) echo rba_pins.txt ;; *) echo rba.lef ;; esac); \
	    folder=$(COMPACT_CASE_DIR)/$$name; mkdir -p $$folder; \
	    ln -s $$(realpath $(COMPACT_HANDOFF)/rba.lef) $$(realpath $(COMPACT_HANDOFF)/rba_pins.txt) $$folder/; \
	    rm $$folder/$$file; \
	    case $$case in \
	      *.sed) sed -f $$case $(COMPACT_HANDOFF)/$$file > $$folder/$$file ;; \
	      *.py) $(PYTHON_EXE) $$case $(COMPACT_HANDOFF)/$$file $$folder/$$file ;; \
	    esac || { echo "$$case did not run"; status=1; continue; }; \
	    if cmp -s $(COMPACT_HANDOFF)/$$file $$folder/$$file; then echo "$$case changes nothing"; status=1; continue; fi; \
	    $(MAKE) --no-print-directory compact-check-compat COMPACT_HANDOFF=$$folder > $$folder/make.log 2>&1; \
	    result=$$?; \
	    if echo " $(COMPACT_COMPAT_REPORTED) " | grep -q " $$case "; then \
	      reported=$$(grep '^handoff compat: supply ' $$folder/make.log | grep -vxF -f $$good); \
	      if [ $$result -ne 0 ] || [ -z "$$reported" ]; then \
	        echo "$$case is not passed with its supply shapes reported:"; tail -5 $$folder/make.log; status=1; continue; \
	      fi; \
	      echo "$$name passes with its supply shapes reported:"; echo "$$reported" | head -1 | sed 's/^/    /'; \
	      continue; \
	    fi; \
	    if [ $$result -eq 0 ]; then echo "$$case passes the check"; status=1; continue; fi; \
	    grep -q "^handoff compat: FAIL $$kind:" $$folder/make.log \
	      || { echo "$$case failed without a $$kind fault:"; tail -5 $$folder/make.log; status=1; continue; }; \
	    echo "$$name fails as it should:"; grep -m1 "^handoff compat: FAIL $$kind:" $$folder/make.log | sed 's/^/    /'; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "handoff compat: the good set passes, $(words $(COMPACT_COMPAT_CASES)) cases as expected"; fi; \
	  exit $$status
