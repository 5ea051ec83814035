# Compact part: release 1.1's function at 900 MHz in the chip's narrower
# slot of 79.92 x 150.66 um
#
# The sources are release 1.1's, as make eco1-src builds them. The part is
# synthesized with its own constraints and laid out by the flow of release
# 1.0 in its own folder, with the settings in compact/settings.tcl.

COMPACT_DIR := $(BUILD)/compact
COMPACT_SYN := $(COMPACT_DIR)/syn
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_SDC_DIR := constraints/rba7200c
COMPACT_SDCS := $(wildcard $(COMPACT_SDC_DIR)/*.sdc) constraints/rba_clocks.sdc constraints/rba_ports.sdc
COMPACT_SETTINGS := compact/settings.tcl

# The flow's own rules, run on the part's folder, netlist and settings
COMPACT_MAKE = $(MAKE) FLOW_DIR=$(COMPACT_FLOW) SYNTH_NETLIST=$(COMPACT_SYN)/rba.v \
  SDC_DIR=$(COMPACT_SDC_DIR) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
  SDC_COMMON="constraints/rba_clocks.sdc constraints/rba_ports.sdc $(COMPACT_SDC_DIR)/rba_ports.sdc"

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-route compact-final \
  compact-eq-synth compact-eq-final

compact-synth: $(COMPACT_SYN)/rba.v

# Synthesis of release 1.1's sources with the part's constraints
$(COMPACT_SYN)/rba.md5: $(ECO1_RTL_FILES) tools/synth.tcl $(COMPACT_SDCS) FORCE
	$(write_stamp)

$(COMPACT_SYN)/rba.v: $(COMPACT_SYN)/rba.md5
	@rm -rf $@ $(COMPACT_SYN)/rba_stages
	SYNTH_SDC=$(COMPACT_SDC_DIR)/rba_func.sdc \
	  $(SYNTH) tools/synth.tcl $(COMPACT_SYN) $(LANES) $(THREADS) $(ECO1_RTL_FILES) > $(COMPACT_SYN)/rba_synth.log 2>&1 \
	  || { tail -20 $(COMPACT_SYN)/rba_synth.log; exit 1; }
	@cat $(COMPACT_SYN)/rba_cells.rpt

compact-floorplan: compact-synth
	$(COMPACT_MAKE) floorplan
compact-place: compact-synth
	$(COMPACT_MAKE) place
compact-cts: compact-synth
	$(COMPACT_MAKE) cts
compact-route: compact-synth
	$(COMPACT_MAKE) route
compact-final: compact-synth
	$(COMPACT_MAKE) final

# Equivalence of the part's netlists with release 1.1's RTL
compact-eq-synth compact-eq-final: SYN_DIR := $(COMPACT_SYN)
compact-eq-synth compact-eq-final: RTL_FILES := $(ECO1_RTL_FILES)
compact-eq-synth compact-eq-final: EQ_DIR := $(COMPACT_DIR)/eq

compact-eq-synth: $(COMPACT_SYN)/rba.v
	$(call equivalence,synth,$<)

compact-eq-final: $(COMPACT_SYN)/rba.v
	$(COMPACT_MAKE) final
	$(call equivalence,final,$(COMPACT_FLOW)/6_final.v)

# Drop estimate on the placed design, and its bump-grid sweep for the runs
# record
.PHONY: compact-ir-estimate compact-bump-sweep

compact-ir-estimate: compact-synth
	$(COMPACT_MAKE) ir-estimate

compact-bump-sweep: compact-ir-estimate
	python3 scripts/bump_sweep.py $(COMPACT_FLOW)/5_ir_estimate.rpt \
	  --title "Drop estimate by bump-grid offset, compact part" > runs/bump_sweep_compact.rst

# Setup and hold by path class on the part's routed layout, with its own
# constraints
.PHONY: compact-timing-classes

compact-timing-classes:
	$(MAKE) timing-classes TIMING_SDC_DIR=$(COMPACT_SDC_DIR) TIMING_DEF=$(COMPACT_FLOW)/6_final.def \
	  TIMING_SPEF=$(COMPACT_FLOW)/6_final.spef TIMING_DIR=$(COMPACT_DIR)/timing

# Layout picture of the part for the documents, cut to eight colours
.PHONY: compact-picture

compact-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_FLOW)/6_final.def PICTURE=$(COMPACT_FLOW)/6_final.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/picture.tcl
	convert $(COMPACT_FLOW)/6_final.png -resize 75% -colors 8 doc/layout_compact.png
