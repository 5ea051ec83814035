# Own checks and sign-off of speed grade 8800

G8800_PHYS := $(G8800_DIR)/phys
G8800_CHECKS := $(G8800_DIR)/checks
G8800_SIGNOFF := $(G8800_DIR)/signoff

# The metrics read the grade's settings for its utilization bounds, and time
# the port registers under its own constraints
G8800_METRICS := PHYS_DIR=$(G8800_PHYS) METRICS_SDC=$(G8800_SDC_DIR)/rba_func.sdc \
  FLOW_SETTINGS=grade8800/checks.tcl

.PHONY: g8800-own-checks g8800-check-metrics-place signoff-g8800 signoff-g8800-function signoff-g8800-early

# Final netlist and layout: the gate-level checks of release 1.1, then the
# metrics, the rail check, the via enclosure and the deck on the whole die
g8800-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(G8800_FLOW)/6_final.v CHECK_DIR=$(G8800_CHECKS)
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(G8800_FLOW)/6_final.def \
	  LAYOUT_GDS=$(G8800_FLOW)/6_final.gds $(G8800_METRICS)

# Utilization and the floorplan's metrics at global placement
g8800-check-metrics-place:
	$(MAKE) check-metrics LAYOUT_DEF=$(G8800_FLOW)/5_place.def $(G8800_METRICS)

# Design description
# Release 1.1's, with clk_core at the grade's period and the grade's
# functional constraints, so that the bench and the netlist runs of sign-off
# apply 1.1 GHz.
G8800_DESIGN := $(G8800_DIR)/design.json

$(G8800_DESIGN): $(ECO1_DIR)/design.json scripts/level_design.py signoff/rba8800.limits.toml \
  $(G8800_SDC_DIR)/rba_func.sdc
	@mkdir -p $(@D)
	python3 scripts/level_design.py $< signoff/rba8800.limits.toml $(G8800_SDC_DIR)/rba_func.sdc $@

# Sign-off
# The RF views are reached through the views target, because RF_VIEWS is
# set only after this file is read.
signoff-g8800-function: $(G8800_DESIGN)
	$(SIGNOFF) run signoff/rba8800.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(G8800_SIGNOFF)/function

signoff-g8800-early: g8800-place views $(G8800_DESIGN)
	$(SIGNOFF) run signoff/rba8800.toml --early $(G8800_FLOW)/5_place.def -j $(THREADS) \
	  --out $(G8800_SIGNOFF)/early

signoff-g8800: g8800-final views $(G8800_DESIGN)
	$(SIGNOFF) run signoff/rba8800.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(G8800_SIGNOFF)/rba8800; \
	  status=$$?; $(MAKE) g8800-own-checks || status=1; \
	  { $(MAKE) g8800-handoff && $(MAKE) g8800-check-handoff; } || status=1; exit $$status
