# Release 5.1 (rba_lp1): release 5.0 with two mends, the level queue's word
# packing and the merge flags' clamps, and ID at 0x7200_0501
#
# The sources are release 5.0's patched copy with two more patches, in a copy
# of their own under build/lp1/src: the design mend (lp1/lp1_fix.patch) and
# the bench's added cases (lp1/lp1_tb.patch). Release 5.0's copy stays as it
# is. The layout is a new run of 5.0's flow and settings.

LP1_DIR := $(BUILD)/lp1
LP1_SRC := $(LP1_DIR)/src
LP1_PATCHES := $(LP_PATCHES) lp1/lp1_fix.patch lp1/lp1_tb.patch
LP1_FLOW := $(LP1_DIR)/flow
LP1_SYN := $(LP1_DIR)/syn
LP1_SETTINGS := lp1/settings.tcl

# ID of release 5.1, which the APB read check expects
LP1_ID := 72000501

LP1_RTL_FILES := $(ECO1_BASE_RTL:%=$(LP1_SRC)/%)

.PHONY: lp1-src lp1-synth

lp1-src: $(LP1_DIR)/design.json
lp1-synth: $(LP1_SYN)/rba.v

# Patched copy of ECO 2's copy, and a design description that names it
$(LP1_DIR)/src.md5: $(LP_BASE) $(LP1_PATCHES) eco/design_json.py FORCE
	$(write_stamp)

$(LP1_DIR)/design.json: $(LP1_DIR)/src.md5
	rm -rf $(LP1_SRC) && mkdir -p $(LP1_SRC)
	cd $(ECO2_SRC) && cp --parents $(ECO1_COPIED) $(abspath $(LP1_SRC))/
	for patch in $(LP1_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(LP1_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO2_SRC)/design.json $(LP1_SRC) $@

# Synthesis of the patched RTL with 1.0's script and constraints
$(LP1_RTL_FILES): $(LP1_DIR)/design.json ;

$(LP1_SYN)/rba.md5: $(LP1_RTL_FILES) tools/synth.tcl \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(write_stamp)

$(LP1_SYN)/rba.v: $(LP1_SYN)/rba.md5
	@rm -rf $@ $(LP1_SYN)/rba_stages
	$(SYNTH) tools/synth.tcl $(LP1_SYN) $(LANES) $(THREADS) $(LP1_RTL_FILES) > $(LP1_SYN)/rba_synth.log 2>&1 \
	  || { tail -20 $(LP1_SYN)/rba_synth.log; exit 1; }
	@cat $(LP1_SYN)/rba_cells.rpt

# Equivalence of the netlists with the patched RTL, by the rules of 1.0
lp1-eq-synth lp1-eq-place lp1-eq-final: SYN_DIR := $(LP1_SYN)
lp1-eq-synth lp1-eq-place lp1-eq-final: RTL_FILES := $(LP1_RTL_FILES)
lp1-eq-synth lp1-eq-place lp1-eq-final: EQ_DIR := $(LP1_DIR)/eq

.PHONY: lp1-eq-synth lp1-eq-place lp1-eq-final signoff-lp1-function

lp1-eq-synth: $(LP1_SYN)/rba.v
	$(call equivalence,synth,$<)

lp1-eq-place: $(LP1_SYN)/rba.v
	$(LP1_MAKE) place
	$(call equivalence,place,$(LP1_FLOW)/5_place.v)

lp1-eq-final: $(LP1_SYN)/rba.v
	$(LP1_MAKE) final
	$(call equivalence,final,$(LP1_FLOW)/6_final.v)

# Sign-off of the patched RTL and bench
signoff-lp1-function: $(LP1_DIR)/design.json
	$(SIGNOFF) run signoff/rba_lp1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(LP1_DIR)/signoff/function

# Bench on the final netlist
.PHONY: lp1-bench-final

lp1-bench-final: $(LP1_DIR)/design.json
	$(MAKE) --no-print-directory bench-netlist BENCH_SOURCES=$(LP1_SRC) \
	  BENCH_NETLIST=$(LP1_FLOW)/6_final.v BENCH_NETLIST_DIR=$(LP1_DIR)/bench_final

# The added stall cases on release 5.0's RTL. They must fail there, at the
# two patterns of lone entries with gaps and at the lane-by-lane sender, and
# nowhere else: 5.0 closes a word in every cycle without a pair, so a lane
# takes only 32 or 33 such entries (an erratum of releases 1.0 to 5.0).
LP1_50_DIR := $(LP1_DIR)/bench50
LP1_50_FAULT := (lone entries, one-pair beats every (second|third) cycle: lane 0's level ready stayed low after [0-9]+ entries with nothing leaving, the floor is 60|lane by lane: the sender hangs, .*)$$

.PHONY: lp1-bench-50

lp1-bench-50: $(LP_DIR)/design.json
	@rm -rf $(LP1_50_DIR) && mkdir -p $(LP1_50_DIR)/src
	@cd $(LP_SRC) && cp --parents $(ECO1_COPIED) $(abspath $(LP1_50_DIR))/src/
	@patch -p1 -s -N -r - --no-backup-if-mismatch -d $(LP1_50_DIR)/src < lp1/lp1_tb.patch
	@python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = ["+test=stall"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(LP1_50_DIR)/src/design.json
	@if BENCH_BUILD=$(abspath $(LP1_50_DIR))/bench $(LP1_50_DIR)/src/tb/run.sh; then \
	  echo "$@: the added cases pass on 5.0's RTL"; exit 1; \
	fi
	@log=$(LP1_50_DIR)/bench/verilator/test=stall.log; \
	  test -f $$log || { echo "$@: no log"; exit 1; }; \
	  grep -q '^BENCH FAIL: ' $$log || { echo "$@: the run did not end on its own count"; tail -5 $$log; exit 1; }; \
	  sed -n 's/^BENCH FAIL at [0-9.]* ns: //p' $$log > $(LP1_50_DIR)/mismatches.txt; \
	  test -s $(LP1_50_DIR)/mismatches.txt || { echo "$@: no mismatches"; exit 1; }; \
	  if grep -Ev "$(LP1_50_FAULT)" $(LP1_50_DIR)/mismatches.txt | head -5 | grep .; then \
	    echo "$@: mismatches other than the added cases"; exit 1; \
	  fi; \
	  for pattern in 'every second cycle' 'every third cycle' 'lane by lane'; do \
	    grep -q "$$pattern" $(LP1_50_DIR)/mismatches.txt || { echo "$@: no failure at $$pattern"; exit 1; }; \
	  done; \
	  echo "$@: the added cases fail on 5.0's RTL and nowhere else:"; sed 's/^/    /' $(LP1_50_DIR)/mismatches.txt
