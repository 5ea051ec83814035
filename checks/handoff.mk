# Read-back of the hand-off views, one target a view

BUILD ?= build
OPENROAD ?= openroad
PYTHON_EXE ?= python3
FLOW_DIR ?= $(BUILD)/flow
HANDOFF_FLOW_DIR ?= $(FLOW_DIR)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)_check
HANDOFF_CORNERS ?= SS FF
HANDOFF_SDC_MODES ?= func coloff shift
HANDOFF_SDC_DIR ?= constraints
HANDOFF_TIMEOUT ?= 1800
# The design description whose RTL the RTL UPF is read against
HANDOFF_DESIGN ?= design.json
YOSYS ?= yosys
LANES ?= 7

# Tables of the routed block in HANDOFF_FLOW_DIR under the project's own
# constraints and flat, which the views are held to. They are made afresh on
# every run, since the flow's files must not be named as prerequisites here:
# make would then rebuild the flow. A case run takes the good run's tables
# instead. Another release's layout is named by HANDOFF_FLOW_DIR rather than
# FLOW_DIR, which would also move the 1.0 flow's rules onto that folder.
HANDOFF_REFERENCE_DIR ?= $(HANDOFF_CHECK_DIR)
HANDOFF_REUSE_REFERENCE ?=
HANDOFF_LAYOUT := $(HANDOFF_FLOW_DIR)/6_final.def $(HANDOFF_FLOW_DIR)/6_final.spef
HANDOFF_FLAT := $(HANDOFF_FLOW_DIR)/6_final.v $(HANDOFF_FLOW_DIR)/6_final.spef

define handoff_openroad
timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -threads 4 -exit -no_init $(1) > $(2) 2>&1 \
  || { grep '^handoff' $(2) || tail -5 $(2); echo "$(1) did not finish, log $(2)"; exit 1; }
endef

# Any warning between the markers of a read fails the view: $(1) log, $(2) view, $(3) read command
define handoff_read_clean
sed -n '/handoff $(2): $(3) begin/,/handoff $(2): $(3) end/p' $(1) | grep -i 'warning\|error' \
  | sed 's/^/handoff $(2): FAIL read: /' | grep . && exit 1 || true
endef

define handoff_need
@for file in $(1); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
endef

.PHONY: check-handoff check-handoff-gds check-handoff-lef check-handoff-lib check-handoff-sdc \
  check-handoff-netlist check-handoff-upf check-handoff-pins check-handoff-cases

# Every view is read back even when one fails. The views are checked one
# after another, since each session runs 4 threads.
HANDOFF_VIEWS := gds lef lib sdc netlist upf pins

check-handoff:
	@failed=; for view in $(HANDOFF_VIEWS); do \
	  $(MAKE) --no-print-directory check-handoff-$$view || failed="$$failed $$view"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL views:$$failed"; exit 1; fi; \
	echo "handoff: every view in $(HANDOFF_DIR) reads back"

# GDS
check-handoff-gds:
	$(call handoff_need,$(HANDOFF_DIR)/rba.gds $(HANDOFF_DIR)/rba.lef)
	@$(PYTHON_EXE) checks/handoff_gds.py --gds $(HANDOFF_DIR)/rba.gds --lef $(HANDOFF_DIR)/rba.lef

# LEF
check-handoff-lef:
	$(call handoff_need,$(HANDOFF_DIR)/rba.lef $(HANDOFF_DIR)/rba.v)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@LEF_FILE=$(HANDOFF_DIR)/rba.lef NETLIST=$(HANDOFF_DIR)/rba.v RESULTS_DIR=$(HANDOFF_CHECK_DIR) \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -threads 4 -exit -no_init checks/handoff_lef.tcl \
	  > $(HANDOFF_CHECK_DIR)/lef.log 2>&1; status=$$?; grep '^handoff' $(HANDOFF_CHECK_DIR)/lef.log; \
	  grep -q '^handoff lef: [0-9]* netlist ports' $(HANDOFF_CHECK_DIR)/lef.log \
	    || { echo "handoff lef: the check did not finish, log $(HANDOFF_CHECK_DIR)/lef.log"; exit 1; }; \
	  $(call handoff_read_clean,$(HANDOFF_CHECK_DIR)/lef.log,lef,read_lef); exit $$status

