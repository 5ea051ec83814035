# Release 5.0 (rba_lp): release 4.1's function with ID at 0x7200_0500 and
# clock gates on the offset counters and the core's shadow configuration
#
# The sources are ECO 2's patched copy with three more patches, in a copy of
# their own under build/lp/src: the function (ID and the acknowledge's reset),
# the clock gates, and the testbench. 1.0's sources and ECO 2's copy stay as
# they are. The function patch alone gives the ungated reference that the
# gated netlist is proved against.

LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := lp/lp_id.patch lp/lp_gates.patch lp/lp_tb.patch
LP_FLOW := $(LP_DIR)/flow
LP_SYN := $(LP_DIR)/syn
LP_SETTINGS := lp/settings.tcl

# ID of release 5.0, which the APB read check expects
LP_ID := 72000500

LP_BASE := $(ECO1_COPIED:%=$(ECO2_SRC)/%)
LP_RTL_FILES := $(ECO1_BASE_RTL:%=$(LP_SRC)/%)
LP_REF_SRC := $(LP_DIR)/reference
LP_REF_FILES := $(ECO1_BASE_RTL:%=$(LP_REF_SRC)/%)

.PHONY: lp-src lp-synth

lp-src: $(LP_DIR)/design.json
lp-synth: $(LP_SYN)/rba.v

# Patched copy of ECO 2's copy, and a design description that names it
$(filter-out $(ECO2_RTL_FILES),$(LP_BASE)): $(ECO2_DIR)/design.json ;

$(LP_DIR)/src.md5: $(LP_BASE) $(LP_PATCHES) eco/design_json.py FORCE
	$(write_stamp)

$(LP_DIR)/design.json: $(LP_DIR)/src.md5
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cd $(ECO2_SRC) && cp --parents $(ECO1_COPIED) $(abspath $(LP_SRC))/
	for patch in $(LP_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(LP_SRC) $@
	rm -rf $(LP_REF_SRC) && mkdir -p $(LP_REF_SRC)
	cd $(ECO2_SRC) && cp --parents $(ECO1_BASE_RTL) $(abspath $(LP_REF_SRC))/
	patch -p1 -s -N -r - --no-backup-if-mismatch -d $(LP_REF_SRC) < lp/lp_id.patch

# Synthesis of the patched RTL with 1.0's script and constraints
$(LP_RTL_FILES): $(LP_DIR)/design.json ;

$(LP_SYN)/rba.md5: $(LP_RTL_FILES) tools/synth.tcl \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(write_stamp)

$(LP_SYN)/rba.v: $(LP_SYN)/rba.md5
	@rm -rf $@ $(LP_SYN)/rba_stages
	$(SYNTH) tools/synth.tcl $(LP_SYN) $(LANES) $(THREADS) $(LP_RTL_FILES) > $(LP_SYN)/rba_synth.log 2>&1 \
	  || { tail -20 $(LP_SYN)/rba_synth.log; exit 1; }
	@cat $(LP_SYN)/rba_cells.rpt

# Equivalence of the netlists with the patched RTL, by the rules of 1.0
lp-eq-synth lp-eq-place lp-eq-final lp-eq-gates: SYN_DIR := $(LP_SYN)
lp-eq-synth lp-eq-place lp-eq-final: RTL_FILES := $(LP_RTL_FILES)
lp-eq-synth lp-eq-place lp-eq-final: EQ_DIR := $(LP_DIR)/eq

.PHONY: lp-eq-synth lp-eq-place lp-eq-final lp-eq-gates signoff-lp-function

lp-eq-synth: $(LP_SYN)/rba.v
	$(call equivalence,synth,$<)

lp-eq-place: $(LP_SYN)/rba.v
	$(LP_MAKE) place
	$(call equivalence,place,$(LP_FLOW)/5_place.v)

lp-eq-final: $(LP_SYN)/rba.v
	$(LP_MAKE) final
	$(call equivalence,final,$(LP_FLOW)/6_final.v)

# No gated register misses a load: the synthesized netlist against the
# ungated reference, with the gated counters under 4.1's register names
lp-eq-gates: RTL_FILES := $(LP_REF_FILES)
lp-eq-gates: EQ_DIR := $(LP_DIR)/eq

$(LP_REF_FILES): $(LP_DIR)/design.json ;

lp-eq-gates: $(LP_SYN)/rba.v $(LP_REF_FILES)
	@mkdir -p $(LP_DIR)/eq
	python3 lp/gate_names.py $< $(LP_DIR)/eq/rba_synth_named.v
	$(call equivalence,gates,$(LP_DIR)/eq/rba_synth_named.v)

# Sign-off of the patched RTL and bench
signoff-lp-function: $(LP_DIR)/design.json
	$(SIGNOFF) run signoff/rba_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(LP_DIR)/signoff/function

# Bench on the final netlist
.PHONY: lp-bench-final

lp-bench-final: $(LP_DIR)/design.json
	$(MAKE) --no-print-directory bench-netlist BENCH_SOURCES=$(LP_SRC) \
	  BENCH_NETLIST=$(LP_FLOW)/6_final.v BENCH_NETLIST_DIR=$(LP_DIR)/bench_final

# The added case on release 4.1's RTL. It must fail, at the first STATUS
# read after a presetn that cut the transfer and nowhere else: with 4.1's
# unreset acknowledge that read shows BUSY and no CFG_VALID (an erratum of
# releases 1.0 to 4.1).
LP_41_DIR := $(LP_DIR)/bench41
LP_41_FAULT := read of 004 gave [0-9a-f]{8} pslverr 0, expected [0-9a-f]{8} pslverr 0 under mask [0-9a-f]{8}$$

.PHONY: lp-bench-41

lp-bench-41: $(ECO2_DIR)/design.json
	@rm -rf $(LP_41_DIR) && mkdir -p $(LP_41_DIR)/src
	@cd $(ECO2_SRC) && cp --parents $(ECO1_COPIED) $(abspath $(LP_41_DIR))/src/
	@patch -p1 -s -N -r - --no-backup-if-mismatch -d $(LP_41_DIR)/src < lp/lp_tb.patch
	@python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = ["+test=commit_reset"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(LP_41_DIR)/src/design.json
	@if BENCH_BUILD=$(abspath $(LP_41_DIR))/bench $(LP_41_DIR)/src/tb/run.sh; then \
	  echo "$@: the added case passes on 4.1's RTL"; exit 1; \
	fi
	@log=$(LP_41_DIR)/bench/verilator/test=commit_reset.log; \
	  test -f $$log || { echo "$@: no log"; exit 1; }; \
	  grep -q '^BENCH FAIL: ' $$log || { echo "$@: the run did not end on its own count"; tail -5 $$log; exit 1; }; \
	  sed -n 's/^BENCH FAIL at [0-9.]* ns: //p' $$log > $(LP_41_DIR)/mismatches.txt; \
	  test -s $(LP_41_DIR)/mismatches.txt || { echo "$@: no mismatches"; exit 1; }; \
	  if grep -Ev '$(LP_41_FAULT)' $(LP_41_DIR)/mismatches.txt | head -5 | grep .; then \
	    echo "$@: mismatches other than the first STATUS read"; exit 1; \
	  fi; \
	  echo "$@: the added case fails on 4.1's RTL at $$(grep -c . $(LP_41_DIR)/mismatches.txt) first STATUS reads and nowhere else"; \
	  sed 's/, offset .*//' $(LP_41_DIR)/mismatches.txt | sed 's/^/    /'
