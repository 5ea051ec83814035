# Own checks and sign-off of the compact part

COMPACT_CHECKS := $(COMPACT_DIR)/checks
COMPACT_SIGNOFF := $(COMPACT_DIR)/signoff

# The metrics read the part's check settings for its outline, utilization
# and density bounds, and time the port registers under its own constraints
COMPACT_METRICS := PHYS_DIR=$(COMPACT_DIR)/phys METRICS_SDC=$(COMPACT_SDC_DIR)/rba_func.sdc \
  FLOW_SETTINGS=compact/checks.tcl

.PHONY: compact-own-checks signoff-compact signoff-compact-function signoff-compact-early

# Final netlist and layout: the gate-level checks of release 1.1, then the
# metrics, the rail check, the via enclosure and the deck on the whole die
compact-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(COMPACT_FLOW)/6_final.v CHECK_DIR=$(COMPACT_CHECKS)
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(COMPACT_FLOW)/6_final.def \
	  LAYOUT_GDS=$(COMPACT_FLOW)/6_final.gds $(COMPACT_METRICS)

# Design description
# Release 1.1's, with the part's functional constraints
COMPACT_DESIGN := $(COMPACT_DIR)/design.json

$(COMPACT_DESIGN): $(ECO1_DIR)/design.json scripts/level_design.py signoff/rba7200c.limits.toml \
  $(COMPACT_SDC_DIR)/rba_func.sdc
	@mkdir -p $(@D)
	python3 scripts/level_design.py $< signoff/rba7200c.limits.toml $(COMPACT_SDC_DIR)/rba_func.sdc $@

# Sign-off
# The RF views are reached through the views target, because RF_VIEWS is
# set only after this file is read.
signoff-compact-function: $(COMPACT_DESIGN)
	$(SIGNOFF) run signoff/rba7200c.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(COMPACT_SIGNOFF)/function

signoff-compact-early: compact-place views $(COMPACT_DESIGN)
	$(SIGNOFF) run signoff/rba7200c.toml --early $(COMPACT_FLOW)/5_place.def -j $(THREADS) \
	  --out $(COMPACT_SIGNOFF)/early

signoff-compact: compact-final views $(COMPACT_DESIGN)
	$(SIGNOFF) run signoff/rba7200c.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(COMPACT_SIGNOFF)/rba7200c; \
	  status=$$?; $(MAKE) compact-own-checks || status=1; \
	  { $(MAKE) compact-handoff && $(MAKE) compact-check-handoff; } || status=1; exit $$status
