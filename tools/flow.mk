# Synthesis, equivalence and the tools behind each step

SYNTH ?= gatesyn
ROUTER ?= laypnr
OPENROAD ?= openroad
EQCHECK ?= eqcheck
SIMULATOR ?= poppy

# Router settings for the timing models, which flow/views.tcl sources
VIEW_HOOK := $(abspath tools/views_hook.tcl)
export VIEW_HOOK

THREADS ?= 4
LANES ?= 7
SYN_DIR := $(BUILD)/syn
EQ_DIR := $(BUILD)/eq
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Cell libraries at SS in three thresholds, then the register files
CELL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYN_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA, \
  $(wildcard $(CELL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
  $(CELL_LIB_DIR)/fakeregfile_32x46.lib $(CELL_LIB_DIR)/fakeregfile_128x64.lib

# A stamp holds the md5 of a step's inputs and is rewritten only when they
# change, so a step is redone for new content, not for a new date.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { md5sum $(filter-out FORCE,$^); echo "LANES=$(LANES)"; } > $$new; \
	  cmp -s $$new $@ && rm $$new || mv $$new $@
endef

.PHONY: synth eq-synth eq-place FORCE
FORCE:

# Synthesis
SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl \
  constraints/rba_func.sdc constraints/rba_clocks.sdc constraints/rba_ports.sdc

synth: $(SYN_DIR)/rba.v

$(SYN_DIR)/rba.md5: $(SYNTH_INPUTS) FORCE
	$(content_stamp)

$(SYN_DIR)/rba.v: $(SYN_DIR)/rba.md5
	@rm -rf $@ $(SYN_DIR)/rba_stages
	$(SYNTH) tools/synth.tcl $(SYN_DIR) $(LANES) $(THREADS) $(RTL_FILES) > $(SYN_DIR)/rba_synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/rba_synth.log; exit 1; }
	@cat $(SYN_DIR)/rba_cells.rpt

# Equivalence of a netlist with the RTL, with scan_en held low and scan_out
# left out on both sides. The checker refuses paths through a link and inputs
# in its working folder, so it runs in the real folder with its inputs in in/.
define equivalence
	@rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
	$(SYNTH) ref --top rba $(SYN_LIBS:%=--lib %) -G LANES=$(LANES) --remove-port scan_out \
	  -o $(EQ_DIR)/$(1)/in/ref.v --findings $(EQ_DIR)/$(1)/ref.findings $(RTL_FILES) \
	  > $(EQ_DIR)/$(1)/ref.log 2>&1 || { cat $(EQ_DIR)/$(1)/ref.log; exit 1; }
	tclsh tools/eqcheck/remove_port.tcl $(2) $(EQ_DIR)/$(1)/in/rba.v scan_out
	cp -r $(SYN_DIR)/rba_stages $(EQ_DIR)/$(1)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(SYN_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
	  tools/eqcheck/job.yaml > $(EQ_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQ_DIR)/$(1)) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status
endef

eq-synth: $(SYN_DIR)/rba.v
	$(call equivalence,synth,$<)

eq-place: $(BUILD)/flow/5_place.v $(SYN_DIR)/rba.v
	$(call equivalence,place,$<)
