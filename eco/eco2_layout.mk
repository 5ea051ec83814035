# Layout of ECO 2 on the routed database of the tape-out base

ECO2_BASE_FLOW := $(BUILD)/spare/flow
ECO2_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO2_PATCH_RESULTS := $(addprefix $(ECO2_FLOW)/,eco2_patch.tcl eco2_patch.json eco2_patch.rpt)
ECO2_LAYOUT_RESULTS := $(addprefix $(ECO2_FLOW)/,7_eco.odb 7_eco.def eco2_report.txt eco2_registers.txt)
ECO2_FINAL_RESULTS := $(addprefix $(ECO2_FLOW)/,6_final.odb 6_final.def 6_final.v 6_final.lef \
  6_final.spef 6_final_timing.rpt)

# The changed nets are routed incrementally in the ECO's own session
# (plain), which on the tape-out base leaves every other net's wires as they
# were; eco2.tcl stops if it does not. The other way (hold) routes them in a
# scratch session from DEF with every other net held as special wiring and
# splices their wires back. It reads the layout back from DEF, which orders
# each wire anew, so the router's own extraction of unchanged nets moves by
# a few ps.
ECO2_ROUTING ?= plain

.PHONY: eco2-patch eco2-layout eco2-final

eco2-patch: $(ECO2_PATCH_RESULTS) $(ECO2_FLOW)/eco2_cells_check.log
eco2-layout: $(ECO2_LAYOUT_RESULTS)
eco2-final: $(ECO2_FINAL_RESULTS) $(ECO2_FLOW)/6_final.gds $(ECO2_FLOW)/scan_chains.txt

# The tape-out base's results are read as plain files and stamped by
# content. Naming them as prerequisites would let make rebuild its flow.
define eco2_layout_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "eco2: $$file is missing"; exit 1; }; done
	@new=$@.new.$$$$; { md5sum $(filter-out FORCE,$^) $(1); echo "$(2)"; } > $$new; \
	  cmp -s $$new $@ && rm $$new || mv $$new $@
endef

# Network of spare cells, and its check against the RTL
$(ECO2_FLOW)/eco2_patch.md5: $(ECO2_SYN)/rba.v eco/eco2_patch.py eco/eco1_patch.py FORCE
	$(call eco2_layout_stamp,$(ECO2_BASE_FLOW)/6_final.v)

$(ECO2_PATCH_RESULTS) &: $(ECO2_FLOW)/eco2_patch.md5
	$(PYTHON) eco/eco2_patch.py --netlist $(ECO2_BASE_FLOW)/6_final.v --synth $(ECO2_SYN)/rba.v \
	  --lib-dir $(ECO2_LIB_DIR) --json $(ECO2_FLOW)/eco2_patch.json --tcl $(ECO2_FLOW)/eco2_patch.tcl \
	  --report $(ECO2_FLOW)/eco2_patch.rpt

$(ECO2_FLOW)/eco2_cells_check.log: $(ECO2_FLOW)/eco2_patch.json eco/eco2_cells_check.py eco/eco2_patch.py \
  eco/eco1_patch.py
	$(PYTHON) eco/eco2_cells_check.py --network $< --lib-dir $(ECO2_LIB_DIR) > $@.new \
	  || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@ && cat $@

# Spare cells connected and their nets routed
$(ECO2_FLOW)/7_eco.md5: $(ECO2_FLOW)/eco2_patch.tcl $(ECO2_FLOW)/eco2_cells_check.log eco/eco2.tcl \
  eco/eco2_hold.tcl eco/eco2_splice.py eco/eco2_read.tcl $(TIMING_INPUTS) FORCE
	$(call eco2_layout_stamp,$(ECO2_BASE_FLOW)/6_final.odb $(ECO2_BASE_FLOW)/6_final.def,ECO2_ROUTING=$(ECO2_ROUTING))

$(ECO2_LAYOUT_RESULTS) &: $(ECO2_FLOW)/7_eco.md5
	RESULTS_DIR=$(ECO2_FLOW) BASE_FLOW_DIR=$(ECO2_BASE_FLOW) ECO2_PATCH=$(ECO2_FLOW)/eco2_patch.tcl \
	  ECO2_ROUTING=$(ECO2_ROUTING) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO2_FLOW)/7_eco.log eco/eco2.tcl
ifeq ($(ECO2_ROUTING),hold)
	RESULTS_DIR=$(ECO2_FLOW) ROUTE_THREADS=$(ROUTE_THREADS) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO2_FLOW)/7_eco_hold.log eco/eco2_hold.tcl
	$(PYTHON) eco/eco2_splice.py --patched $(ECO2_FLOW)/7_eco_patched.def \
	  --scratch $(ECO2_FLOW)/7_eco_scratch.def --changed $(ECO2_FLOW)/eco2_changed_nets.txt \
	  --base $(ECO2_BASE_FLOW)/6_final.def --out $(ECO2_FLOW)/7_eco.def \
	  --report $(ECO2_FLOW)/eco2_report.txt --drc $(ECO2_FLOW)/7_eco_drc.rpt
	RESULTS_DIR=$(ECO2_FLOW) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO2_FLOW)/7_eco_read.log eco/eco2_read.tcl
endif
	@grep -v '^  ' $(ECO2_FLOW)/eco2_report.txt

# Final views, with the tape-out base's scan chains: no spare flop is on one
$(ECO2_FLOW)/8_final.md5: $(ECO2_FLOW)/7_eco.odb flow/finish.tcl $(TIMING_INPUTS) FORCE
	$(write_stamp)

$(ECO2_FINAL_RESULTS) &: $(ECO2_FLOW)/8_final.md5
	RESULTS_DIR=$(ECO2_FLOW) \
	  $(ROUTER) -threads $(THREADS) -exit -no_init -log $(ECO2_FLOW)/8_final.log flow/finish.tcl

$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/6_final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@

$(ECO2_FLOW)/scan_chains.md5: FORCE
	$(call eco2_layout_stamp,$(ECO2_BASE_FLOW)/scan_chains.txt)

$(ECO2_FLOW)/scan_chains.txt: $(ECO2_FLOW)/scan_chains.md5
	cp $(ECO2_BASE_FLOW)/scan_chains.txt $@