# Liberty
# Each model is timed under a wrapper and compared port by port with flat
# timing of the routed block at its corner. The model may be at most 2 ps
# more optimistic and 25 ps more pessimistic than flat timing, at setup and
# hold of every port; handoff_lib.py gives the reasons. Both sides take the
# clock periods and the register-file derate of the functional mode in
# HANDOFF_SDC_DIR.
HANDOFF_LIB_SDC = $(HANDOFF_SDC_DIR)/rba_func.sdc

check-handoff-lib:
	$(call handoff_need,$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rba_%.lib) $(HANDOFF_DIR)/rba.v $(HANDOFF_DIR)/rba.lef \
	  $(HANDOFF_FLAT) $(HANDOFF_LIB_SDC))
	@mkdir -p $(HANDOFF_CHECK_DIR) $(HANDOFF_REFERENCE_DIR)
	@$(if $(HANDOFF_REUSE_REFERENCE),,for corner in $(HANDOFF_CORNERS); do \
	  table=$(HANDOFF_REFERENCE_DIR)/lib_$${corner}_flat.txt; rm -f $$table; \
	  SIDE=flat CORNER=$$corner NETLIST=$(HANDOFF_FLOW_DIR)/6_final.v SPEF_FILE=$(HANDOFF_FLOW_DIR)/6_final.spef \
	    SDC_FILE=$(HANDOFF_LIB_SDC) TABLE_FILE=$$table RESULTS_DIR=$(HANDOFF_REFERENCE_DIR) \
	    $(call handoff_openroad,checks/handoff_lib.tcl,$(HANDOFF_REFERENCE_DIR)/lib_$${corner}_flat.log); \
	done)
	@status=0; for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_CHECK_DIR)/lib_$${corner}_model.log; rm -f $(HANDOFF_CHECK_DIR)/lib_$${corner}_model.txt; \
	  SIDE=model CORNER=$$corner NETLIST=$(HANDOFF_DIR)/rba.v LEF_FILE=$(HANDOFF_DIR)/rba.lef SDC_FILE=$(HANDOFF_LIB_SDC) \
	    LIB_FILE=$(HANDOFF_DIR)/rba_$$corner.lib WORK_DIR=$(HANDOFF_CHECK_DIR) RESULTS_DIR=$(HANDOFF_CHECK_DIR) \
	    TABLE_FILE=$(HANDOFF_CHECK_DIR)/lib_$${corner}_model.txt \
	    timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -threads 4 -exit -no_init checks/handoff_lib.tcl > $$log 2>&1 \
	    || { grep '^handoff' $$log || tail -5 $$log; echo "handoff lib: FAIL read: the model at $$corner can't be timed, log $$log"; status=1; continue; }; \
	  grep '^handoff lib: constraints' $$log; \
	  $(PYTHON_EXE) checks/handoff_lib.py --corner $$corner --log $$log \
	    --model $(HANDOFF_CHECK_DIR)/lib_$${corner}_model.txt \
	    --flat $(HANDOFF_REFERENCE_DIR)/lib_$${corner}_flat.txt || status=1; \
	done; exit $$status

# SDC
# Each resolved SDC is read with a plain read_sdc in a fresh session on the
# routed design and must time the same endpoints and ports as the project's
# constraints of its mode (those in HANDOFF_SDC_DIR), to within 1 ps of slack.
check-handoff-sdc:
	$(call handoff_need,$(HANDOFF_SDC_MODES:%=$(HANDOFF_DIR)/sdc/rba_%.sdc) $(HANDOFF_LAYOUT))
	@mkdir -p $(HANDOFF_CHECK_DIR) $(HANDOFF_REFERENCE_DIR)
	@$(if $(HANDOFF_REUSE_REFERENCE),,for mode in $(HANDOFF_SDC_MODES); do \
	  table=$(HANDOFF_REFERENCE_DIR)/sdc_$${mode}_project.txt; rm -f $$table; \
	  PROJECT_SDC=1 DEF_FILE=$(HANDOFF_FLOW_DIR)/6_final.def SPEF_FILE=$(HANDOFF_FLOW_DIR)/6_final.spef \
	    SDC_FILE=$(HANDOFF_SDC_DIR)/rba_$$mode.sdc TABLE_FILE=$$table RESULTS_DIR=$(HANDOFF_REFERENCE_DIR) \
	    $(call handoff_openroad,checks/handoff_sdc.tcl,$(HANDOFF_REFERENCE_DIR)/sdc_$${mode}_project.log); \
	done)
	@status=0; for mode in $(HANDOFF_SDC_MODES); do \
	  log=$(HANDOFF_CHECK_DIR)/sdc_$${mode}_resolved.log; rm -f $(HANDOFF_CHECK_DIR)/sdc_$${mode}_resolved.txt; \
	  DEF_FILE=$(HANDOFF_FLOW_DIR)/6_final.def SPEF_FILE=$(HANDOFF_FLOW_DIR)/6_final.spef SDC_FILE=$(HANDOFF_DIR)/sdc/rba_$$mode.sdc \
	    TABLE_FILE=$(HANDOFF_CHECK_DIR)/sdc_$${mode}_resolved.txt RESULTS_DIR=$(HANDOFF_CHECK_DIR) \
	    timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -threads 4 -exit -no_init checks/handoff_sdc.tcl > $$log 2>&1 \
	    || { grep '^handoff' $$log || tail -5 $$log; echo "handoff sdc: FAIL read: rba_$$mode.sdc can't be read, log $$log"; status=1; continue; }; \
	  $(PYTHON_EXE) checks/handoff_sdc.py --mode $$mode --sdc $(HANDOFF_DIR)/sdc/rba_$$mode.sdc --log $$log \
	    --reference $(HANDOFF_REFERENCE_DIR)/sdc_$${mode}_project.txt \
	    --resolved $(HANDOFF_CHECK_DIR)/sdc_$${mode}_resolved.txt || status=1; \
	done; exit $$status

