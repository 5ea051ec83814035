# Setup and hold of the routed block by mode, corner and path class

TIMING_DIR ?= $(BUILD)/timing
TIMING_DEF ?= $(FLOW_DIR)/6_final.def
TIMING_SPEF ?= $(FLOW_DIR)/6_final.spef
TIMING_SDC_DIR ?= constraints
TIMING_MODES := func coloff shift
TIMING_CORNERS := SS FF
TIMING_TABLES := $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),$(TIMING_DIR)/classes_$(mode)_$(corner).txt))
PYTHON_EXE ?= python3

.PHONY: timing-classes timing-classes-cases FORCE
FORCE:

# One session per mode and corner, as sign-off times them, on the DEF
# $(1) mode, $(2) corner, $(3) SDC, $(4) SPEF, $(5) table
define timing_session
DEF_FILE=$(TIMING_DEF) SPEF_FILE=$(4) SDC_FILE=$(3) TIMING_MODE=$(1) TIMING_CORNER=$(2) \
  TABLE_FILE=$(5) RESULTS_DIR=$(dir $(5)) \
  $(OPENROAD) -threads $(THREADS) -exit -no_init flow/timing_classes.tcl > $(basename $(5)).log 2>&1
endef

# Tables are always redone, so that none is left from an older layout
$(TIMING_DIR)/classes_%.txt: FORCE
	@mkdir -p $(@D) && rm -f $@
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  $(call timing_session,$$mode,$$corner,$(TIMING_SDC_DIR)/rba_$$mode.sdc,$(TIMING_SPEF),$@) \
	  || { tail -5 $(basename $@).log; echo "timing-classes: mode $$mode corner $$corner failed"; exit 1; }
	@tail -1 $(basename $@).log

# Sessions run one after another, each on THREADS threads
.NOTPARALLEL: timing-classes

timing-classes: $(TIMING_TABLES)
	$(PYTHON_EXE) checks/timing_summary.py --modes "$(TIMING_MODES)" --corners "$(TIMING_CORNERS)" \
	  --text $(TIMING_DIR)/timing_summary.txt \
	  --rst $(TIMING_DIR)/timing_summary.rst $(TIMING_TABLES)

# Cases
# The good table must pass the summary. Each bad case must fail with the
# fault that its name gives (timing_bad_FAULT): tables in the summary, an
# SDC in a session on the layout, and a SPEF that is missing.
TIMING_CASE_DIR := $(TIMING_DIR)/cases

timing-classes-cases:
	@mkdir -p $(TIMING_CASE_DIR)
	@$(PYTHON_EXE) checks/timing_summary.py --modes func --corners FF --text $(TIMING_CASE_DIR)/good.txt \
	  --rst $(TIMING_CASE_DIR)/good.rst tests/cases/timing_good.txt > $(TIMING_CASE_DIR)/good.log 2>&1 \
	  || { cat $(TIMING_CASE_DIR)/good.log; echo "timing: the good table fails"; exit 1; }
	@for case in tests/cases/timing_bad_*.txt; do \
	  name=$$(basename $$case .txt); fault=$$(echo $$name | cut -d_ -f3); \
	  log=$(TIMING_CASE_DIR)/$$name.log; \
	  if $(PYTHON_EXE) checks/timing_summary.py --modes func --corners FF --text $(TIMING_CASE_DIR)/$$name.out \
	      --rst $(TIMING_CASE_DIR)/$$name.rst $$case > $$log 2>&1; then \
	    echo "timing: the bad case $$case passes"; exit 1; \
	  fi; \
	  grep -q "^timing_summary: error: .*$$fault" $$log \
	    || { cat $$log; echo "timing: $$case fails without a $$fault fault"; exit 1; }; \
	done
	@for case in tests/cases/timing_bad_*.sdc; do \
	  name=$$(basename $$case .sdc); fault=$$(echo $$name | cut -d_ -f3); \
	  if $(call timing_session,func,FF,$$case,$(TIMING_SPEF),$(TIMING_CASE_DIR)/$$name.txt); then \
	    echo "timing: the bad case $$case passes"; exit 1; \
	  fi; \
	  grep -q "^timing_classes: error: $$fault" $(TIMING_CASE_DIR)/$$name.log \
	    || { tail -5 $(TIMING_CASE_DIR)/$$name.log; echo "timing: $$case fails without a $$fault fault"; exit 1; }; \
	done
	@if $(call timing_session,func,FF,$(TIMING_SDC_DIR)/rba_func.sdc,tests/cases/absent.spef,$(TIMING_CASE_DIR)/absent.txt); then \
	  echo "timing: a missing SPEF passes"; exit 1; \
	fi
	@grep -q "^timing_classes: error: SPEF_FILE" $(TIMING_CASE_DIR)/absent.log \
	  || { tail -5 $(TIMING_CASE_DIR)/absent.log; echo "timing: a missing SPEF fails for another reason"; exit 1; }
	@echo "timing: good table passes, $$(ls tests/cases/timing_bad_* | wc -l) bad cases and a missing SPEF fail"
