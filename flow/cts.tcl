# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/domains.tcl
source $flow_dir/report_timing.tcl
source $flow_dir/scenes.tcl

read_scene_libraries
read_db $::env(RESULTS_DIR)/5_place.odb
define_timing_scenes
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set_layers
set block [ord::get_db_block]
set group [$block findGroup PD_COL]
set clock_net [[$block findBTerm clk_core] getNet]

# Register file clocks off the net
# The tree builder would give the RFs a macro tree of their own, clocked well
# ahead of the flops, so their clock pins leave the net until the tree
# stands.
set rf_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[is_rf [$iterm getInst]]} {
    lappend rf_clock_pins $iterm
  }
}
foreach iterm $rf_clock_pins {
  $iterm disconnect
}

# Region branch
# Every clk_core sink in PD_COL hangs on one buffer placed just east of the
# region, so that no always-on flop is clocked through a VDD_COL buffer. The
# buffer sits at the height of its sinks' centre.
set region_pins {}
set sink_y 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getGroup] eq $group} {
    lappend region_pins [sta::db_to_sta_pin $iterm]
    set bbox [$inst getBBox]
    set sink_y [expr {$sink_y + ([$bbox yMin] + [$bbox yMax]) / 2.0}]
  }
}
set region_box [lindex [[$group getRegion] getBoundaries] 0]
set root_x [expr {[um [$region_box xMax]] + 1.0}]
set root_y [expr {[um [expr {$sink_y / [llength $region_pins]}]]}]
set clock_gates [get_cells -filter {ref_name =~ ICG*} *]
unset_dont_touch $clock_gates
set region_root [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $region_pins \
  -location [list $root_x $root_y] -buffer_name clk_core_col_root -net_name clk_core_col]
set_dont_touch $region_root
set_dont_touch $clock_gates
puts "cts: [llength $region_pins] sinks on the PD_COL branch, root at ($root_x, $root_y)"

# Tree
clock_tree_synthesis -max_skew 40 {*}$cts_options
report_cts

# Small clocks
# The tree builder may leave a clock of ten sinks or fewer without a tree,
# which sign-off rejects, so a clock port that still drives sinks directly
# gets one buffer.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isClocked]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
        -buffer_name [$net getName]_root -net_name [$net getName]_tree
    }
  }
}

# Register file clocks
# Each RF gets a buffer of its own on the trunk of its branch, two stages
# below the clock port (rf_clock_stage), placed beside the nearest register
# leaf of its domain that no clock gate feeds. The RF is then clocked ahead
# of its flops, which it needs: it asks 50 ps of hold against 56 ps of
# clock-to-output and one inverter, while its inputs and outputs have over
# 300 ps of setup slack. Hung on a leaf, the 50 fF of its two clock pins made
# that leaf 40 ps late.
set leaves {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [$iterm getNet]
  set feeds {}
  set net $leaf
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set feeds {}
      break
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
    if {[llength $feeds] == 0} {
      set place [$inst getLocation]
    }
    lappend feeds $net
  }
  if {[llength $feeds] > 0} {
    set switched [expr {[[$iterm getInst] getGroup] eq $group}]
    set trunk [lindex $feeds [expr {max(0, [llength $feeds] - 1 - $rf_clock_stage)}]]
    dict set leaves $leaf [list $switched $trunk {*}$place]
  }
}

set rf_index 0
foreach inst [lsort -unique [lmap iterm $rf_clock_pins {$iterm getInst}]] {
  set switched [expr {[$inst getGroup] eq $group}]
  set pins [lmap iterm $rf_clock_pins {expr {[$iterm getInst] eq $inst ? $iterm : [continue]}}]
  set bbox [[lindex $pins 0] getBBox]
  set pin_x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  set pin_y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
  set best ""
  dict for {leaf place} $leaves {
    lassign $place leaf_switched trunk x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_switched == $switched && ($best eq "" || $distance < $best_distance)} {
      set best $trunk
      set best_distance $distance
      set location [list [um $x] [um $y]]
    }
  }
  foreach iterm $pins {
    $iterm connect $best
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_R -location $location \
    -load_pins [lmap iterm $pins {sta::db_to_sta_pin $iterm}] \
    -buffer_name clkbuf_rf_$rf_index -net_name clknet_rf_$rf_index
  puts "cts: [plain_name $inst] clocked from [$best getName], leaf [um $best_distance] um away"
  incr rf_index
}

# Constraints on the built tree
# Port delays count from the mean clock arrival, which the SDC measures only
# once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc -mode func $sdc_dir/rba_func.sdc
read_sdc -mode shift $sdc_dir/rba_shift.sdc
assign_domains
detailed_placement
estimate_parasitics -placement
report_stage_timing $::env(RESULTS_DIR)/6_cts_tree_timing.rpt \
  "Timing at SS and FF, modes func and shift, after the clock tree and before repair"

# Repair
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin $hold_margin
assign_domains

# Detailed placement
detailed_placement
check_placement -verbose

# Reports and results
estimate_parasitics -placement
report_stage_timing $::env(RESULTS_DIR)/6_cts_timing.rpt \
  "Timing at SS and FF, modes func and shift, after the clock tree and repair"
write_db $::env(RESULTS_DIR)/6_cts.odb
