# rba: RTL to GDS, sign-off and hand-off views
SHELL := /bin/bash
.DEFAULT_GOAL := all
THREADS ?= 4
BUILD := build
SIGNOFF ?= signoff

include tools/flow.mk
include tools/checks.mk
include tools/capacity.mk
include checks/checks.mk
include checks/timing.mk
include flow/flow.mk
include flow/power_estimate.mk
include checks/handoff.mk
include tools/bench.mk
include eco/eco1.mk
include eco/eco1_layout.mk
include eco/eco1_handoff.mk
include grade8800/grade8800.mk
include compact/compact.mk
include compact/compact_signoff.mk
include compact/compact_checks.mk
include compact/compact_handoff.mk
include spare/spare.mk
include spare/spare_checks.mk
include spare/spare_signoff.mk
include spare/spare_handoff.mk
include eco/eco2.mk
include eco/eco2_layout.mk
include eco/eco2_signoff.mk
include eco/eco2_handoff.mk
include lp/lp.mk
include lp/lp_layout.mk
include lp/lp_signoff.mk
include lp/lp_handoff.mk
include lp1/lp1.mk
include lp1/lp1_layout.mk
include lp1/lp1_signoff.mk
include lp1/lp1_handoff.mk
include lp2/lp2.mk
include lp2/lp2_bench.mk
include lp2/lp2_proof.mk
include lp2/lp2_layout.mk
include lp2/lp2_signoff.mk
include lp2/lp2_handoff.mk

# RF views for timing and power
RF_MACROS := fakeregfile_32x46 fakeregfile_128x64
RF_VIEWS := $(RF_MACROS:%=$(BUILD)/views/%.lib)

$(BUILD)/views/%.lib: scripts/rf_views.py
	python3 scripts/rf_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

.PHONY: all views signoff signoff-rba signoff-function signoff-early own-checks
all: final

views: $(RF_VIEWS)

# Sign-off of the RTL and testbench: lock, design, bench, coverage, mutants
signoff-function:
	$(SIGNOFF) run signoff/rba.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Constraints and taps on the placed design
signoff-early: $(BUILD)/flow/5_place.def $(RF_VIEWS)
	$(SIGNOFF) run signoff/rba.toml --early $(BUILD)/flow/5_place.def -j $(THREADS) --out $(BUILD)/signoff/early

# Whole sign-off from a clean checkout: for each release, grade and part,
# the flow to GDS, the sign-off command, the project's own checks of the
# final layout, then the hand-off views and their read-back. The verdicts
# are the command's; an own check or a read-back that fails fails the
# target too, and the other levels still run. Release 1.0 and the tape-out
# base are built first, since ECO 1 and ECO 2 start from their routed
# databases, with 1.0's pin order, which the other levels' read-backs of pin
# compatibility compare with, and the patched sources, which the grade, the
# compact part, the tape-out base and releases 5.0 to 5.2 share. The levels
# then run at most SIGNOFF_PARALLEL at a time, the longest first, each with
# its own log in build/signoff/logs.
SIGNOFF_THREADS ?= 8
SIGNOFF_LEVELS := g8800 compact lp lp1 lp2 rba eco1 spare eco2
SIGNOFF_LEVEL_THREADS ?= 4
SIGNOFF_PARALLEL ?= 4
# SIGNOFF_RUN_FLAGS = --release runs each level's sign-off against the
# release bars
SIGNOFF_RUN_FLAGS ?=

signoff: $(RF_VIEWS)
	$(MAKE) final $(BUILD)/flow/rba_pins.txt
	$(MAKE) eco1-src eco1-synth eco2-src lp-src lp1-src lp2-src
	$(MAKE) spare-final
	@rm -rf $(BUILD)/signoff/logs && mkdir -p $(BUILD)/signoff/logs
	@printf '%s\n' $(SIGNOFF_LEVELS) | xargs -P $(SIGNOFF_PARALLEL) -I @level@ sh -c \
	  '$(MAKE) signoff-@level@ SIGNOFF_THREADS=$(SIGNOFF_LEVEL_THREADS) > $(BUILD)/signoff/logs/@level@.log 2>&1; \
	   echo $$? > $(BUILD)/signoff/logs/@level@.status'
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	  result=$$(cat $(BUILD)/signoff/logs/$$level.status 2>/dev/null || echo none); \
	  echo "=== signoff-$$level: exit $$result, log $(BUILD)/signoff/logs/$$level.log"; \
	  grep -h '^SIGNOFF' $(BUILD)/signoff/logs/$$level.log || echo "no sign-off verdict"; \
	  test "$$result" = 0 || status=1; \
	done; exit $$status

signoff-rba: final $(RF_VIEWS)
	$(SIGNOFF) run signoff/rba.toml $(SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/rba; \
	  status=$$?; $(MAKE) own-checks || status=1; \
	  { $(MAKE) handoff && $(MAKE) check-handoff; } || status=1; exit $$status

own-checks: final
	$(MAKE) check-gates CHECK_NETLIST=$(BUILD)/flow/6_final.v CHECK_DIR=$(BUILD)/checks/final
	$(MAKE) check-metrics check-rails check-enclosure check-deck
