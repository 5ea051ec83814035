# Proofs of the level packer's close rule on one lane, for release 5.2 and,
# as the failing case, release 5.1

SBY ?= sby
LP2_PROOF := $(LP2_DIR)/proof

# An entry behind a moved head that was accepted this many cycles earlier must
# make the head ready in the next cycle. Release 5.2 fails at 2, since the port
# register, the RF write and the RF read lie between the port and the head.
PACKING_WINDOW := 3
PACKING_TASKS := ready_bmc ready_prove ready_cover capacity_bmc capacity_prove

define packing_config
@rm -rf $(1) && mkdir -p $(1)
@sed -e 's|@SOURCES@|$(abspath $(2))|g' -e 's|@HARNESS@|$(abspath checks/packing/packing_check.sv)|' \
  -e 's|@WINDOW@|$(PACKING_WINDOW)|g' checks/packing/packing.sby > $(1)/packing.sby
endef

.PHONY: lp2-prove-packing lp2-prove-packing-51

# Release 5.2: bounded and inductive proofs of both properties, and a cover
# of a move behind a long wait
lp2-prove-packing: $(LP2_DIR)/design.json
	$(call packing_config,$(LP2_PROOF)/packing,$(LP2_SRC))
	@cd $(LP2_PROOF)/packing && $(SBY) -f -j $(THREADS) packing.sby $(PACKING_TASKS) > sby.log 2>&1; \
	  status=$$?; grep -h 'summary:  \|successful\|DONE' sby.log; \
	  test $$status -eq 0 || { echo "$@: sby returned $$status, see $(LP2_PROOF)/packing/sby.log"; exit 1; }

# Release 5.1 must fail on ready_after_move with a counterexample, and on
# nothing else
lp2-prove-packing-51: $(LP1_DIR)/design.json
	$(call packing_config,$(LP2_PROOF)/packing_51,$(LP1_SRC))
	@cd $(LP2_PROOF)/packing_51 && $(SBY) -f packing.sby fault > sby.log 2>&1; \
	  status=$$?; grep -h 'summary:  \|DONE' sby.log; \
	  test $$status -eq 2 || { echo "$@: expected a counterexample, sby returned $$status"; exit 1; }; \
	  grep -q 'failed assertion packing_check.ready_after_move ' sby.log \
	    || { echo "$@: no counterexample on ready_after_move"; exit 1; }; \
	  if grep 'failed assertion' sby.log | grep -v 'packing_check.ready_after_move '; then \
	    echo "$@: another property failed"; exit 1; \
	  fi; \
	  echo "$@: counterexample as expected, trace in $(LP2_PROOF)/packing_51/packing_fault/engine_0/trace.vcd"
