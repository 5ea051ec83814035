# Layout of ECO 1 on the routed database of release 1.0

ECO1_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_PATCH_RESULTS := $(addprefix $(ECO1_FLOW)/,eco1_patch.tcl eco1_patch.rpt)
ECO1_LAYOUT_RESULTS := $(addprefix $(ECO1_FLOW)/,7_eco.odb 7_eco.def eco1_report.txt)
ECO1_FINAL_RESULTS := $(addprefix $(ECO1_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef \
  6_final.spef 6_final_timing.rpt)

.PHONY: eco1-patch eco1-layout eco1-final

eco1-patch: $(ECO1_PATCH_RESULTS)
eco1-layout: $(ECO1_LAYOUT_RESULTS)
eco1-final: $(ECO1_FINAL_RESULTS) $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/scan_chains.txt

# The 1.0 results are read as plain files and stamped by content. Naming them
# as prerequisites would let make rebuild the 1.0 flow behind them.
define eco1_layout_stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Patch
$(ECO1_FLOW)/eco1_patch.md5: $(ECO1_SYN)/rba.v eco/eco1_patch.py FORCE
	$(call eco1_layout_stamp,$(BASE_FLOW)/6_final.v)

$(ECO1_PATCH_RESULTS) &: $(ECO1_FLOW)/eco1_patch.md5
	$(PYTHON) eco/eco1_patch.py --old $(BASE_FLOW)/6_final.v --new $(ECO1_SYN)/rba.v \
	  --lib-dir $(ECO1_LIB_DIR) --patch $(ECO1_FLOW)/eco1_patch.tcl --report $(ECO1_FLOW)/eco1_patch.rpt

# Placement and routing of the patch
$(ECO1_FLOW)/7_eco.md5: $(ECO1_FLOW)/eco1_patch.tcl eco/eco1.tcl flow/domains.tcl $(TIMING_INPUTS) FORCE
	$(call eco1_layout_stamp,$(BASE_FLOW)/6_final.odb)

$(ECO1_LAYOUT_RESULTS) &: $(ECO1_FLOW)/7_eco.md5
	RESULTS_DIR=$(ECO1_FLOW) BASE_FLOW_DIR=$(BASE_FLOW) ECO1_PATCH=$(ECO1_FLOW)/eco1_patch.tcl \
	  ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO1_FLOW)/7_eco.log eco/eco1.tcl
	@grep -v '^  ' $(ECO1_FLOW)/eco1_report.txt

# Final views, with the 1.0 scan chains
$(ECO1_FLOW)/8_final.md5: $(ECO1_FLOW)/7_eco.odb flow/finish.tcl $(TIMING_INPUTS) FORCE
	$(write_stamp)

$(ECO1_FINAL_RESULTS) &: $(ECO1_FLOW)/8_final.md5
	RESULTS_DIR=$(ECO1_FLOW) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO1_FLOW)/8_final.log flow/finish.tcl

$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@

$(ECO1_FLOW)/scan_chains.md5: FORCE
	$(call eco1_layout_stamp,$(BASE_FLOW)/scan_chains.txt)

$(ECO1_FLOW)/scan_chains.txt: $(ECO1_FLOW)/scan_chains.md5
	cp $(BASE_FLOW)/scan_chains.txt $@
