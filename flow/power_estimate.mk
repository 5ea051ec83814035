# Power estimate of a placed, globally routed or final layout on the workload

BUILD ?= build
THREADS ?= 4
ROUTER ?= openroad
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

POWER_FLOW_DIR ?= $(BUILD)/flow
POWER_STAGE ?= final
POWER_SOURCES ?= .
POWER_DIR ?= $(BUILD)/power/$(POWER_STAGE)
POWER_RF_VIEWS ?= $(BUILD)/views

# Database and netlist of each stage
# Global routing starts from the clock tree database, which has no netlist
# of its own, so one is written from it. Plain openroad reads the stage's DEF
# (POWER_DB=.../5_place.def) where the router's database is too new for it.
power_database_place := 5_place.odb
power_database_groute := 6_cts.odb
power_database_final := 6_final.odb
POWER_DB ?= $(POWER_FLOW_DIR)/$(power_database_$(POWER_STAGE))
POWER_SPEF ?= $(POWER_FLOW_DIR)/6_final.spef

power_netlist_place := $(POWER_FLOW_DIR)/5_place.v
power_netlist_groute := $(POWER_DIR)/netlist.v
power_netlist_final := $(POWER_FLOW_DIR)/6_final.v
POWER_NETLIST ?= $(power_netlist_$(POWER_STAGE))

power_simulation_dir = $(POWER_DIR)/simulation
power_sequential_model = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)
power_cell_models = $(filter-out $(power_sequential_model),$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) \
  $(CELL_MODEL_DIR)/empty.v $(power_simulation_dir)/sequential_cells.v
power_rf_models = $(POWER_SOURCES)/models/fakeregfile_32x46.v $(POWER_SOURCES)/models/fakeregfile_128x64.v

power_environment = RESULTS_DIR=$(POWER_DIR) POWER_DIR=$(POWER_DIR) POWER_STAGE=$(POWER_STAGE) \
  POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_RF_VIEWS=$(POWER_RF_VIEWS)

.PHONY: power-estimate power-activity

power-estimate: $(POWER_DIR)/summary.tsv
power-activity: $(POWER_DIR)/activity.saif

$(POWER_DIR)/netlist.v: $(POWER_DB)
	@mkdir -p $(@D)
	$(power_environment) POWER_WRITE_NETLIST=$@ $(ROUTER) -threads $(THREADS) -exit -no_init \
	  flow/power_estimate.tcl > $(POWER_DIR)/netlist.log 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

