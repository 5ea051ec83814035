# Own checks and sign-off of ECO 2

.PHONY: eco2-own-checks signoff-eco2

# Own checks of the ECO's final layout: those of release 1.1 with the APB
# read check, and the patched bench on the final netlist and on the base's
eco2-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(ECO2_FLOW)/6_final.v CHECK_DIR=$(ECO2_DIR)/checks
	$(MAKE) eco2-bench-final eco2-bench-base
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(ECO2_FLOW)/6_final.def \
	  LAYOUT_GDS=$(ECO2_FLOW)/6_final.gds PHYS_DIR=$(ECO2_DIR)/phys

# Sign-off of the whole ECO with its own checks, the equivalence of its
# final netlist and the read-back of its views
signoff-eco2: eco2-final views
	$(SIGNOFF) run signoff/rba_eco2.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(ECO2_DIR)/signoff/rba_eco2; \
	  status=$$?; $(MAKE) eco2-own-checks || status=1; $(MAKE) eco2-eq-final || status=1; \
	  { $(MAKE) eco2-handoff && $(MAKE) eco2-check-handoff; } || status=1; exit $$status
