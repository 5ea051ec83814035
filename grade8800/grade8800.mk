# Speed grade 8800: release 1.1's function with clk_core at 1.1 GHz, on
# release 1.0's outline and pins
#
# The sources are release 1.1's, as make eco1-src builds them. The grade is
# synthesized with its own constraints and laid out by the flow of release
# 1.0 in its own folder, with the settings in grade8800/settings.tcl.

G8800_DIR := $(BUILD)/g8800
G8800_SYN := $(G8800_DIR)/syn
G8800_FLOW := $(G8800_DIR)/flow
G8800_SDC_DIR := constraints/rba8800
G8800_SDCS := $(wildcard $(G8800_SDC_DIR)/*.sdc) constraints/rba_clocks.sdc constraints/rba_ports.sdc
G8800_SETTINGS := grade8800/settings.tcl

# The flow's own rules, run on the grade's folder, netlist and settings
G8800_MAKE = $(MAKE) FLOW_DIR=$(G8800_FLOW) SYNTH_NETLIST=$(G8800_SYN)/rba.v \
  SDC_DIR=$(G8800_SDC_DIR) FLOW_SETTINGS=$(G8800_SETTINGS) \
  SDC_COMMON="constraints/rba_clocks.sdc constraints/rba_ports.sdc $(G8800_SDC_DIR)/rba_ports.sdc"

.PHONY: g8800-synth g8800-floorplan g8800-place g8800-cts g8800-route g8800-final g8800-eq-synth g8800-eq-final

g8800-synth: $(G8800_SYN)/rba.v

# Synthesis of release 1.1's sources at the grade's period
$(G8800_SYN)/rba.md5: $(ECO1_RTL_FILES) tools/synth.tcl $(G8800_SDCS) FORCE
	$(write_stamp)

$(G8800_SYN)/rba.v: $(G8800_SYN)/rba.md5
	@rm -rf $@ $(G8800_SYN)/rba_stages
	SYNTH_SDC=$(G8800_SDC_DIR)/rba_func.sdc \
	  $(SYNTH) tools/synth.tcl $(G8800_SYN) $(LANES) $(THREADS) $(ECO1_RTL_FILES) > $(G8800_SYN)/rba_synth.log 2>&1 \
	  || { tail -20 $(G8800_SYN)/rba_synth.log; exit 1; }
	@cat $(G8800_SYN)/rba_cells.rpt

g8800-floorplan: g8800-synth
	$(G8800_MAKE) floorplan
g8800-place: g8800-synth
	$(G8800_MAKE) place
g8800-cts: g8800-synth
	$(G8800_MAKE) cts
g8800-route: g8800-synth
	$(G8800_MAKE) route
g8800-final: g8800-synth
	$(G8800_MAKE) final

# Equivalence of the grade's netlists with release 1.1's RTL
g8800-eq-synth g8800-eq-final: SYN_DIR := $(G8800_SYN)
g8800-eq-synth g8800-eq-final: RTL_FILES := $(ECO1_RTL_FILES)
g8800-eq-synth g8800-eq-final: EQ_DIR := $(G8800_DIR)/eq

g8800-eq-synth: $(G8800_SYN)/rba.v
	$(call equivalence,synth,$<)

g8800-eq-final: $(G8800_SYN)/rba.v
	$(G8800_MAKE) final
	$(call equivalence,final,$(G8800_FLOW)/6_final.v)

# Drop estimate on the placed design, and its bump-grid sweep for the runs
# record
.PHONY: g8800-ir-estimate g8800-bump-sweep

g8800-ir-estimate: g8800-synth
	$(G8800_MAKE) ir-estimate

g8800-bump-sweep: g8800-ir-estimate
	python3 scripts/bump_sweep.py $(G8800_FLOW)/5_ir_estimate.rpt \
	  --title "Drop estimate by bump-grid offset, speed grade 8800" > runs/bump_sweep_8800.rst

# Setup and hold by path class on the grade's routed layout, with its own
# constraints
.PHONY: g8800-timing-classes

g8800-timing-classes:
	$(MAKE) timing-classes TIMING_SDC_DIR=$(G8800_SDC_DIR) TIMING_DEF=$(G8800_FLOW)/6_final.def \
	  TIMING_SPEF=$(G8800_FLOW)/6_final.spef TIMING_DIR=$(G8800_DIR)/timing

# Layout picture of the grade for the documents, cut to eight colours
.PHONY: g8800-picture

g8800-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(G8800_FLOW)/6_final.def PICTURE=$(G8800_FLOW)/6_final.png \
	  $(OPENROAD) -no_splash -no_settings -gui -exit flow/picture.tcl
	convert $(G8800_FLOW)/6_final.png -resize 75% -colors 8 doc/layout_8800.png

include grade8800/grade8800_checks.mk
include grade8800/grade8800_handoff.mk
