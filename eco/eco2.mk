# ECO 2 on the tape-out base: the read-only ID register at 0x010
#
# The patch applies to ECO 1's copy of the sources, which are release 1.1's,
# in a copy of its own under build/eco2/src. The copy is synthesized as 1.0
# was, and the ECO stage rewires spare cells of the tape-out base.

ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/eco2.patch
ECO2_FLOW := $(ECO2_DIR)/flow
ECO2_SYN := $(ECO2_DIR)/syn

# ECO 1's copy holds the files that eco1.mk copies, under its own folder
ECO2_BASE := $(ECO1_COPIED:%=$(ECO1_SRC)/%)
ECO2_RTL_FILES := $(ECO1_BASE_RTL:%=$(ECO2_SRC)/%)

.PHONY: eco2-src eco2-synth

eco2-src: $(ECO2_DIR)/design.json
eco2-synth: $(ECO2_SYN)/rba.v

# Patched copy of ECO 1's copy, and a design description that names it
$(filter-out $(ECO1_RTL_FILES),$(ECO2_BASE)): $(ECO1_DIR)/design.json ;

$(ECO2_DIR)/src.md5: $(ECO2_BASE) $(ECO2_PATCH) eco/design_json.py FORCE
	$(write_stamp)

$(ECO2_DIR)/design.json: $(ECO2_DIR)/src.md5
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cd $(ECO1_SRC) && cp --parents $(ECO1_COPIED) $(abspath $(ECO2_SRC))/
	patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_PATCH)
	python3 eco/design_json.py $(ECO1_SRC)/design.json $(ECO2_SRC) $@

# Synthesis of the patched RTL, with the script and settings of 1.0
$(ECO2_RTL_FILES): $(ECO2_DIR)/design.json ;

$(ECO2_SYN)/rba.md5: $(ECO2_RTL_FILES) tools/synth.tcl \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc FORCE
	$(write_stamp)

$(ECO2_SYN)/rba.v: $(ECO2_SYN)/rba.md5
	@rm -rf $@ $(ECO2_SYN)/rba_stages
	$(SYNTH) tools/synth.tcl $(ECO2_SYN) $(LANES) $(THREADS) $(ECO2_RTL_FILES) > $(ECO2_SYN)/rba_synth.log 2>&1 \
	  || { tail -20 $(ECO2_SYN)/rba_synth.log; exit 1; }
	@cat $(ECO2_SYN)/rba_cells.rpt

# Equivalence of the patched netlists with the patched RTL, by the rules of
# 1.0 with the copy's sources and stages
eco2-eq-synth eco2-eq-final: SYN_DIR := $(ECO2_SYN)
eco2-eq-synth eco2-eq-final: RTL_FILES := $(ECO2_RTL_FILES)
eco2-eq-synth eco2-eq-final: EQ_DIR := $(ECO2_DIR)/eq

.PHONY: eco2-eq-synth eco2-eq-final signoff-eco2-function

eco2-eq-synth: $(ECO2_SYN)/rba.v
	$(call equivalence,synth,$<)

# The checker pairs registers by name, so the final netlist is compared in
# a copy where the spare flop that holds read_id takes the RTL register's
# name. The layout keeps the spare's own name, since a renamed cell counts
# as one removed and one added.
eco2-eq-final: $(ECO2_FLOW)/6_final.v $(ECO2_SYN)/rba.v
	@mkdir -p $(ECO2_DIR)/eq
	python3 eco/eco2_names.py $< $(ECO2_FLOW)/eco2_registers.txt $(ECO2_DIR)/eq/rba_final_named.v
	$(call equivalence,final,$(ECO2_DIR)/eq/rba_final_named.v)

# Sign-off of the patched RTL and bench
signoff-eco2-function: $(ECO2_DIR)/design.json
	$(SIGNOFF) run signoff/rba_eco2.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(ECO2_DIR)/signoff/function

# Patched bench on the netlists. On the tape-out base it must fail, at reads
# of ID and nowhere else, and on the ECO's final netlist every run must pass.
ECO2_BENCH = $(MAKE) --no-print-directory bench-netlist BENCH_SOURCES=$(ECO2_SRC)
ECO2_ID_READ := : read of (010|ID) gave [0-9a-fxz]{8} pslverr [01xz], expected 72000401 pslverr 0( under mask f{8})?$$

.PHONY: eco2-bench-base eco2-bench-final

eco2-bench-base: $(ECO2_DIR)/design.json
	@test -f $(SPARE_FLOW)/6_final.v || { echo "$@: no netlist $(SPARE_FLOW)/6_final.v"; exit 1; }
	@if $(ECO2_BENCH) BENCH_NETLIST=$(SPARE_FLOW)/6_final.v BENCH_NETLIST_DIR=$(ECO2_DIR)/bench_base; then \
	  echo "$@: the bench passes on $(SPARE_FLOW)/6_final.v"; exit 1; \
	fi
	@dir=$(ECO2_DIR)/bench_base; \
	test -f $$dir/runs.txt -a -f $$dir/results.txt || { echo "$@: the bench did not run"; exit 1; }; \
	test $$(grep -c . $$dir/runs.txt) -eq $$(grep -c . $$dir/results.txt) || { echo "$@: runs without a result"; exit 1; }; \
	if awk '$$2 != "PASS" && $$2 != "FAIL"' $$dir/results.txt | grep .; then echo "$@: runs that did not end"; exit 1; fi; \
	cat $$dir/*.mismatches > $$dir/mismatches.txt; \
	test -s $$dir/mismatches.txt || { echo "$@: no mismatches"; exit 1; }; \
	if grep -Eiv '$(ECO2_ID_READ)' $$dir/mismatches.txt | head -5 | grep .; then \
	  echo "$@: mismatches other than reads of ID"; exit 1; \
	fi; \
	echo "$@: the bench fails on the tape-out base at $$(grep -c . $$dir/mismatches.txt) reads of ID and nowhere else"; \
	for run in $$(awk '$$2 == "FAIL" {print $$1}' $$dir/results.txt); do \
	  echo "$$run:"; grep -m3 '^BENCH FAIL at ' $$dir/$$run.log | sed 's/^/    /'; \
	done

eco2-bench-final: $(ECO2_DIR)/design.json
	$(ECO2_BENCH) BENCH_NETLIST=$(ECO2_FLOW)/6_final.v BENCH_NETLIST_DIR=$(ECO2_DIR)/bench_final
