# Scan swap, placement and the domain check

FLOW_DIR ?= $(BUILD)/flow

# Placement settings
# The synthesized cells fill about 40% of the free rows, since the core is
# sized for 53% with the RFs once routed. A target density of 0.60 keeps
# each lane's logic together and leaves room for the repair buffers.
PLACE_DENSITY ?= 0.60
PLACE_SDC ?= $(SDC_DIR)/rba_func.sdc

SCAN_INPUTS := $(FLOW_DIR)/2_floorplan.odb flow/setup.tcl flow/scan_swap.tcl $(FLOW_SETTINGS)
PLACE_INPUTS := $(FLOW_DIR)/4_pdn.odb flow/setup.tcl flow/place.tcl \
  flow/scan_stitch.tcl flow/domains.tcl flow/report_timing.tcl \
  $(PLACE_SDC) $(SDC_COMMON) $(FLOW_SETTINGS)
PLACE_RESULTS := $(addprefix $(FLOW_DIR)/,5_place.odb 5_place.def 5_place.v \
  5_place_timing.rpt scan_chains.txt)

.PHONY: scan place domain-check domain-check-cases

scan: $(FLOW_DIR)/3_scan.odb
place: $(PLACE_RESULTS)

$(FLOW_DIR)/3_scan.md5: $(SCAN_INPUTS) FORCE
	$(write_stamp)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.md5
	RESULTS_DIR=$(FLOW_DIR) $(ROUTER) -threads $(THREADS) -exit -no_init \
	  -log $(FLOW_DIR)/3_scan.log flow/scan_swap.tcl

$(FLOW_DIR)/5_place.md5: $(PLACE_INPUTS) FORCE
	$(write_stamp)

$(PLACE_RESULTS) &: $(FLOW_DIR)/5_place.md5
	RESULTS_DIR=$(FLOW_DIR) SDC_FILE=$(PLACE_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(FLOW_DIR)/5_place.log flow/place.tcl

# Domain check
domain-check: $(FLOW_DIR)/5_place.def
	DEF_FILE=$< $(OPENROAD) -threads $(THREADS) -exit -no_init tests/domain_check.tcl

# The good case must pass and every bad case must fail with the fault that
# its name gives (domain_bad_KIND_*.def).
domain-check-cases:
	@mkdir -p $(FLOW_DIR)
	@DEF_FILE=tests/cases/domain_good.def $(OPENROAD) -exit -no_init tests/domain_check.tcl \
	  > $(FLOW_DIR)/domain_good.log 2>&1 || { cat $(FLOW_DIR)/domain_good.log; exit 1; }
	@for case in tests/cases/domain_bad_*.def; do \
	  kind=$$(basename $$case .def | cut -d_ -f3); \
	  log=$(FLOW_DIR)/$$(basename $$case .def).log; \
	  if DEF_FILE=$$case $(OPENROAD) -exit -no_init tests/domain_check.tcl > $$log 2>&1; then \
	    echo "domain check passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q "^domain_check: $$kind:" $$log || { echo "$$case failed without a $$kind fault"; cat $$log; exit 1; }; \
	done
	@echo "domain check: good case passes, $$(ls tests/cases/domain_bad_*.def | wc -l) bad cases fail"
