# Testbench runs: every run of design.json in Verilator, then in Poppy

SIMULATOR ?= poppy
BENCH_BUILD ?= build/bench

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator bench-poppy

bench-verilator:
	BENCH_BUILD=$(BENCH_BUILD) tb/run.sh

# Four-state runs; the bench draws its own stimulus, so the simulator seed is fixed
bench-poppy:
	BENCH_BUILD=$(BENCH_BUILD) tb/run.sh --name poppy --sim "$(SIMULATOR) sim --top rba_tb --seed 1 --threads 4"

# Testbench on a netlist: every run of BENCH_SOURCES/design.json, with that
# copy's testbench and register-file models
BENCH_SOURCES ?= .
BENCH_NETLIST ?= $(BUILD)/flow/6_final.v
BENCH_NETLIST_DIR ?= $(BUILD)/bench_netlist
BENCH_SEED ?= 1
BENCH_TIMEOUT ?= 900
BENCH_RF_MODELS = $(BENCH_SOURCES)/models/fakeregfile_32x46.v $(BENCH_SOURCES)/models/fakeregfile_128x64.v

.PHONY: bench-netlist

# Flops start from random values. From X the lane outputs stay unknown until
# the reset reaches them, which the bench counts as mismatches, and the reset
# check covers the start from X. Each run gets a line in results.txt: PASS,
# FAIL when the bench ended on its own count of mismatches and every error of
# the simulator repeats one of them (listed in RUN.mismatches), or BROKEN for
# anything else, such as a crash, a time-out or a log that ends otherwise.
bench-netlist:
	@test -n "$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)" || { echo "$@: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@test -f $(BENCH_NETLIST) || { echo "$@: no netlist $(BENCH_NETLIST)"; exit 1; }
	@test -f $(BENCH_SOURCES)/design.json || { echo "$@: no design.json in $(BENCH_SOURCES)"; exit 1; }
	@rm -rf $(BENCH_NETLIST_DIR) && mkdir -p $(BENCH_NETLIST_DIR)
	@python3 checks/netlist_tables.py --netlist $(BENCH_NETLIST) \
	  --models $(CELL_MODELS) $(BENCH_RF_MODELS) --out $(BENCH_NETLIST_DIR)/tables
	@printf '%s\n' --timescale 1ns/1ps -nospecify $(CELL_MODELS) $(BENCH_RF_MODELS) \
	  $(BENCH_NETLIST_DIR)/tables/cell_aliases.v $(BENCH_NETLIST) > $(BENCH_NETLIST_DIR)/files.f
	@python3 -c 'import json, sys; source, out = sys.argv[1:]; design = json.load(open(source + "/design.json")); \
	  bench = design["bench"]; \
	  open(out + "/files.f", "a").writelines([f"+incdir+{source}/{path}\n" for path in bench["inc"]] + \
	                                         [f"{source}/{path}\n" for path in bench["files"]]); \
	  open(out + "/runs.txt", "w").writelines(run + "\n" for run in bench["plusargs"]); \
	  open(out + "/bench.txt", "w").write("%s %s\n" % (bench["top"], design["clocks"][0]["period_ns"]))' \
	  $(BENCH_SOURCES) $(BENCH_NETLIST_DIR)
	@dir=$(BENCH_NETLIST_DIR); read -r top period < $$dir/bench.txt; \
	while read -r run; do \
	  label=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); log=$$dir/$$label.log; \
	  timeout $(BENCH_TIMEOUT) $(SIMULATOR) sim -f $$dir/files.f --top $$top --seed 1 --threads $(THREADS) \
	    -initreg random:$(BENCH_SEED) $$run +period_ns=$$period < /dev/null > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^\s*$$' $$log | tail -1); \
	  sed -n 's/^BENCH FAIL at [0-9.]* ns: //p' $$log > $$dir/$$label.mismatches; \
	  mismatches=$$(grep -c . $$dir/$$label.mismatches); \
	  strays=$$(grep '^ERROR' $$log | sed 's/^ERROR: [^ ]*: //' | grep -cvxF -f $$dir/$$label.mismatches); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$mismatches -eq 0 ] && ! grep -q '^ERROR' $$log; then \
	    result=PASS; \
	  elif [ $$status -le 1 ] && [ $$mismatches -gt 0 ] && [ "$$last" = "BENCH FAIL: $$mismatches mismatches" ] \
	       && [ $$strays -eq 0 ]; then \
	    result=FAIL; \
	  else \
	    result=BROKEN; \
	  fi; \
	  printf '%-24s %-6s exit %-3s %s\n' "$$label" $$result $$status "$$last" | tee -a $$dir/results.txt; \
	done < $$dir/runs.txt; \
	runs=$$(grep -c . $$dir/runs.txt); passed=$$(awk '$$2 == "PASS"' $$dir/results.txt | wc -l); \
	echo "bench on $(BENCH_NETLIST): $$runs runs, $$passed passed"; \
	test $$runs -gt 0 && test $$passed -eq $$runs
