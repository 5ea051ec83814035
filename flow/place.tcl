# Placement, scan stitch and repair at the slow corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/domains.tcl
source $flow_dir/report_timing.tcl

read_libraries SS
read_db $::env(RESULTS_DIR)/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
# The platform's clock wire is far more resistive than M5, where the tree runs.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_layers

# Cells placed by hand in the RTL
set clamps [get_cells {u_clamp*}]
set_dont_touch $clamps
set_dont_touch [get_cells -filter {ref_name =~ ICG*} *]

# The stitch finds each chain on its scan_in net, so the placer must not
# buffer those nets.
set scan_in_nets [get_nets -of_objects [get_ports scan_in*]]
set_dont_touch $scan_in_nets

# Global placement
set placement_options {-timing_driven}
if {$place_routability} {
  lappend placement_options -routability_driven
}
global_placement {*}$placement_options -density $::env(PLACE_DENSITY)

# Guide regions
# The detailed placer keeps all other cells out of a region, and pushed
# buffers and synchronizers up to 85 um out of the configuration column. The
# guides are dropped once the global placement has followed them.
foreach region [[ord::get_db_block] getRegions] {
  if {[$region getName] ne "PD_COL"} {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Scan chains
unset_dont_touch $scan_in_nets
unset_dont_touch $clamps
source $flow_dir/scan_stitch.tcl

# Spare cells, off the chains and fixed before repair
if {[llength $spare_cells] > 0} {
  source $flow_dir/spares.tcl
}
assign_domains

# Repair
# The clamps stay free until the ports are buffered, since a buffer cannot go
# on the output of a cell that is kept.
estimate_parasitics -placement
if {$keep_port_buffers} {
  set unbuffered {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set unbuffered [$inst getName] 1
  }
}
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
# A tape-out base keeps every port buffer, since repair on global routes
# removed one on a variant of the compact part.
if {$keep_port_buffers} {
  set port_buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $unbuffered [$inst getName]]} {
      lappend port_buffers [$inst getName]
    }
  }
  connect_supplies
  set_dont_touch [get_cells $port_buffers]
  puts "place: [llength $port_buffers] port buffers kept from repair"
}
set_dont_touch $clamps
repair_design -case_ports
# Mode func holds scan_en at 0, which hides its tree from the repair and
# leaves its wires unestimated, but it switches in mode shift. The tree is
# repaired once more with it free.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
assign_domains

# The global placement leaves some always-on cells inside PD_COL, so the
# design is legalized before the timing repair sees it.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
assign_domains

# Clock gates at their registers
# The placer leaves a gate where its enable logic pulls it, on average 15 um
# from its flops, and the tree then buffers the long gated net and deepens
# every other branch to match. A level can move each gate to the middle of
# the registers that it clocks before the legalizer runs.
if {$place_clock_gates} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst || ![$iterm isInputSignal]} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
    if {$sinks == 0} {
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2.0)}] \
      [expr {round($sum_y / $sinks - [$master getHeight] / 2.0)}]
    incr moved
  }
  puts "place: $moved clock gates moved to the middle of their registers"
}

# Detailed placement
detailed_placement
check_placement -verbose
report_design_area
set thresholds {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && [has_signal_pins $inst]} {
    dict incr thresholds $vt
  }
}
puts "place: cells by threshold $thresholds"

# Reports and results
estimate_parasitics -placement
report_stage_timing $::env(RESULTS_DIR)/5_place_timing.rpt \
  "Setup at the slow corner in mode func, after placement, with ideal clocks"
write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/5_place.v

# Congestion from a global route
global_route -allow_congestion -verbose
