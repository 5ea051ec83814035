# Spare-cell check of the tape-out base at placement

SPARE_CHECK_DEF ?= $(BUILD)/spare/flow/5_place.def
SPARE_CHECK_DIR ?= $(BUILD)/spare/spare_check

# Bad cases, each made from the good layout by tests/spare_cases.tcl and
# named KIND_DETAIL after the fault that the check must give
SPARE_CASES := band_west band_channel band_domain config split cluster halo strip tie clock scan scan_d \
  used domain fixed area none

# The check passes only on exit 0 with its PASS line.
define spare_check
DEF_FILE=$(1) $(OPENROAD) -threads $(THREADS) -exit -no_init tests/spare_check.tcl > $(2) 2>&1 \
  && grep -q '^spare_check: PASS' $(2)
endef

.PHONY: spare-check-place spare-check-cases

spare-check-place:
	@test -f $(SPARE_CHECK_DEF) || { echo "spare-check-place: $(SPARE_CHECK_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)
	@status=0; $(call spare_check,$(SPARE_CHECK_DEF),$(SPARE_CHECK_DIR)/spare_check.log) || status=1; \
	  grep '^spare_check:' $(SPARE_CHECK_DIR)/spare_check.log || tail -5 $(SPARE_CHECK_DIR)/spare_check.log; \
	  exit $$status

# The good layout must pass and each bad case must fail with the fault
# expected. A bad DEF is kept only when its case goes wrong.
spare-check-cases:
	@test -f $(SPARE_CHECK_DEF) || { echo "spare-check-cases: $(SPARE_CHECK_DEF) is missing"; exit 1; }
	@mkdir -p $(SPARE_CHECK_DIR)/cases
	@$(call spare_check,$(SPARE_CHECK_DEF),$(SPARE_CHECK_DIR)/cases/spare_good.log) \
	  || { echo "spare check fails the good layout $(SPARE_CHECK_DEF)"; grep '^spare_check:' $(SPARE_CHECK_DIR)/cases/spare_good.log \
	       || tail -5 $(SPARE_CHECK_DIR)/cases/spare_good.log; exit 1; }
	@for case in $(SPARE_CASES); do \
	  kind=$${case%%_*}; bad=$(SPARE_CHECK_DIR)/cases/spare_bad_$$case; \
	  DEF_FILE=$(SPARE_CHECK_DEF) SPARE_CASE=$$case SPARE_BAD_DEF=$$bad.def \
	    $(OPENROAD) -threads $(THREADS) -exit -no_init tests/spare_cases.tcl > $$bad.make.log 2>&1 \
	    || { echo "spare case $$case could not be made"; tail -5 $$bad.make.log; exit 1; }; \
	  if $(call spare_check,$$bad.def,$$bad.log); then \
	    echo "spare check passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q "^spare_check: $$kind:" $$bad.log || { echo "spare case $$case failed without a $$kind fault"; \
	    grep '^spare_check:' $$bad.log | tail -20; exit 1; }; \
	  echo "spare case $$case: $$(grep -m1 "^spare_check: $$kind:" $$bad.log)"; \
	  rm -f $$bad.def; \
	done
	@echo "spare check: good layout passes, $(words $(SPARE_CASES)) bad cases fail"
