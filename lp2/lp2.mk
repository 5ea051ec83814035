# Release 5.2 (rba_lp2): release 5.1 with the level packer's close rule
# mended, so that a record whose entries are queued leaves a beat a cycle,
# and ID at 0x7200_0502
#
# The sources are release 5.1's patched copy with two more patches, in a copy
# of their own under build/lp2/src: the design mend (lp2/lp2_fix.patch) and
# the bench's added cases (lp2/lp2_tb.patch). Release 5.1's copy stays as it
# is. The layout is a new run of 5.1's flow and settings.

LP2_DIR := $(BUILD)/lp2
LP2_SRC := $(LP2_DIR)/src
LP2_PATCHES := $(LP1_PATCHES) lp2/lp2_fix.patch lp2/lp2_tb.patch
LP2_FLOW := $(LP2_DIR)/flow
LP2_SYN := $(LP2_DIR)/syn
# The layout takes release 5.1's settings as they are
LP2_SETTINGS := lp1/settings.tcl

# ID of release 5.2, which the APB read check expects
LP2_ID := 72000502

LP2_RTL_FILES := $(ECO1_BASE_RTL:%=$(LP2_SRC)/%)

.PHONY: lp2-src lp2-synth

lp2-src: $(LP2_DIR)/design.json
lp2-synth: $(LP2_SYN)/rba.v

# Patched copy of ECO 2's copy, and a design description that names it
$(LP2_DIR)/src.md5: $(LP_BASE) $(LP2_PATCHES) eco/design_json.py FORCE
	$(write_stamp)

$(LP2_DIR)/design.json: $(LP2_DIR)/src.md5
	rm -rf $(LP2_SRC) && mkdir -p $(LP2_SRC)
	cd $(ECO2_SRC) && cp --parents $(ECO1_COPIED) $(abspath $(LP2_SRC))/
	for patch in $(LP2_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(LP2_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(LP2_SRC) $@

# Synthesis of the patched RTL with 1.0's script and constraints
$(LP2_RTL_FILES): $(LP2_DIR)/design.json ;

$(LP2_SYN)/rba.md5: $(LP2_RTL_FILES) tools/synth.tcl \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(write_stamp)

$(LP2_SYN)/rba.v: $(LP2_SYN)/rba.md5
	@rm -rf $@ $(LP2_SYN)/rba_stages
	$(SYNTH) tools/synth.tcl $(LP2_SYN) $(LANES) $(THREADS) $(LP2_RTL_FILES) > $(LP2_SYN)/rba_synth.log 2>&1 \
	  || { tail -20 $(LP2_SYN)/rba_synth.log; exit 1; }
	@cat $(LP2_SYN)/rba_cells.rpt

# Equivalence of the netlists with the patched RTL, by the rules of 1.0
lp2-eq-synth lp2-eq-place lp2-eq-final: SYN_DIR := $(LP2_SYN)
lp2-eq-synth lp2-eq-place lp2-eq-final: RTL_FILES := $(LP2_RTL_FILES)
lp2-eq-synth lp2-eq-place lp2-eq-final: EQ_DIR := $(LP2_DIR)/eq

.PHONY: lp2-eq-synth lp2-eq-place lp2-eq-final signoff-lp2-function

lp2-eq-synth: $(LP2_SYN)/rba.v
	$(call equivalence,synth,$<)

lp2-eq-place: $(LP2_SYN)/rba.v
	$(LP2_MAKE) place
	$(call equivalence,place,$(LP2_FLOW)/5_place.v)

lp2-eq-final: $(LP2_SYN)/rba.v
	$(LP2_MAKE) final
	$(call equivalence,final,$(LP2_FLOW)/6_final.v)

# Sign-off of the patched RTL and bench
signoff-lp2-function: $(LP2_DIR)/design.json
	$(SIGNOFF) run signoff/rba_lp2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(LP2_DIR)/signoff/function

# Bench on the final netlist
.PHONY: lp2-bench-final

lp2-bench-final: $(LP2_DIR)/design.json
	$(MAKE) --no-print-directory bench-netlist BENCH_SOURCES=$(LP2_SRC) \
	  BENCH_NETLIST=$(LP2_FLOW)/6_final.v BENCH_NETLIST_DIR=$(LP2_DIR)/bench_final

