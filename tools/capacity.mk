# Level queue capacity of a held lane, on the RTL of a source folder

SIMULATOR ?= poppy
THREADS ?= 4
CAPACITY_SOURCES ?= .
CAPACITY_DIR ?= $(BUILD)/checks_capacity/check
CAPACITY_TIMEOUT ?= 600

# File list in $(1): the folder's models, then the RTL that its design.json names
define capacity_files
	@test -f $(CAPACITY_SOURCES)/design.json || { echo "capacity check: no design.json in '$(CAPACITY_SOURCES)'"; exit 1; }
	@ls $(CAPACITY_SOURCES)/models/*.v > /dev/null 2>&1 || \
	  { echo "capacity check: no models in '$(CAPACITY_SOURCES)'"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	@python3 -c 'import glob, json, sys; source, out = sys.argv[1:]; \
	  files = json.load(open(source + "/design.json"))["files"]; \
	  paths = sorted(glob.glob(source + "/models/*.v")) + [source + "/" + path for path in files]; \
	  lines = ["--timescale 1ns/1ps", "+incdir+checks"] + paths + ["checks/capacity_tb.sv"]; \
	  open(out, "w").writelines(line + "\n" for line in lines)' \
	  $(CAPACITY_SOURCES) $(1)/files.f
	@for path in $$(grep -v '^[-+]' $(1)/files.f); do \
	  test -f $$path || { echo "capacity check: no file $$path"; exit 1; }; \
	done
endef

# Runs $(2) with its log in $(1)/sim.log. It passes only on exit 0 with the PASS line.
define capacity_run
	@timeout $(CAPACITY_TIMEOUT) $(2) > $(1)/sim.log 2>&1; status=$$?; \
	grep -v '^\s*$$' $(1)/sim.log | tail -12; \
	if [ $$status -eq 124 ]; then echo "capacity check: timed out after $(CAPACITY_TIMEOUT) s"; fi; \
	test $$status -eq 0 && grep -qx 'capacity check: PASS' $(1)/sim.log
endef

.PHONY: check-capacity check-capacity-verilator check-capacity-levels check-capacity-cases

CAPACITY_SIMULATE = $(SIMULATOR) sim -f $(CAPACITY_DIR)/files.f --top capacity_tb --seed 1 --threads $(THREADS)

check-capacity:
	$(call capacity_files,$(CAPACITY_DIR))
	@echo "capacity check on $(CAPACITY_SOURCES)"
	$(call capacity_run,$(CAPACITY_DIR),$(CAPACITY_SIMULATE))

# The same bench in Verilator, which stops at the first $error unless its limit is raised
check-capacity-verilator:
	$(call capacity_files,$(CAPACITY_DIR)/verilator)
	@echo "capacity check on $(CAPACITY_SOURCES) in Verilator"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module capacity_tb \
	  --Mdir $(CAPACITY_DIR)/verilator/obj -o capacity_tb -f $(CAPACITY_DIR)/verilator/files.f \
	  > $(CAPACITY_DIR)/verilator/build.log 2>&1 || { tail -20 $(CAPACITY_DIR)/verilator/build.log; \
	  echo "capacity check: the build failed, see $(CAPACITY_DIR)/verilator/build.log"; exit 1; }
	$(call capacity_run,$(CAPACITY_DIR)/verilator,$(CAPACITY_DIR)/verilator/obj/capacity_tb +verilator+error+limit+100)

# Every level's own copy of the RTL, each in a folder named after the level. The
# copies are read as they stand, so a level whose copy is missing fails.
CAPACITY_LEVELS = rba:. rba_eco1:$(ECO1_SRC) rba_eco2:$(ECO2_SRC) rba_lp:$(LP_SRC) rba_lp1:$(LP1_SRC) \
  rba_lp2:$(LP2_SRC)

check-capacity-levels:
	@failed=""; \
	for level in $(CAPACITY_LEVELS); do \
	  name=$${level%%:*}; source=$${level#*:}; \
	  if [ -z "$$source" ]; then \
	    echo "capacity check: no source folder for $$name"; failed="$$failed $$name"; continue; \
	  fi; \
	  $(MAKE) --no-print-directory check-capacity CAPACITY_SOURCES=$$source \
	    CAPACITY_DIR=$(BUILD)/checks_capacity/$$name || failed="$$failed $$name"; \
	done; \
	test -z "$$failed" || { echo "capacity check failed on:$$failed"; exit 1; }; \
	echo "capacity check passed on every level"

# Every tests/cases/capacity_bad_*.sed edits the file named on its first line
# in a copy of CAPACITY_SOURCES. The check must fail on the copy with the
# bench's own message rather than a build error.
CAPACITY_CASES_DIR ?= $(BUILD)/checks_capacity/cases

check-capacity-cases:
	@test -f $(CAPACITY_SOURCES)/design.json || { echo "$@: no design.json in '$(CAPACITY_SOURCES)'"; exit 1; }
	@cases=$$(ls tests/cases/capacity_bad_*.sed 2>/dev/null); \
	test -n "$$cases" || { echo "$@: no cases"; exit 1; }; \
	for case in $$cases; do \
	  name=$$(basename $$case .sed); folder=$(CAPACITY_CASES_DIR)/$$name; \
	  target=$$(sed -n '1s/^# *\([^ ]*\).*/\1/p' $$case); \
	  if [ -z "$$target" ] || [ ! -f $(CAPACITY_SOURCES)/$$target ]; then \
	    echo "$$case names no file of $(CAPACITY_SOURCES) on its first line"; exit 1; \
	  fi; \
	  rm -rf $$folder && mkdir -p $$folder/src; \
	  cp -r $(CAPACITY_SOURCES)/design.json $(CAPACITY_SOURCES)/rtl $(CAPACITY_SOURCES)/models $$folder/src/ || exit 1; \
	  sed -f $$case $(CAPACITY_SOURCES)/$$target > $$folder/src/$$target || exit 1; \
	  if cmp -s $(CAPACITY_SOURCES)/$$target $$folder/src/$$target; then echo "$$case changes nothing"; exit 1; fi; \
	  if $(MAKE) --no-print-directory check-capacity CAPACITY_SOURCES=$$folder/src CAPACITY_DIR=$$folder/check \
	       > $$folder/make.log 2>&1; then \
	    echo "$$case passes the check"; exit 1; \
	  fi; \
	  grep -q "^ERROR: .*capacity check:" $$folder/make.log || { echo "$$case failed for another reason"; \
	    tail -20 $$folder/make.log; exit 1; }; \
	  echo "$$name fails as it should:"; grep "^ERROR: .*capacity check:" $$folder/make.log | sed 's/^/    /'; \
	done
