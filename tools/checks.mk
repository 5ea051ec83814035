# Gate-level checks of a netlist in the simulator: scan shift, reset from X, isolation

SIMULATOR ?= poppy
THREADS ?= 4
CHECK_NETLIST ?= $(BUILD)/flow/5_place.v
CHECK_DEF ?= $(CHECK_NETLIST:.v=.def)
CHECK_CHAINS ?= $(dir $(CHECK_NETLIST))scan_chains.txt
CHECK_DIR ?= $(BUILD)/checks
CHECK_SEED ?= 1

# Cell models are read where the kit keeps them. Only the RVT views exist, so
# the tables step maps the LVT and SLVT cells onto them.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v
RF_MODELS := models/fakeregfile_32x46.v models/fakeregfile_128x64.v

# Runs one testbench on CHECK_NETLIST: $(1) folder, $(2) testbench, $(3) table
# options, $(4) simulator options. It passes only on exit 0 with the PASS line.
define gate_check
	@test -n "$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_*.v)" || { echo "$(2): no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@test -f $(CHECK_NETLIST) || { echo "$(2): no netlist $(CHECK_NETLIST)"; exit 1; }
	@rm -rf $(CHECK_DIR)/$(1) && mkdir -p $(CHECK_DIR)/$(1)
	@python3 checks/netlist_tables.py --netlist $(CHECK_NETLIST) $(3) \
	  --models $(CELL_MODELS) $(RF_MODELS) --out $(CHECK_DIR)/$(1)/tables
	@printf '%s\n' --timescale 1ns/1ps -nospecify +incdir+$(CHECK_DIR)/$(1)/tables +incdir+checks \
	  $(CELL_MODELS) $(RF_MODELS) $(CHECK_DIR)/$(1)/tables/cell_aliases.v $(CHECK_NETLIST) \
	  checks/$(2).sv > $(CHECK_DIR)/$(1)/files.f
	$(SIMULATOR) sim -f $(CHECK_DIR)/$(1)/files.f --top $(2) --seed $(CHECK_SEED) --threads $(THREADS) $(4) \
	  > $(CHECK_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	  grep -v '^\s*$$' $(CHECK_DIR)/$(1)/sim.log | tail -12; \
	  test $$status -eq 0 && grep -q ': PASS' $(CHECK_DIR)/$(1)/sim.log
endef

.PHONY: check-gates check-scan check-reset-x check-apb-x check-isolation \
  check-gates-cases check-scan-cases check-reset-x-cases check-apb-x-cases check-isolation-cases

check-gates: check-scan check-reset-x check-isolation

check-scan:
	$(call gate_check,scan,scan_shift_tb,--chains $(CHECK_CHAINS))

check-reset-x:
	$(call gate_check,reset_x,reset_xcheck_tb,)

# Register reads from X and after each reset alone. It belongs to ECO 1, so
# release 1.0's check-gates leaves it out.
# APB_X_ARGS = +id=HEX reads ID too, which must return HEX
APB_X_ARGS ?=

check-apb-x:
	$(call gate_check,apb_x,apb_xcheck_tb,,$(APB_X_ARGS))

# Flops start from random values, so that an unknown can only come from the
# region. The reset check covers the start from X.
check-isolation:
	$(call gate_check,isolation,isolation_tb,--def $(CHECK_DEF),-initreg random:$(CHECK_SEED) +stop_clock=0)
	$(call gate_check,isolation_stopped,isolation_tb,--def $(CHECK_DEF),-initreg random:$(CHECK_SEED) +stop_clock=1)

# Every tests/cases/CHECK_bad_* (a sed script, or a Python script from the
# netlist to a copy) makes a netlist that the check must fail, with the
# testbench's own message rather than a build error.
check-gates-cases: check-scan-cases check-reset-x-cases check-isolation-cases

check-scan-cases: CASE_PREFIX = scan
check-scan-cases: CASE_MESSAGE = scan shift:
check-reset-x-cases: CASE_PREFIX = reset_x
check-reset-x-cases: CASE_MESSAGE = reset check:
check-apb-x-cases: CASE_PREFIX = apb_x
check-apb-x-cases: CASE_MESSAGE = apb read check:
check-isolation-cases: CASE_PREFIX = isolation
check-isolation-cases: CASE_MESSAGE = isolation:

check-scan-cases check-reset-x-cases check-apb-x-cases check-isolation-cases:
	@test -f $(CHECK_NETLIST) || { echo "$@: no netlist $(CHECK_NETLIST)"; exit 1; }
	@cases=$$(ls tests/cases/$(CASE_PREFIX)_bad_*.sed tests/cases/$(CASE_PREFIX)_bad_*.py 2>/dev/null); \
	test -n "$$cases" || { echo "$@: no cases"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $${case%.*}); folder=$(CHECK_DIR)/cases/$$name; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  case $$case in \
	    *.sed) sed -f $$case $(CHECK_NETLIST) > $$folder/netlist.v ;; \
	    *.py) python3 $$case $(CHECK_NETLIST) $$folder/netlist.v ;; \
	  esac || exit 1; \
	  if cmp -s $(CHECK_NETLIST) $$folder/netlist.v; then echo "$$case changes nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory check-$(subst _,-,$(CASE_PREFIX)) CHECK_NETLIST=$$folder/netlist.v \
	       CHECK_DEF=$(CHECK_DEF) CHECK_CHAINS=$(CHECK_CHAINS) CHECK_DIR=$$folder > $$folder/make.log 2>&1; then \
	    echo "$$case passes the check"; exit 1; \
	  fi; \
	  grep -q "ERROR: .*$(CASE_MESSAGE)" $$folder/make.log || { echo "$$case failed for another reason"; tail -20 $$folder/make.log; exit 1; }; \
	  echo "$$name fails as it should:"; grep -m1 "ERROR: .*$(CASE_MESSAGE)" $$folder/make.log | sed 's/^/    /'; \
	done
