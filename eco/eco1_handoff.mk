# Hand-off views of release 1.1 and their read-back

ECO1_HANDOFF := $(ECO1_DIR)/handoff
ECO1_FINAL := $(addprefix $(ECO1_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef 6_final.spef \
  6_final.gds)

# The ECO's final files are hashed in the recipe and never named as
# prerequisites, so that make can't reach back into the ECO or 1.0 flows.
define eco1_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "eco1 handoff: $$file is missing"; exit 1; }; done
	@md5sum $(1) $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: eco1-handoff eco1-check-handoff eco1-check-compat eco1-check-compat-cases

# Timing models, one session a corner
ECO1_LIBS := $(VIEW_CORNERS:%=$(ECO1_FLOW)/rba_%.lib)

$(ECO1_FLOW)/rba_%.md5: flow/views.tcl flow/setup.tcl $(VIEW_HOOK) \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(call eco1_stamp,$(ECO1_FLOW)/6_final.odb $(ECO1_FLOW)/6_final.spef)

.PRECIOUS: $(ECO1_FLOW)/rba_%.md5

$(ECO1_FLOW)/rba_%.lib: $(ECO1_FLOW)/rba_%.md5
	RESULTS_DIR=$(ECO1_FLOW) VIEW_CORNER=$* \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO1_FLOW)/views_$*.log flow/views.tcl

# Constraints resolved by mode
ECO1_SDCS := $(SDC_MODES:%=$(ECO1_FLOW)/rba_%.sdc)

