# Hand-off views of speed grade 8800 and their read-back

G8800_HANDOFF := $(G8800_DIR)/handoff
G8800_FINAL := $(addprefix $(G8800_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)
G8800_VIEW_ENV := RESULTS_DIR=$(G8800_FLOW) FLOW_SETTINGS=$(G8800_SETTINGS)
G8800_LIBS := $(VIEW_CORNERS:%=$(G8800_FLOW)/rba_%.lib)
G8800_RESOLVED_SDCS := $(SDC_MODES:%=$(G8800_FLOW)/rba_%.sdc)

# The views are made from the routed database that the grade's folder holds.
# Its files are hashed in the recipe and never named as prerequisites, so
# that a view can't start the grade's flow again.
define g8800_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "g8800 handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: g8800-handoff g8800-check-handoff g8800-check-compat g8800-check-compat-cases

# When make runs the flow on the grade's folder, the flow's own rules name
# these files too, so the rules below are left out there.
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(G8800_FLOW)))

# Timing models, one session a corner
$(G8800_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) $(G8800_SETTINGS) $(G8800_SDCS) FORCE
	$(call g8800_stamp,$(G8800_FLOW)/6_final.odb $(G8800_FLOW)/6_final.spef)

.PRECIOUS: $(G8800_FLOW)/rba_%.md5

