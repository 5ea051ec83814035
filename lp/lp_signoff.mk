# Own checks and sign-off of release 5.0

LP_CHECKS := $(LP_DIR)/checks
LP_SIGNOFF := $(LP_DIR)/signoff
LP_SDCS := $(wildcard constraints/rba_*.sdc)

.PHONY: lp-own-checks lp-check-apb-id-case lp-check-setup lp-check-setup-case signoff-lp signoff-lp-early

# Gate-level checks of release 4.1 with the APB read from X, the bench on
# the final netlist, the metrics and the rail check
lp-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(LP_FLOW)/6_final.v CHECK_DIR=$(LP_CHECKS) \
	  APB_X_ARGS=+id=$(LP_ID)
	$(MAKE) lp-bench-final
	$(MAKE) lp-check-setup lp-check-setup-case
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(LP_FLOW)/6_final.def \
	  LAYOUT_GDS=$(LP_FLOW)/6_final.gds PHYS_DIR=$(LP_DIR)/phys

# Sizing for power keeps at least 30 ps of setup at SS on the extracted
# final layout, which sign-off's own bar (0 ps) does not hold
LP_SETUP_FLOOR_PS := 30

lp-check-setup:
	python3 checks/setup_margin.py $(LP_FLOW)/6_final_timing.rpt func_ss $(LP_SETUP_FLOOR_PS)

# It must fail with a floor above the layout's slack
lp-check-setup-case:
	@if python3 checks/setup_margin.py $(LP_FLOW)/6_final_timing.rpt func_ss 10000; then \
	  echo "$@: the check passed with a floor of 10 ns"; exit 1; fi
	@python3 checks/setup_margin.py tests/cases/absent.rpt func_ss 0 && { echo "$@: passed on a missing report"; exit 1; } || true

# The APB read check must fail on the final netlist when it expects 4.1's ID
lp-check-apb-id-case:
	@if $(MAKE) --no-print-directory check-apb-x CHECK_NETLIST=$(LP_FLOW)/6_final.v \
	    CHECK_DIR=$(LP_CHECKS)/id_case APB_X_ARGS=+id=72000401 > /dev/null 2>&1; then \
	  echo "$@: the check passed with ID expected at 72000401"; exit 1; \
	fi
	@grep -m1 'apb read check: ID reads 72000500, expected 72000401' $(LP_CHECKS)/id_case/apb_x/sim.log \
	  || { echo "$@: the check failed without a wrong ID"; exit 1; }

# Sign-off
signoff-lp-early: lp-place views lp-src
	$(SIGNOFF) run signoff/rba_lp.toml --early $(LP_FLOW)/5_place.def -j $(THREADS) \
	  --out $(LP_SIGNOFF)/early

signoff-lp: lp-final views lp-src
	$(SIGNOFF) run signoff/rba_lp.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(LP_SIGNOFF)/rba_lp; \
	  status=$$?; $(MAKE) lp-own-checks || status=1; $(MAKE) lp-eq-final || status=1; \
	  $(MAKE) lp-check-spares-final || status=1; \
	  { $(MAKE) lp-handoff && $(MAKE) lp-check-handoff; } || status=1; exit $$status
