# Own checks of the layout, for the targets that sign-off leaves out and the rail of every cell

BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR ?= $(BUILD)/flow
PHYS_DIR := $(BUILD)/phys

# Layout under check, the final one by default. The skew is timed with the
# SPEF beside the DEF where there is one, else with a fresh extraction.
LAYOUT_DEF ?= $(FLOW_DIR)/6_final.def
LAYOUT_GDS ?= $(FLOW_DIR)/6_final.gds
LAYOUT_SPEF ?= $(wildcard $(basename $(LAYOUT_DEF)).spef)
METRICS_SDC ?= constraints/rba_func.sdc

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_32x46.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_TECH := $(PHYS_DIR)/asap7.lyt

.PHONY: check-metrics check-rails check-enclosure check-deck check-metrics-cases check-rails-cases \
  check-enclosure-cases check-deck-cases

# Metrics
check-metrics:
	@mkdir -p $(PHYS_DIR)
	@test -f $(LAYOUT_DEF) || { echo "check-metrics: $(LAYOUT_DEF) is missing"; exit 1; }
	set -o pipefail; DEF_FILE=$(LAYOUT_DEF) SDC_FILE=$(METRICS_SDC) SPEF_FILE=$(LAYOUT_SPEF) \
	  REPORT_DIR=$(PHYS_DIR) RESULTS_DIR=$(PHYS_DIR) \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init checks/metrics.tcl 2>&1 \
	  | tee $(PHYS_DIR)/metrics_$(notdir $(basename $(LAYOUT_DEF))).log | grep '^metrics:'

# Stream set-up
# The kit's technology file names its LEF files relative to the flow's own
# folders, so a run-time copy names them by full path.
$(STREAM_TECH): $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	sed 's|<lef-files>[^<]*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' $< > $@

# The kit has no layout of the register files, so their cells stay empty in
# the stream and the rail check sees only the grid's vias on their pins.
define stream_gds
GDS_ALLOW_EMPTY='fakeregfile_.*' $(KLAYOUT) -zz -rd design_name=rba -rd in_def=$(1) \
  -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(2) \
  -rd tech_file=$(STREAM_TECH) -r $(FLOW_HOME)/util/def2stream.py > $(2:.gds=_stream.log) 2>&1 \
  || { cat $(2:.gds=_stream.log); exit 1; }
endef

# Rails
# With LAYOUT_GDS empty, the DEF is streamed here first, for a rail check
# before the final GDS exists.
define rail_check
DEF_FILE=$(1) RAILS_TABLE=$(3) RESULTS_DIR=$(PHYS_DIR) \
  $(OPENROAD) -threads $(THREADS) -exit -no_init checks/rails.tcl > $(3:.txt=_table.log) 2>&1 \
  || { grep -h '^rails:' $(3:.txt=_table.log) || tail -5 $(3:.txt=_table.log); exit 1; }; \
$(PYTHON_EXE) checks/rails.py --gds $(2) --table $(3) --tech $(STREAM_TECH)
endef

RAILS_NAME = $(notdir $(basename $(LAYOUT_DEF)))
RAILS_GDS = $(or $(LAYOUT_GDS),$(PHYS_DIR)/$(RAILS_NAME).gds)

check-rails: $(STREAM_TECH)
	@test -f $(LAYOUT_DEF) || { echo "check-rails: $(LAYOUT_DEF) is missing"; exit 1; }
	$(if $(LAYOUT_GDS),,$(call stream_gds,$(LAYOUT_DEF),$(RAILS_GDS)))
	@test -f $(RAILS_GDS) || { echo "check-rails: $(RAILS_GDS) is missing"; exit 1; }
	set -o pipefail; { $(call rail_check,$(LAYOUT_DEF),$(RAILS_GDS),$(PHYS_DIR)/rails_$(RAILS_NAME).txt); } \
	  | tee $(PHYS_DIR)/rails_$(RAILS_NAME).log

# Via enclosure
# With LAYOUT_GDS empty the DEF is streamed first, as for the rail check, so
# that the grid's vias are judged from placement on.
ENCLOSURE_TECH := $(ASAP7_DIR)/KLayout/asap7.lyt
ENCLOSURE_GDS = $(or $(LAYOUT_GDS),$(PHYS_DIR)/$(RAILS_NAME).gds)

check-enclosure: $(STREAM_TECH)
	@test -f $(LAYOUT_DEF) || test -n "$(LAYOUT_GDS)" || { echo "check-enclosure: $(LAYOUT_DEF) is missing"; exit 1; }
	$(if $(LAYOUT_GDS),,$(call stream_gds,$(LAYOUT_DEF),$(ENCLOSURE_GDS)))
	@test -f $(ENCLOSURE_GDS) || { echo "check-enclosure: $(ENCLOSURE_GDS) is missing"; exit 1; }
	set -o pipefail; $(PYTHON_EXE) checks/via_enclosure.py --gds $(ENCLOSURE_GDS) --tech $(ENCLOSURE_TECH) \
	  --report $(PHYS_DIR)/enclosure_$(notdir $(basename $(ENCLOSURE_GDS))).txt \
	  | tee $(PHYS_DIR)/enclosure_$(notdir $(basename $(ENCLOSURE_GDS))).log

