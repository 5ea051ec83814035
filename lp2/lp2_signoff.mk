# Own checks and sign-off of release 5.2

LP2_CHECKS := $(LP2_DIR)/checks
LP2_SIGNOFF := $(LP2_DIR)/signoff

.PHONY: lp2-own-checks lp2-check-apb-id-case lp2-check-setup signoff-lp2 signoff-lp2-early

# Gate-level checks with the APB read from X and ID, the bench on the final
# netlist, the setup margin, the metrics and the rail check
lp2-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(LP2_FLOW)/6_final.v CHECK_DIR=$(LP2_CHECKS) \
	  APB_X_ARGS=+id=$(LP2_ID)
	$(MAKE) lp2-bench-final
	$(MAKE) lp2-check-setup
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(LP2_FLOW)/6_final.def \
	  LAYOUT_GDS=$(LP2_FLOW)/6_final.gds PHYS_DIR=$(LP2_DIR)/phys

# At least 30 ps of setup at SS on the extracted final layout, as for 5.0.
# The check's failing cases run with 5.0's.
lp2-check-setup:
	python3 checks/setup_margin.py $(LP2_FLOW)/6_final_timing.rpt func_ss $(LP_SETUP_FLOOR_PS)

# The APB read check must fail on the final netlist when it expects 5.1's ID
lp2-check-apb-id-case:
	@if $(MAKE) --no-print-directory check-apb-x CHECK_NETLIST=$(LP2_FLOW)/6_final.v \
	    CHECK_DIR=$(LP2_CHECKS)/id_case APB_X_ARGS=+id=72000501 > /dev/null 2>&1; then \
	  echo "$@: the check passed with ID expected at 72000501"; exit 1; \
	fi
	@grep -m1 'apb read check: ID reads 72000502, expected 72000501' $(LP2_CHECKS)/id_case/apb_x/sim.log \
	  || { echo "$@: the check failed without a wrong ID"; exit 1; }

# Sign-off
signoff-lp2-early: lp2-place views lp2-src
	$(SIGNOFF) run signoff/rba_lp2.toml --early $(LP2_FLOW)/5_place.def -j $(THREADS) \
	  --out $(LP2_SIGNOFF)/early

signoff-lp2: lp2-final views lp2-src
	$(SIGNOFF) run signoff/rba_lp2.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(LP2_SIGNOFF)/rba_lp2; \
	  status=$$?; $(MAKE) lp2-own-checks || status=1; $(MAKE) lp2-eq-final || status=1; \
	  $(MAKE) lp2-check-spares-final || status=1; \
	  { $(MAKE) lp2-handoff && $(MAKE) lp2-check-handoff; } || status=1; exit $$status
