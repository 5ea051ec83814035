# Own checks and sign-off of release 5.1

LP1_CHECKS := $(LP1_DIR)/checks
LP1_SIGNOFF := $(LP1_DIR)/signoff

.PHONY: lp1-own-checks lp1-check-apb-id-case lp1-check-setup signoff-lp1 signoff-lp1-early

# Gate-level checks with the APB read from X and ID, the bench on the final
# netlist, the setup margin, the metrics and the rail check
lp1-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(LP1_FLOW)/6_final.v CHECK_DIR=$(LP1_CHECKS) \
	  APB_X_ARGS=+id=$(LP1_ID)
	$(MAKE) lp1-bench-final
	$(MAKE) lp1-check-setup
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(LP1_FLOW)/6_final.def \
	  LAYOUT_GDS=$(LP1_FLOW)/6_final.gds PHYS_DIR=$(LP1_DIR)/phys

# At least 30 ps of setup at SS on the extracted final layout, as for 5.0.
# The check's failing cases run with 5.0's.
lp1-check-setup:
	python3 checks/setup_margin.py $(LP1_FLOW)/6_final_timing.rpt func_ss $(LP_SETUP_FLOOR_PS)

# The APB read check must fail on the final netlist when it expects 5.0's ID
lp1-check-apb-id-case:
	@if $(MAKE) --no-print-directory check-apb-x CHECK_NETLIST=$(LP1_FLOW)/6_final.v \
	    CHECK_DIR=$(LP1_CHECKS)/id_case APB_X_ARGS=+id=72000500 > /dev/null 2>&1; then \
	  echo "$@: the check passed with ID expected at 72000500"; exit 1; \
	fi
	@grep -m1 'apb read check: ID reads 72000501, expected 72000500' $(LP1_CHECKS)/id_case/apb_x/sim.log \
	  || { echo "$@: the check failed without a wrong ID"; exit 1; }

# Sign-off
signoff-lp1-early: lp1-place views lp1-src
	$(SIGNOFF) run signoff/rba_lp1.toml --early $(LP1_FLOW)/5_place.def -j $(THREADS) \
	  --out $(LP1_SIGNOFF)/early

signoff-lp1: lp1-final views lp1-src
	$(SIGNOFF) run signoff/rba_lp1.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(LP1_SIGNOFF)/rba_lp1; \
	  status=$$?; $(MAKE) lp1-own-checks || status=1; $(MAKE) lp1-eq-final || status=1; \
	  $(MAKE) lp1-check-spares-final || status=1; \
	  { $(MAKE) lp1-handoff && $(MAKE) lp1-check-handoff; } || status=1; exit $$status