# The flow's DRC deck on the metal and vias of the whole die, where sign-off
# samples windows of it
DECK_FILE := $(ASAP7_DIR)/drc/asap7.lydrc

check-deck:
	@test -f $(LAYOUT_GDS) || { echo "check-deck: $(LAYOUT_GDS) is missing"; exit 1; }
	@mkdir -p $(PHYS_DIR)
	set -o pipefail; $(PYTHON_EXE) checks/deck_die.py --gds $(LAYOUT_GDS) --tech $(ENCLOSURE_TECH) \
	  --deck $(DECK_FILE) --klayout $(KLAYOUT) --work $(PHYS_DIR)/deck_$(notdir $(basename $(LAYOUT_GDS))) \
	  | tee $(PHYS_DIR)/deck_$(notdir $(basename $(LAYOUT_GDS))).log

# Cases
# The good case must pass and each bad case must fail with the fault that
# its name gives (KIND_bad_FAULT[_DETAIL].def). The placed case must report
# its routed-only figures as N/A. A metrics case whose first line is
# '# settings FILE' is checked with that settings file, as a speed grade is.
PHYS_CASE_DIR := $(PHYS_DIR)/cases
METRICS_CASE_SDC := tests/cases/metrics_case.sdc

define metrics_case
FLOW_SETTINGS=$$(sed -n '1s/^# settings //p' $(1) 2>/dev/null) \
  DEF_FILE=$(1) SDC_FILE=$(METRICS_CASE_SDC) REPORT_DIR=$(PHYS_CASE_DIR) RESULTS_DIR=$(PHYS_CASE_DIR) \
  $(OPENROAD) -threads $(THREADS) -exit -no_init checks/metrics.tcl > $(2) 2>&1
endef

check-metrics-cases:
	@mkdir -p $(PHYS_CASE_DIR)
	@$(call metrics_case,tests/cases/metrics_good.def,$(PHYS_CASE_DIR)/metrics_good.log) \
	  || { grep '^metrics:' $(PHYS_CASE_DIR)/metrics_good.log; echo "metrics: the good case fails"; exit 1; }
	@$(call metrics_case,tests/cases/metrics_placed.def,$(PHYS_CASE_DIR)/metrics_placed.log) \
	  || { grep '^metrics:' $(PHYS_CASE_DIR)/metrics_placed.log; echo "metrics: the placed case fails"; exit 1; }
	@for metric in utilization layers skew; do \
	  grep -q "^metrics: $$metric .* N/A" $(PHYS_CASE_DIR)/metrics_placed.log \
	    || { echo "metrics: the placed case does not give $$metric as N/A"; exit 1; }; \
	done
	@if $(call metrics_case,tests/cases/absent.def,$(PHYS_CASE_DIR)/metrics_absent.log); then \
	  echo "metrics: a missing DEF passes"; exit 1; \
	fi
	@for case in tests/cases/metrics_bad_*.def; do \
	  name=$$(basename $$case .def); kind=$$(echo $$name | cut -d_ -f3); \
	  if $(call metrics_case,$$case,$(PHYS_CASE_DIR)/$$name.log); then \
	    echo "metrics: the bad case $$case passes"; exit 1; \
	  fi; \
	  grep -q "^metrics: $$kind .*FAIL$$" $(PHYS_CASE_DIR)/$$name.log \
	    || { echo "metrics: $$case fails without a $$kind miss"; grep '^metrics:' $(PHYS_CASE_DIR)/$$name.log; exit 1; }; \
	done
	@echo "metrics: good and placed cases as expected, $$(ls tests/cases/metrics_bad_*.def | wc -l) bad cases fail"

# A case DEF streams itself unless its first line names another DEF, so
# that a GDS and a DEF can disagree.
check-rails-cases: $(STREAM_TECH)
	@mkdir -p $(PHYS_CASE_DIR)
	@for case in tests/cases/rails_*.def; do \
	  name=$$(basename $$case .def); \
	  source=$$(sed -n '1s/^# stream from //p' $$case); \
	  input=$${source:+tests/cases/}$${source:-$$case}; \
	  $(call stream_gds,$$input,$(PHYS_CASE_DIR)/$${name}.gds); \
	  log=$(PHYS_CASE_DIR)/$${name}.log; \
	  if ( $(call rail_check,$$case,$(PHYS_CASE_DIR)/$${name}.gds,$(PHYS_CASE_DIR)/$${name}.txt) ) > $$log 2>&1; then \
	    case $$name in rails_good) continue ;; esac; \
	    echo "rails: the bad case $$case passes"; exit 1; \
	  fi; \
	  case $$name in rails_good) cat $$log; echo "rails: the good case fails"; exit 1 ;; esac; \
	  kind=$$(echo $$name | cut -d_ -f3); \
	  grep -q "^rails: $$kind:" $$log || { echo "rails: $$case fails without a $$kind fault"; cat $$log; exit 1; }; \
	done
	@echo "rails: good case passes, $$(ls tests/cases/rails_bad_*.def | wc -l) bad cases fail"