# Activity of the whole workload run on the stage's netlist
# The kit's flop models are UDPs, whose outputs change in the same step as
# the clock, so that a flop further down the tree can take its driver's new
# value. Their run-time copy updates the flops by non-blocking assignment,
# ties each delayed_* net of the ignored specify blocks to its pin, and names
# the remaining UDP instances.
# The activity is read from the cells' own ports, so every cell stays in the
# trace, but the bench's packages are left out, because plain openroad stops
# on a SAIF file with a second top instance or a scope name that starts
# with $. The netlist's own nets start with an underscore (_0703_), which the
# trace leaves out without --trace-underscore. Flops and memories start from
# random values, as in the testbench's netlist runs.
$(POWER_DIR)/activity.saif: $(POWER_NETLIST) $(POWER_SOURCES)/design.json $(power_rf_models)
	@test -n "$(power_sequential_model)" || { echo "$@: no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@rm -rf $(power_simulation_dir) && mkdir -p $(power_simulation_dir)
	@perl -pe 'if (/^\s*wire\s+delayed_/ && !/__bar/) { s/\bdelayed_(\w+)/delayed_$$1 = $$1/g }' \
	  -e 's/^(\s*)altos_dff\s*\((\w+),\s*\w+,\s*(\w+),\s*(\w+),\s*\w+\);/$$1reg $$2_state;\n$$1always \@(posedge $$3) $$2_state <= $$4;\n$$1assign $$2 = $$2_state;/;' \
	  -e 's/^(\s*)(altos_\w+)\s*\(/$$1$$2 u_$$2 (/' \
	  $(power_sequential_model) > $(power_simulation_dir)/sequential_cells.v
	@python3 checks/netlist_tables.py --netlist $(POWER_NETLIST) --models $(power_cell_models) $(power_rf_models) \
	  --out $(power_simulation_dir)/tables > /dev/null
	@printf '%s\n' --timescale 1ns/1ps $(power_simulation_dir)/trace.vlt $(power_cell_models) $(power_rf_models) \
	  $(power_simulation_dir)/tables/cell_aliases.v $(POWER_NETLIST) > $(power_simulation_dir)/files.f
	@echo '`verilator_config' > $(power_simulation_dir)/trace.vlt
	@python3 -c 'import json, re, sys; source, out = sys.argv[1:]; design = json.load(open(source + "/design.json")); \
	  bench = design["bench"]; files = [f"{source}/{path}" for path in bench["files"]]; \
	  open(out + "/files.f", "a").writelines([f"+incdir+{source}/{path}\n" for path in bench["inc"]] + \
	                                         [f"{path}\n" for path in files]); \
	  open(out + "/trace.vlt", "a").writelines(f"tracing_off -file \"{path}\"\n" for path in files \
	    if not re.search(r"\bmodule\s+%s\b" % bench["top"], open(path).read())); \
	  open(out + "/bench.txt", "w").write("%s %s\n" % (bench["top"], design["clocks"][0]["period_ns"]))' \
	  $(POWER_SOURCES) $(power_simulation_dir)
	@read -r top period < $(power_simulation_dir)/bench.txt; \
	printf '%s\n' 'module activity_dump;' '  initial begin' \
	  '    $$dumpfile("$(abspath $@)");' "    \$$dumpvars(0, $$top.dut);" '  end' 'endmodule' '' \
	  "bind $$top activity_dump activity_dump ();" > $(power_simulation_dir)/activity_dump.sv; \
	echo $(power_simulation_dir)/activity_dump.sv >> $(power_simulation_dir)/files.f; \
	echo "$$top/dut" > $(power_simulation_dir)/scope.txt
	@start=$$(date +%s); read -r top period < $(power_simulation_dir)/bench.txt; \
	verilator --binary --timing --trace-saif --trace-underscore --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module $$top --Mdir $(power_simulation_dir)/obj -o bench \
	  -f $(power_simulation_dir)/files.f > $(power_simulation_dir)/build.log 2>&1 \
	  || { tail -20 $(power_simulation_dir)/build.log; exit 1; }; \
	built=$$(date +%s); \
	$(power_simulation_dir)/obj/bench +test=workload +period_ns=$$period +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(power_simulation_dir)/run.log 2>&1; \
	finished=$$(date +%s); \
	last=$$(grep -v '^- \|^$$' $(power_simulation_dir)/run.log | tail -1); \
	if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $(power_simulation_dir)/run.log; then \
	  grep -m 5 'BENCH FAIL\|%Error' $(power_simulation_dir)/run.log; \
	  echo "$@: the workload failed on $(POWER_NETLIST), see $(power_simulation_dir)/run.log"; rm -f $@; exit 1; \
	fi; \
	grep '^FIGURE' $(power_simulation_dir)/run.log; \
	echo "simulation: build $$((built - start)) s, run $$((finished - built)) s" | tee $(POWER_DIR)/times.txt

$(POWER_DIR)/summary.tsv: $(POWER_DIR)/activity.saif $(POWER_DB) $(if $(filter final,$(POWER_STAGE)),$(POWER_SPEF)) \
  flow/power_estimate.tcl
	@start=$$(date +%s); \
	$(power_environment) POWER_ACTIVITY=$< POWER_SCOPE=$$(cat $(power_simulation_dir)/scope.txt) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init flow/power_estimate.tcl > $(POWER_DIR)/power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/power.log; exit 1; }; \
	echo "power: $$(($$(date +%s) - start)) s" | tee -a $(POWER_DIR)/times.txt
	@head -2 $(POWER_DIR)/annotation.rpt
	@column -t $@
