# Release 5.2's added bench cases on release 5.1's RTL

# The queued records of test=stall must fail on 5.1 at every case and nowhere
# else. There a record of 3 to 5 entries whose pairs came in with gaps leaves
# with one idle cycle after its third data beat, so it takes n + 2 cycles.
LP2_51_DIR := $(LP2_DIR)/bench51
LP2_51_FAULT := ^queued records of [0-9 and]+ entries, one pair every (second|third|fourth) cycle: the records? took [0-9 and]+ cycles, not [0-9 and]+, with beats at( \+[0-9]+)+$$

.PHONY: lp2-bench-51

lp2-bench-51: $(LP1_DIR)/design.json
	@rm -rf $(LP2_51_DIR) && mkdir -p $(LP2_51_DIR)/src
	@cd $(LP1_SRC) && cp --parents $(ECO1_COPIED) $(abspath $(LP2_51_DIR))/src/
	@patch -p1 -s -N -r - --no-backup-if-mismatch -d $(LP2_51_DIR)/src < lp2/lp2_tb.patch
	@python3 -c 'import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  design["bench"]["plusargs"] = ["+test=stall"]; json.dump(design, open(path, "w"), indent=2)' \
	  $(LP2_51_DIR)/src/design.json
	@if BENCH_BUILD=$(abspath $(LP2_51_DIR))/bench $(LP2_51_DIR)/src/tb/run.sh; then \
	  echo "$@: the added cases pass on 5.1's RTL"; exit 1; \
	fi
	@log=$(LP2_51_DIR)/bench/verilator/test=stall.log; \
	  test -f $$log || { echo "$@: no log"; exit 1; }; \
	  grep -q '^BENCH FAIL: ' $$log || { echo "$@: the run did not end on its own count"; tail -5 $$log; exit 1; }; \
	  sed -n 's/^BENCH FAIL at [0-9.]* ns: //p' $$log > $(LP2_51_DIR)/mismatches.txt; \
	  test -s $(LP2_51_DIR)/mismatches.txt || { echo "$@: no mismatches"; exit 1; }; \
	  if grep -Ev "$(LP2_51_FAULT)" $(LP2_51_DIR)/mismatches.txt | head -5 | grep .; then \
	    echo "$@: mismatches other than the added cases"; exit 1; \
	  fi; \
	  for spacing in second third fourth; do \
	    for length in 3 4 5 '4 and 1'; do \
	      case="queued records of $$length entries, one pair every $$spacing cycle"; \
	      grep -qF "$$case:" $(LP2_51_DIR)/mismatches.txt || { echo "$@: no failure at $$case"; exit 1; }; \
	    done; \
	  done; \
	  echo "$@: the added cases fail on 5.1's RTL and nowhere else:"; sed 's/^/    /' $(LP2_51_DIR)/mismatches.txt