# Each small layout of tests/cases/enclosure_case.py holds one cut of V2 to V8
# between two wires. The good case must pass and each bad case must fail on
# the rule that follows its name.
ENCLOSURE_CASES := bad_strap_end:V5.M5.EN.1 bad_short_end:V5.M5.EN.1 bad_upper_end:V5.M6.EN.2 \
  bad_short_cap:V2.M3.EN.2 bad_top_end:V8.M9.EN.2 "bad_missing_layer:V7.M7.EN.1: no V7 cut"

check-enclosure-cases:
	@mkdir -p $(PHYS_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/enclosure_case.py --tech $(ENCLOSURE_TECH) --case good \
	  --out $(PHYS_CASE_DIR)/enclosure_good.gds || exit 1; \
	$(PYTHON_EXE) checks/via_enclosure.py --gds $(PHYS_CASE_DIR)/enclosure_good.gds --tech $(ENCLOSURE_TECH) \
	  --report $(PHYS_CASE_DIR)/enclosure_good.txt > $(PHYS_CASE_DIR)/enclosure_good.log 2>&1 \
	  || { cat $(PHYS_CASE_DIR)/enclosure_good.log; echo "enclosure: the good case fails"; exit 1; }
	@for entry in $(ENCLOSURE_CASES); do \
	  name=$${entry%%:*}; rule=$${entry#*:}; log=$(PHYS_CASE_DIR)/enclosure_$$name.log; \
	  $(PYTHON_EXE) tests/cases/enclosure_case.py --tech $(ENCLOSURE_TECH) --case $$name \
	    --out $(PHYS_CASE_DIR)/enclosure_$$name.gds || exit 1; \
	  if $(PYTHON_EXE) checks/via_enclosure.py --gds $(PHYS_CASE_DIR)/enclosure_$$name.gds --tech $(ENCLOSURE_TECH) \
	       --report $(PHYS_CASE_DIR)/enclosure_$$name.txt > $$log 2>&1; then \
	    echo "enclosure: the case $$name passes"; exit 1; \
	  fi; \
	  case "$$rule" in \
	    *:*) grep -qF "enclosure: $$rule" $$log ;; \
	    *) grep -q "^enclosure: $$rule fail: 1 of" $$log ;; \
	  esac || { cat $$log; echo "enclosure: the case $$name fails, but not on $$rule"; exit 1; }; \
	  echo "enclosure: $$name fails as it should: $$(grep -m1 -F "enclosure: $${rule%%:*}" $$log)"; \
	done
	@echo "enclosure: the good case passes and every bad case fails"

# The deck check must fail on the compact part's fault, drawn small, and on a
# missing GDS
check-deck-cases:
	@mkdir -p $(PHYS_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/enclosure_case.py --tech $(ENCLOSURE_TECH) --case bad_strap_end \
	  --out $(PHYS_CASE_DIR)/deck_bad_strap_end.gds
	@if $(MAKE) --no-print-directory check-deck LAYOUT_GDS=$(PHYS_CASE_DIR)/deck_bad_strap_end.gds \
	     PHYS_DIR=$(PHYS_CASE_DIR) > $(PHYS_CASE_DIR)/deck_bad_strap_end.log 2>&1; then \
	  echo "deck: the case bad_strap_end passes"; exit 1; \
	fi; \
	grep -q "^deck: V5.M5.EN.1 FAIL: 1 markers" $(PHYS_CASE_DIR)/deck_bad_strap_end.log \
	  || { cat $(PHYS_CASE_DIR)/deck_bad_strap_end.log; echo "deck: the case bad_strap_end fails, but not on V5.M5.EN.1"; exit 1; }
	@if $(MAKE) --no-print-directory check-deck LAYOUT_GDS=$(PHYS_CASE_DIR)/absent.gds \
	     PHYS_DIR=$(PHYS_CASE_DIR) > $(PHYS_CASE_DIR)/deck_absent.log 2>&1; then \
	  echo "deck: a missing GDS passes"; exit 1; \
	fi
	@echo "deck: the strap end case fails on V5.M5.EN.1 and a missing GDS fails"