# Netlist, SPEF and the netlist's UPF
check-handoff-netlist:
	$(call handoff_need,$(HANDOFF_DIR)/rba.v $(HANDOFF_DIR)/rba.lef $(HANDOFF_DIR)/rba.spef $(HANDOFF_DIR)/rba_netlist.upf)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@NETLIST=$(HANDOFF_DIR)/rba.v LEF_FILE=$(HANDOFF_DIR)/rba.lef SPEF_FILE=$(HANDOFF_DIR)/rba.spef \
	  UPF_FILE=$(HANDOFF_DIR)/rba_netlist.upf RESULTS_DIR=$(HANDOFF_CHECK_DIR) \
	  timeout $(HANDOFF_TIMEOUT) $(OPENROAD) -threads 4 -exit -no_init checks/handoff_netlist.tcl \
	  > $(HANDOFF_CHECK_DIR)/netlist.log 2>&1; status=$$?; grep '^handoff' $(HANDOFF_CHECK_DIR)/netlist.log; \
	  grep -q '^handoff upf: [0-9]* isolation strategies' $(HANDOFF_CHECK_DIR)/netlist.log \
	    || { echo "handoff netlist: the check did not finish, log $(HANDOFF_CHECK_DIR)/netlist.log"; exit 1; }; \
	  $(call handoff_read_clean,$(HANDOFF_CHECK_DIR)/netlist.log,netlist,read_verilog); \
	  $(call handoff_read_clean,$(HANDOFF_CHECK_DIR)/netlist.log,spef,read_spef); exit $$status

# RTL UPF
# Every name in rba.upf must exist in the RTL, elaborated from design.json
# with its hierarchy kept, and its supplies and power states must be those
# that rba_netlist.upf declares. Both parts run even when the first fails.
check-handoff-upf:
	$(call handoff_need,$(HANDOFF_DIR)/rba.upf $(HANDOFF_DIR)/rba_netlist.upf)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@UPF_FILE=$(HANDOFF_DIR)/rba.upf RESULTS_DIR=$(HANDOFF_CHECK_DIR) LANES=$(LANES) DESIGN_JSON=$(HANDOFF_DESIGN) \
	  timeout $(HANDOFF_TIMEOUT) $(YOSYS) -q -c checks/handoff_upf.tcl > $(HANDOFF_CHECK_DIR)/upf.log 2>&1; \
	  status=$$?; grep '^handoff' $(HANDOFF_CHECK_DIR)/upf.log; \
	  grep -q '^handoff upf: [0-9]* names' $(HANDOFF_CHECK_DIR)/upf.log \
	    || { tail -5 $(HANDOFF_CHECK_DIR)/upf.log; echo "handoff upf: the check did not finish, log $(HANDOFF_CHECK_DIR)/upf.log"; status=1; }; \
	  $(PYTHON_EXE) checks/handoff_upf_states.py --rtl $(HANDOFF_DIR)/rba.upf --netlist $(HANDOFF_DIR)/rba_netlist.upf \
	    || status=1; \
	  exit $$status

# Pin order
check-handoff-pins:
	$(call handoff_need,$(HANDOFF_DIR)/rba_pins.txt $(HANDOFF_DIR)/rba.v $(HANDOFF_DIR)/rba.lef)
	@$(PYTHON_EXE) checks/handoff_pins.py --pins $(HANDOFF_DIR)/rba_pins.txt --netlist $(HANDOFF_DIR)/rba.v \
	  --lef $(HANDOFF_DIR)/rba.lef

