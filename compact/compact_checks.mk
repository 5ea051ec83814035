# Own checks of the compact part at placement

COMPACT_PHYS := $(COMPACT_DIR)/phys
COMPACT_PLACED := $(COMPACT_FLOW)/5_place.def
COMPACT_CHECK_SETTINGS := compact/checks.tcl

# The metrics read the part's check settings for its outline, utilization
# and placed domain density, and time the port registers under its own
# constraints
COMPACT_PLACE_METRICS := PHYS_DIR=$(COMPACT_PHYS) METRICS_SDC=$(COMPACT_SDC_DIR)/rba_func.sdc \
  FLOW_SETTINGS=$(COMPACT_CHECK_SETTINGS)

# Global route of a placed DEF: $(1) settings, $(2) report folder, $(3) log.
# It passes only on exit 0, which the script gives for no overflow.
define route_overflow
DEF_FILE=$(COMPACT_PLACED) REPORT_DIR=$(2) FLOW_SETTINGS=$(1) \
  $(ROUTER) -threads $(THREADS) -exit -no_init checks/route_overflow.tcl > $(3) 2>&1
endef

.PHONY: compact-check-place compact-check-place-cases

# Floorplan check, metrics and global route of the placed design. Every
# check runs, and any that fails fails the target.
compact-check-place:
	@test -f $(COMPACT_PLACED) || { echo "compact-check-place: $(COMPACT_PLACED) is missing"; exit 1; }
	@mkdir -p $(COMPACT_PHYS)
	@status=0; \
	DEF_FILE=$(COMPACT_PLACED) FLOW_SETTINGS=$(COMPACT_CHECK_SETTINGS) \
	  $(OPENROAD) -threads $(THREADS) -exit -no_init tests/floorplan_check.tcl > $(COMPACT_PHYS)/floorplan_check.log 2>&1 \
	  || status=1; \
	grep '^floorplan_check:' $(COMPACT_PHYS)/floorplan_check.log || tail -5 $(COMPACT_PHYS)/floorplan_check.log; \
	$(MAKE) --no-print-directory check-metrics LAYOUT_DEF=$(COMPACT_PLACED) $(COMPACT_PLACE_METRICS) || status=1; \
	$(call route_overflow,$(COMPACT_CHECK_SETTINGS),$(COMPACT_PHYS),$(COMPACT_PHYS)/route_overflow.log) || status=1; \
	grep '^route_overflow:' $(COMPACT_PHYS)/route_overflow.log || tail -5 $(COMPACT_PHYS)/route_overflow.log; \
	exit $$status

# The route check must fail on each bad case, a settings file read over the
# part's own on its placed design, with the fault that its name gives
# (route_bad_KIND[_DETAIL].tcl).
compact-check-place-cases:
	@test -f $(COMPACT_PLACED) || { echo "compact-check-place-cases: $(COMPACT_PLACED) is missing"; exit 1; }
	@mkdir -p $(COMPACT_PHYS)/cases
	@for case in tests/cases/route_bad_*.tcl; do \
	  name=$$(basename $$case .tcl); kind=$$(echo $$name | cut -d_ -f3); \
	  log=$(COMPACT_PHYS)/cases/$$name.log; \
	  if $(call route_overflow,$$case,$(COMPACT_PHYS)/cases,$$log); then \
	    echo "route check passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q "^route_overflow: $$kind:" $$log || { echo "$$case failed without a $$kind fault"; tail -20 $$log; exit 1; }; \
	done
	@echo "route check: $$(ls tests/cases/route_bad_*.tcl | wc -l) bad cases fail"
