# Own checks and sign-off of the tape-out base

SPARE_CHECKS := $(SPARE_DIR)/checks
SPARE_SIGNOFF := $(SPARE_DIR)/signoff
SPARE_SDCS := $(wildcard constraints/rba_*.sdc)

.PHONY: spare-own-checks signoff-spare signoff-spare-early spare-eq-synth spare-eq-final

# Equivalence of the final netlist with release 1.1's RTL. The synthesized
# netlist is ECO 1's, whose own check is eco1-eq-synth.
spare-eq-final: SYN_DIR := $(ECO1_SYN)
spare-eq-final: RTL_FILES := $(ECO1_RTL_FILES)
spare-eq-final: EQ_DIR := $(SPARE_DIR)/eq

spare-eq-final: $(ECO1_SYN)/rba.v
	$(SPARE_MAKE) final
	$(call equivalence,final,$(SPARE_FLOW)/6_final.v)

# Final netlist and layout: the gate-level checks of release 1.1, then the
# metrics, the rail check, the via enclosure and the deck on the whole die
spare-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(SPARE_FLOW)/6_final.v CHECK_DIR=$(SPARE_CHECKS)
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(SPARE_FLOW)/6_final.def \
	  LAYOUT_GDS=$(SPARE_FLOW)/6_final.gds PHYS_DIR=$(SPARE_DIR)/phys

# Sign-off
# The design description is release 1.1's, whose constraints are 1.0's.
signoff-spare-early: spare-place views eco1-src
	$(SIGNOFF) run signoff/rba_spare.toml --early $(SPARE_FLOW)/5_place.def -j $(THREADS) \
	  --out $(SPARE_SIGNOFF)/early

signoff-spare: spare-final views eco1-src
	$(SIGNOFF) run signoff/rba_spare.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(SPARE_SIGNOFF)/rba_spare; \
	  status=$$?; $(MAKE) spare-own-checks || status=1; $(MAKE) spare-eq-final || status=1; \
	  $(MAKE) spare-check-place || status=1; \
	  { $(MAKE) spare-handoff && $(MAKE) spare-check-handoff; } || status=1; exit $$status