# Cases
# Each tests/cases/handoff_bad_VIEW_KIND[_DETAIL].sed or .py damages a copy
# of one view of the good set in HANDOFF_DIR (a Python case is run as
# 'script GOOD DAMAGED'). The view's check must fail with a KIND fault, and
# the good set must pass. A upf case damages rba.upf, or rba_netlist.upf
# when its name ends in _netlist. Netlist, SPEF and the netlist's UPF share
# one check. The compat cases compare two releases and run under
# eco1-check-compat-cases instead.
HANDOFF_CASE_DIR := $(HANDOFF_CHECK_DIR)/cases
HANDOFF_CASES ?= $(sort $(filter-out tests/cases/handoff_bad_compat_%, \
  $(wildcard tests/cases/handoff_bad_*.sed tests/cases/handoff_bad_*.py)))

check-handoff-cases:
	@mkdir -p $(HANDOFF_CASE_DIR)
	@good=0; $(MAKE) --no-print-directory check-handoff > $(HANDOFF_CASE_DIR)/good.log 2>&1 || good=1; \
	  grep '^handoff' $(HANDOFF_CASE_DIR)/good.log | grep FAIL; \
	  cases="$(HANDOFF_CASES)"; \
	  test -n "$$cases" || { echo "handoff: no cases"; exit 1; }; \
	  status=0; for case in $$cases; do \
	    name=$$(basename $${case%.*}); view=$$(echo $$name | cut -d_ -f3); kind=$$(echo $$name | cut -d_ -f4); \
	    case $$view in \
	      gds) file=rba.gds ;; lef) file=rba.lef ;; lib) file=rba_SS.lib ;; sdc) file=sdc/rba_func.sdc ;; \
	      netlist) file=rba.v ;; spef) file=rba.spef ;; upf) file=rba.upf ;; pins) file=rba_pins.txt ;; \
	      *) echo "$$case names no view"; status=1; continue ;; \
	    esac; \
	    target=$$(case $$view in spef) echo netlist ;; *) echo $$view ;; esac); \
	    case $$name in handoff_bad_upf_*_netlist) file=rba_netlist.upf; target=netlist ;; esac; \
	    folder=$(HANDOFF_CASE_DIR)/$$name; rm -rf $$folder && mkdir -p $$folder/views/sdc; \
	    for view_file in $$(cd $(HANDOFF_DIR) && find . -type f); do \
	      ln -s $$(realpath $(HANDOFF_DIR)/$$view_file) $$folder/views/$$view_file; done; \
	    rm -f $$folder/views/$$file; \
	    case $$case in \
	      *.sed) sed -f $$case $(HANDOFF_DIR)/$$file > $$folder/views/$$file ;; \
	      *.py) $(PYTHON_EXE) $$case $(HANDOFF_DIR)/$$file $$folder/views/$$file ;; \
	    esac || { echo "$$case did not run"; status=1; continue; }; \
	    if cmp -s $(HANDOFF_DIR)/$$file $$folder/views/$$file; then echo "$$case changes nothing"; status=1; continue; fi; \
	    if $(MAKE) --no-print-directory check-handoff-$$target HANDOFF_DIR=$$folder/views \
	         HANDOFF_CHECK_DIR=$$folder/check HANDOFF_REFERENCE_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_REUSE_REFERENCE=1 \
	         HANDOFF_CORNERS=SS HANDOFF_SDC_MODES=func > $$folder/make.log 2>&1; then \
	      echo "$$case passes the check"; status=1; continue; \
	    fi; \
	    grep -q "^handoff $$view: FAIL $$kind:" $$folder/make.log \
	      || { echo "$$case failed without a $$kind fault:"; grep '^handoff' $$folder/make.log | tail -5; status=1; continue; }; \
	    echo "$$name fails as it should:"; grep -m1 "^handoff $$view: FAIL $$kind:" $$folder/make.log | sed 's/^/    /'; \
	  done; \
	  if [ $$good -ne 0 ]; then echo "handoff: the good set in $(HANDOFF_DIR) fails, log $(HANDOFF_CASE_DIR)/good.log"; status=1; fi; \
	  if [ $$status -eq 0 ]; then echo "handoff: the good set passes, $$(echo $$cases | wc -w) bad cases fail"; fi; \
	  exit $$status
