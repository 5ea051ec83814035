# ECO 1 of release 1.0: LANE_CFG reads 0 while CFG_VALID reads 0
#
# The 1.0 sources, scripts and routed database stay as they are. The patch
# is applied to a copy of the sources under build/eco1/src, the copy is
# synthesized as 1.0 was, and the ECO stage edits 1.0's routed database.

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_SYN := $(ECO1_DIR)/syn
BASE_FLOW := $(BUILD)/flow

# Everything the patch may touch is copied. The list is read here, since
# the synthesis rules are called with RTL_FILES naming the copy.
ECO1_BASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO1_COPIED := design.json $(ECO1_BASE_RTL) $(wildcard tb/*) $(wildcard models/*.v)
ECO1_RTL_FILES := $(ECO1_BASE_RTL:%=$(ECO1_SRC)/%)

.PHONY: eco1-src eco1-synth eco1 eco1-final

eco1-src: $(ECO1_DIR)/design.json
eco1-synth: $(ECO1_SYN)/rba.v

# Patched copy of the sources, and a design description that names it
$(ECO1_DIR)/src.md5: $(ECO1_COPIED) $(ECO1_PATCH) eco/design_json.py FORCE
	$(write_stamp)

$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.md5
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 eco/design_json.py design.json $(ECO1_SRC) $@

# Synthesis of the patched RTL, with the script and settings of 1.0
$(ECO1_RTL_FILES): $(ECO1_DIR)/design.json ;

$(ECO1_SYN)/rba.md5: $(ECO1_RTL_FILES) tools/synth.tcl \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(write_stamp)

$(ECO1_SYN)/rba.v: $(ECO1_SYN)/rba.md5
	@rm -rf $@ $(ECO1_SYN)/rba_stages
	$(SYNTH) tools/synth.tcl $(ECO1_SYN) $(LANES) $(THREADS) $(ECO1_RTL_FILES) > $(ECO1_SYN)/rba_synth.log 2>&1 \
	  || { tail -20 $(ECO1_SYN)/rba_synth.log; exit 1; }
	@cat $(ECO1_SYN)/rba_cells.rpt

# Equivalence of the patched netlists with the patched RTL, by the rules of
# 1.0 with the copy's sources and stages
eco1-eq-synth eco1-eq-final: SYN_DIR := $(ECO1_SYN)
eco1-eq-synth eco1-eq-final: RTL_FILES := $(ECO1_RTL_FILES)
eco1-eq-synth eco1-eq-final: EQ_DIR := $(ECO1_DIR)/eq

.PHONY: eco1-eq-synth eco1-eq-final eco1-own-checks signoff-eco1 signoff-eco1-function

eco1-eq-synth: $(ECO1_SYN)/rba.v
	$(call equivalence,synth,$<)

eco1-eq-final: $(ECO1_FLOW)/6_final.v $(ECO1_SYN)/rba.v
	$(call equivalence,final,$<)

# Own checks of the ECO's final layout: those of 1.0 and the APB read check
eco1-own-checks:
	$(MAKE) check-gates check-apb-x CHECK_NETLIST=$(ECO1_FLOW)/6_final.v CHECK_DIR=$(ECO1_DIR)/checks
	$(MAKE) check-metrics check-rails check-enclosure check-deck LAYOUT_DEF=$(ECO1_FLOW)/6_final.def \
	  LAYOUT_GDS=$(ECO1_FLOW)/6_final.gds PHYS_DIR=$(ECO1_DIR)/phys

# Sign-off of the patched RTL and bench, and of the whole ECO with its own
# checks and the read-back of its views
signoff-eco1-function: $(ECO1_DIR)/design.json
	$(SIGNOFF) run signoff/rba_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(ECO1_DIR)/signoff/function

signoff-eco1: eco1-final $(RF_VIEWS)
	$(SIGNOFF) run signoff/rba_eco1.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(ECO1_DIR)/signoff/rba_eco1; \
	  status=$$?; $(MAKE) eco1-own-checks || status=1; \
	  { $(MAKE) eco1-handoff && $(MAKE) eco1-check-handoff; } || status=1; exit $$status