$(G8800_FLOW)/rba_%.lib: $(G8800_FLOW)/rba_%.md5
	$(G8800_VIEW_ENV) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(G8800_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode, from the grade's own
$(G8800_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl $(G8800_SETTINGS) $(G8800_SDCS) FORCE
	$(call g8800_stamp,$(G8800_FLOW)/6_final.def $(G8800_FLOW)/6_final.spef)

.PRECIOUS: $(G8800_FLOW)/sdc_%.md5

$(G8800_FLOW)/rba_%.sdc: $(G8800_FLOW)/sdc_%.md5
	$(G8800_VIEW_ENV) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(G8800_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(G8800_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call g8800_stamp,$(G8800_FLOW)/6_final.odb)

$(G8800_FLOW)/rba_pins.txt: $(G8800_FLOW)/pin_order.md5
	$(G8800_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(G8800_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(G8800_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call g8800_stamp,$(G8800_FLOW)/6_final.odb)

$(G8800_FLOW)/rba_netlist.upf: $(G8800_FLOW)/upf_netlist.md5
	$(G8800_VIEW_ENV) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(G8800_FLOW)/upf_netlist.log flow/upf_netlist.tcl

endif

# Views in one folder, named as in release 1.0
g8800-handoff: $(G8800_LIBS) $(G8800_RESOLVED_SDCS) $(G8800_FLOW)/rba_pins.txt $(G8800_FLOW)/rba_netlist.upf
	@for file in $(G8800_FINAL); do test -f $$file || { echo "g8800 handoff: $$file is missing"; exit 1; }; done
	rm -rf $(G8800_HANDOFF) && mkdir -p $(G8800_HANDOFF)/sdc
	cp $(G8800_FLOW)/6_final.gds $(G8800_HANDOFF)/rba.gds
	cp $(G8800_FLOW)/6_final.lef $(G8800_HANDOFF)/rba.lef
	cp $(G8800_FLOW)/6_final.v $(G8800_HANDOFF)/rba.v
	cp $(G8800_FLOW)/6_final.spef $(G8800_HANDOFF)/rba.spef
	cp $(G8800_LIBS) $(G8800_HANDOFF)/
	cp $(G8800_RESOLVED_SDCS) $(G8800_HANDOFF)/sdc/
	cp upf/rba.upf $(G8800_HANDOFF)/
	cp $(G8800_FLOW)/rba_netlist.upf $(G8800_HANDOFF)/
	cp $(G8800_FLOW)/rba_pins.txt $(G8800_HANDOFF)/
	@ls -l $(G8800_HANDOFF) $(G8800_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views, with the SDC check's reference and both sides
# of the Liberty check timed under the grade's constraints, then the pin
# compatibility with 1.0. Both run even when the first fails.
g8800-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(G8800_FLOW) HANDOFF_DIR=$(G8800_HANDOFF) \
	    HANDOFF_SDC_DIR=$(G8800_SDC_DIR) FLOW_SETTINGS=$(G8800_SETTINGS) || status=1; \
	  $(MAKE) --no-print-directory g8800-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0
# Outline, signal pins, blockages and pin order must equal 1.0's. The grade
# may have its own power grid, so the supply pins' shapes are reported only.
G8800_BASE_LEF ?= $(BASE_FLOW)/6_final.lef
G8800_BASE_PINS ?= $(BASE_FLOW)/rba_pins.txt

g8800-check-compat: $(G8800_BASE_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --supply-shapes report \
	  --base-lef $(G8800_BASE_LEF) --lef $(G8800_HANDOFF)/rba.lef \
	  --base-pins $(G8800_BASE_PINS) --pins $(G8800_HANDOFF)/rba_pins.txt

# Cases
# The compat cases of release 1.1 damage a copy of the grade's LEF or pin
# order. Each must fail with its KIND fault as before, except a change of
# supply shapes, which must pass and be reported.
G8800_COMPAT_CASES := $(sort $(wildcard tests/cases/handoff_bad_compat_*.sed \
  tests/cases/handoff_bad_compat_*.py))
G8800_COMPAT_REPORTED := tests/cases/handoff_bad_compat_shapes_supply.sed
G8800_CASE_DIR := $(G8800_DIR)/compat_cases

g8800-check-compat-cases:
	@test -n "$(G8800_COMPAT_CASES)" || { echo "handoff compat: no cases"; exit 1; }
	@rm -rf $(G8800_CASE_DIR) && mkdir -p $(G8800_CASE_DIR)
	@status=0; \
	  $(MAKE) --no-print-directory g8800-check-compat > $(G8800_CASE_DIR)/good.log 2>&1 \
	    || { cat $(G8800_CASE_DIR)/good.log; echo "handoff compat: the good set in $(G8800_HANDOFF) fails"; status=1; }; \
	  for case in $(G8800_COMPAT_CASES); do \
	    name=$$(basename $${case%.*}); kind=$$(echo $$name | cut -d_ -f4); \
	    file=$$(case $$kind in order) echo rba_pins.txt ;; *) echo rba.lef ;; esac); \
	    folder=$(G8800_CASE_DIR)/$$name; mkdir -p $$folder; \
	    ln -s $$(realpath $(G8800_HANDOFF)/rba.lef) $$(realpath $(G8800_HANDOFF)/rba_pins.txt) $$folder/; \
	    rm $$folder/$$file; \
	    case $$case in \
	      *.sed) sed -f $$case $(G8800_HANDOFF)/$$file > $$folder/$$file ;; \
	      *.py) $(PYTHON_EXE) $$case $(G8800_HANDOFF)/$$file $$folder/$$file ;; \
	    esac || { echo "$$case did not run"; status=1; continue; }; \
	    if cmp -s $(G8800_HANDOFF)/$$file $$folder/$$file; then echo "$$case changes nothing"; status=1; continue; fi; \
	    $(MAKE) --no-print-directory g8800-check-compat G8800_HANDOFF=$$folder > $$folder/make.log 2>&1; \
	    result=$$?; \
	    if echo " $(G8800_COMPAT_REPORTED) " | grep -q " $$case "; then \
	      if [ $$result -ne 0 ] || ! grep -q "^handoff compat: supply .*: differ, reported only" $$folder/make.log; then \
	        echo "$$case is not passed with its supply shapes reported:"; tail -5 $$folder/make.log; status=1; continue; \
	      fi; \
	      echo "$$name passes with its supply shapes reported:"; \
	      grep -m1 "^handoff compat: supply .*: differ" $$folder/make.log | sed 's/^/    /'; \
	      continue; \
	    fi; \
	    if [ $$result -eq 0 ]; then echo "$$case passes the check"; status=1; continue; fi; \
	    grep -q "^handoff compat: FAIL $$kind:" $$folder/make.log \
	      || { echo "$$case failed without a $$kind fault:"; tail -5 $$folder/make.log; status=1; continue; }; \
	    echo "$$name fails as it should:"; grep -m1 "^handoff compat: FAIL $$kind:" $$folder/make.log | sed 's/^/    /'; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "handoff compat: the good set passes, $(words $(G8800_COMPAT_CASES)) cases as expected"; fi; \
	  exit $$status