$(ECO1_FLOW)/sdc_%.md5: flow/sdc_resolve.tcl flow/setup.tcl \
  constraints/rba_%.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(call eco1_stamp,$(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/6_final.spef)

.PRECIOUS: $(ECO1_FLOW)/sdc_%.md5

$(ECO1_FLOW)/rba_%.sdc: $(ECO1_FLOW)/sdc_%.md5
	RESULTS_DIR=$(ECO1_FLOW) SDC_MODE=$* \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init -log $(ECO1_FLOW)/sdc_$*.log flow/sdc_resolve.tcl

# Pin order
$(ECO1_FLOW)/pin_order.md5: flow/pin_order.tcl flow/setup.tcl FORCE
	$(call eco1_stamp,$(ECO1_FLOW)/6_final.odb)

$(ECO1_FLOW)/rba_pins.txt: $(ECO1_FLOW)/pin_order.md5
	RESULTS_DIR=$(ECO1_FLOW) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(ECO1_FLOW)/pin_order.log flow/pin_order.tcl

# Power intent of the netlist
$(ECO1_FLOW)/upf_netlist.md5: flow/upf_netlist.tcl flow/setup.tcl upf/rba.upf FORCE
	$(call eco1_stamp,$(ECO1_FLOW)/6_final.odb)

$(ECO1_FLOW)/rba_netlist.upf: $(ECO1_FLOW)/upf_netlist.md5
	RESULTS_DIR=$(ECO1_FLOW) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(ECO1_FLOW)/upf_netlist.log flow/upf_netlist.tcl

# Views in one folder, named as in 1.0
eco1-handoff: $(ECO1_LIBS) $(ECO1_SDCS) $(ECO1_FLOW)/rba_pins.txt $(ECO1_FLOW)/rba_netlist.upf
	@for file in $(ECO1_FINAL); do test -f $$file || { echo "eco1 handoff: $$file is missing"; exit 1; }; done
	rm -rf $(ECO1_HANDOFF) && mkdir -p $(ECO1_HANDOFF)/sdc
	cp $(ECO1_FLOW)/6_final.gds $(ECO1_HANDOFF)/rba.gds
	cp $(ECO1_FLOW)/6_final.lef $(ECO1_HANDOFF)/rba.lef
	cp $(ECO1_FLOW)/6_final.v $(ECO1_HANDOFF)/rba.v
	cp $(ECO1_FLOW)/6_final.spef $(ECO1_HANDOFF)/rba.spef
	cp $(ECO1_LIBS) $(ECO1_HANDOFF)/
	cp $(ECO1_SDCS) $(ECO1_HANDOFF)/sdc/
	cp upf/rba.upf $(ECO1_HANDOFF)/
	cp $(ECO1_FLOW)/rba_netlist.upf $(ECO1_HANDOFF)/
	cp $(ECO1_FLOW)/rba_pins.txt $(ECO1_HANDOFF)/
	@ls -l $(ECO1_HANDOFF) $(ECO1_HANDOFF)/sdc

# Read-back
# Every check of 1.0's views runs on the 1.1 views and the ECO's layout,
# then the pin compatibility with 1.0. Both run even when the first fails.
eco1-check-handoff:
	@status=0; \
	  $(MAKE) --no-print-directory check-handoff HANDOFF_FLOW_DIR=$(ECO1_FLOW) HANDOFF_DIR=$(ECO1_HANDOFF) \
	    || status=1; \
	  $(MAKE) --no-print-directory eco1-check-compat || status=1; \
	  exit $$status

# Pin compatibility with 1.0
ECO1_BASE_LEF ?= $(BASE_FLOW)/6_final.lef
ECO1_BASE_PINS ?= $(BASE_FLOW)/rba_pins.txt

eco1-check-compat: $(ECO1_BASE_PINS)
	@$(PYTHON_EXE) checks/handoff_compat.py --base-lef $(ECO1_BASE_LEF) --lef $(ECO1_HANDOFF)/rba.lef \
	  --base-pins $(ECO1_BASE_PINS) --pins $(ECO1_HANDOFF)/rba_pins.txt

# Cases
# Each tests/cases/handoff_bad_compat_KIND_DETAIL.sed or .py damages a copy
# of the LEF in ECO1_HANDOFF, or of the pin order for KIND order, and the
# check must fail with a KIND fault. The good set must pass.
ECO1_COMPAT_CASES := $(sort $(wildcard tests/cases/handoff_bad_compat_*.sed \
  tests/cases/handoff_bad_compat_*.py))
ECO1_CASE_DIR := $(ECO1_DIR)/compat_cases

eco1-check-compat-cases:
	@test -n "$(ECO1_COMPAT_CASES)" || { echo "handoff compat: no cases"; exit 1; }
	@rm -rf $(ECO1_CASE_DIR) && mkdir -p $(ECO1_CASE_DIR)
	@status=0; \
	  $(MAKE) --no-print-directory eco1-check-compat > $(ECO1_CASE_DIR)/good.log 2>&1 \
	    || { cat $(ECO1_CASE_DIR)/good.log; echo "handoff compat: the good set in $(ECO1_HANDOFF) fails"; status=1; }; \
	  for case in $(ECO1_COMPAT_CASES); do \
	    name=$$(basename $${case%.*}); kind=$$(echo $$name | cut -d_ -f4); \
	    file=$$(case $$kind in order) echo rba_pins.txt ;; *) echo rba.lef ;; esac); \
	    folder=$(ECO1_CASE_DIR)/$$name; mkdir -p $$folder; \
	    ln -s $$(realpath $(ECO1_HANDOFF)/rba.lef) $$(realpath $(ECO1_HANDOFF)/rba_pins.txt) $$folder/; \
	    rm $$folder/$$file; \
	    case $$case in \
	      *.sed) sed -f $$case $(ECO1_HANDOFF)/$$file > $$folder/$$file ;; \
	      *.py) $(PYTHON_EXE) $$case $(ECO1_HANDOFF)/$$file $$folder/$$file ;; \
	    esac || { echo "$$case did not run"; status=1; continue; }; \
	    if cmp -s $(ECO1_HANDOFF)/$$file $$folder/$$file; then echo "$$case changes nothing"; status=1; continue; fi; \
	    if $(MAKE) --no-print-directory eco1-check-compat ECO1_HANDOFF=$$folder > $$folder/make.log 2>&1; then \
	      echo "$$case passes the check"; status=1; continue; \
	    fi; \
	    grep -q "^handoff compat: FAIL $$kind:" $$folder/make.log \
	      || { echo "$$case failed without a $$kind fault:"; tail -5 $$folder/make.log; status=1; continue; }; \
	    echo "$$name fails as it should:"; grep -m1 "^handoff compat: FAIL $$kind:" $$folder/make.log | sed 's/^/    /'; \
	  done; \
	  if [ $$status -eq 0 ]; then echo "handoff compat: the good set passes, $(words $(ECO1_COMPAT_CASES)) bad cases fail"; fi; \
	  exit $$status
