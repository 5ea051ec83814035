# Synthesis of rba, run as gatesyn tools/synth.tcl OUT_DIR LANES THREADS SOURCES...
# SYNTH_SDC names the functional constraints (default: release 1.0's), so
# that a speed grade is synthesized at its own period.

lassign $argv out_dir lanes threads
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir
set_thread_count $threads

# Cells at SS in three thresholds, register files last
foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Cells kept out of the netlist
# The weakest sizes are barred as in the platform. Scan flops and clock gates come
# only from the flow and the RTL, and every flop must be a DFFHQN, whose scan twin
# SDFH the flow swaps in.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Every module keeps its border, so that each cell carries its instance path
set_keep_hierarchy -all

read_rtl -top rba -parameter LANES=$lanes {*}$sources
set_reset_inputs {rst_core_n presetn}
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set synth_sdc $::env(SYNTH_SDC)
} else {
    set synth_sdc constraints/rba_func.sdc
}
read_sdc -read_dir /opt/signoff -read_dir constraints $synth_sdc

# The clamps and clock gates are instantiated by hand and must stay as written
set clamps [get_cells {u_clamp*/*}]
set clock_gates [get_cells -hierarchical *u_icg]
if {![llength $clamps] || ![llength $clock_gates]} {
    error "clamps or clock gates not found"
}
set_dont_touch $clamps
set_dont_touch $clock_gates

# Aim 5% beyond the derate of the SDC, for what placement and the clock tree lose
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out_dir/rba_stages

# Reports
report_results > $out_dir/rba_results.rpt
report_checks -path_count 20 > $out_dir/rba_paths.rpt
report_cell_usage -flat > $out_dir/rba_usage.rpt

# Cell counts by unit and by threshold
proc unit_of {name} {
    set parts [split $name ./]
    switch -glob -- [lindex $parts 0] {
        u_lane* { set depth 3 }
        u_config { set depth 2 }
        default { set depth 1 }
    }
    set depth [expr {min($depth, [llength $parts] - 1)}]
    if {$depth == 0} {
        return rba
    }
    return [join [lrange $parts 0 $depth-1] .]
}

set counts [dict create]
set wrong_flops {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set unit [unit_of $name]
    if {[string match fakeregfile* $master]} {
        dict incr counts "$unit macros"
        continue
    }
    regexp {_(R|L|SL)$} $master -> vt
    dict incr counts "$unit cells"
    dict incr counts "all $vt"
    if {[string match DFF* $master]} {
        dict incr counts "$unit flops"
        if {![string match DFFHQNx* $master]} {
            lappend wrong_flops $name
        }
    } elseif {[get_property $cell is_buffer] || [string match TIE* $master]} {
        dict incr counts "$unit buffers"
    }
}

set units [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
set units [lsearch -all -inline -not $units all]
set report [open $out_dir/rba_cells.rpt w]
puts $report [format "%-36s %8s %8s %8s %8s %6s" unit cells logic flops buffers macros]
set total [dict create]
foreach unit $units {
    set row {}
    foreach column {cells buffers flops macros} {
        set value [expr {[dict exists $counts "$unit $column"] ? [dict get $counts "$unit $column"] : 0}]
        dict set row $column $value
        dict incr total $column $value
    }
    set logic [expr {[dict get $row cells] - [dict get $row buffers]}]
    dict incr total logic $logic
    puts $report [format "%-36s %8d %8d %8d %8d %6d" $unit [dict get $row cells] $logic \
        [dict get $row flops] [dict get $row buffers] [dict get $row macros]]
}
puts $report [format "%-36s %8d %8d %8d %8d %6d" total [dict get $total cells] [dict get $total logic] \
    [dict get $total flops] [dict get $total buffers] [dict get $total macros]]
puts $report ""
set slvt_share 0.0
foreach vt {R L SL} {
    set count [expr {[dict exists $counts "all $vt"] ? [dict get $counts "all $vt"] : 0}]
    set share [expr {100.0 * $count / [dict get $total cells]}]
    puts $report [format "threshold %-4s %8d cells %6.1f%%" $vt $count $share]
    if {$vt eq "SL"} {
        set slvt_share $share
    }
}
close $report

# SLVT is capped at a quarter of the cells, and the flow can swap in scan flops
# only for DFFHQN
if {[llength $wrong_flops]} {
    error "flops without a scan twin: [lrange $wrong_flops 0 9]"
}
if {$slvt_share > 25.0} {
    error [format "SLVT share %.1f%% is over 25%%" $slvt_share]
}

write_netlist -flat -paths $out_dir/rba.v
