# Read-back of the hand-off netlist, SPEF and UPF of rba

source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {NETLIST LEF_FILE SPEF_FILE UPF_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "handoff netlist: error: $name is not set or not readable"
    exit 1
  }
}

set failures 0
proc fail {view kind text} {
  puts "handoff $view: FAIL $kind: $text"
  incr ::failures
}

# Netlist
read_lefs
read_libraries SS
puts "handoff netlist: read_verilog begin"
read_verilog $::env(NETLIST)
link_design rba
puts "handoff netlist: read_verilog end"
set block [ord::get_db_block]
puts "handoff netlist: rba linked, [llength [$block getInsts]] instances, [llength [$block getNets]] nets, [llength [$block getBTerms]] ports"

# Ports against the abstract, read after the link so that its macro rba
# stays apart from the netlist's module
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster rba]
if {$master eq "NULL"} {
  fail netlist lef "$::env(LEF_FILE) has no macro rba"
} else {
  set pins [lsort [lmap term [$master getMTerms] {
    expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
  }]]
  set ports [lsort [lmap term [$block getBTerms] {$term getName}]]
  set missing [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
  set extra [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
  if {[llength $missing]} {
    fail netlist ports "[llength $missing] LEF pins are no port of the netlist: [lrange $missing 0 4]"
  }
  if {[llength $extra]} {
    fail netlist ports "[llength $extra] netlist ports are no LEF pin: [lrange $extra 0 4]"
  }
  puts "handoff netlist: [llength $ports] ports, [expr {[llength $pins] - [llength $missing]}] of the [llength $pins] LEF signal pins among them"
}

# Parasitics
puts "handoff spef: read_spef begin"
read_spef $::env(SPEF_FILE)
puts "handoff spef: read_spef end"
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp -line {^Found \d+ unannotated drivers} $annotation]} {
  fail spef coverage "no annotation count in the timer's report"
}

# A driver that the netlist leaves open, such as a register file's unused
# read bit, has no net to annotate
set unannotated {}
set open 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr open
    } else {
      lappend unannotated $name
    }
  } elseif {[regexp {unannotated|^\s*$} $line]} {
    continue
  } else {
    fail spef coverage "unparsed line in the annotation report: $line"
  }
}
puts "handoff spef: [llength [$block getNets]] nets, [llength $unannotated] connected drivers without parasitics, $open open drivers"
if {[llength $unannotated]} {
  fail spef coverage "[llength $unannotated] driven nets have no parasitics, such as [lrange $unannotated 0 2]"
}

# Power intent
# The netlist UPF is read in an interpreter of its own whose commands only
# record their options. Its names are the flat netlist's without the escape,
# so they are looked up as they stand.
interp create upf
set upf_names {}
set strategies {}
proc record {command args} {
  if {$command eq "create_supply_port"} {
    lappend ::upf_names [list $command -ports [lindex $args 0]]
  }
  set options {-elements -isolation_signal -ports -supplies -lib_cells -primary_power_net -primary_ground_net}
  set settings {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {[string match -* $word] && $index + 1 < [llength $args]} {
      dict set settings $word [lindex $args [expr {$index + 1}]]
    }
    if {$word in $options} {
      incr index
      foreach name [lindex $args $index] {
        lappend ::upf_names [list $command $word $name]
      }
    }
  }
  if {$command eq "set_isolation"} {
    dict set ::strategies [lindex $args 0] $settings
  }
}
foreach command {upf_version create_supply_port create_supply_net connect_supply_net create_power_domain
                 set_domain_supply_net add_port_state create_pst add_pst_state set_isolation map_isolation_cell} {
  interp alias upf $command {} record $command
}
foreach command [interp eval upf {info commands}] {
  if {$command ni [interp aliases upf]} {
    interp hide upf $command
  }
}
if {[catch {interp invokehidden upf source $::env(UPF_FILE)} message]} {
  fail upf parse "$::env(UPF_FILE): $message"
}
interp delete upf

set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] 1
}
set nets {}
foreach net [$block getNets] {
  dict set nets [string map {\\ {}} [$net getName]] 1
}
set supply_pins [expr {$master eq "NULL" ? {} : [lmap term [$master getMTerms] {
  expr {[$term getSigType] in {POWER GROUND} ? [$term getName] : [continue]}
}]}]

# Faults of one kind are reported together, since a renamed netlist can
# miss thousands of names
set problems {names {} isolation {}}
set checked 0
foreach entry $upf_names {
  lassign $entry command option name
  incr checked
  switch -- $command,$option {
    create_power_domain,-elements {
      if {![dict exists $instances $name]} {
        dict lappend problems names "$command $option $name: no such instance in the netlist"
      }
    }
    set_isolation,-elements - set_isolation,-isolation_signal {
      if {![dict exists $nets $name]} {
        dict lappend problems names "$command $option $name: no such net in the netlist"
      }
    }
    create_supply_port,-ports - connect_supply_net,-ports {
      if {$name ni $supply_pins} {
        dict lappend problems names "$command names supply port $name, which is no supply pin of the LEF"
      }
    }
    map_isolation_cell,-lib_cells {
      if {[get_lib_cells -quiet */$name] eq ""} {
        dict lappend problems names "cell $name is in no library"
      }
    }
  }
}
puts "handoff upf: $checked names read from $::env(UPF_FILE)"

# Every clamp in exactly one strategy, with its own enable net, value and sense
set covered {}
foreach {strategy settings} $strategies {
  if {[dict exists $settings -elements]} {
    foreach element [dict get $settings -elements] {
      dict lappend covered $element $strategy
    }
  }
}
set clamp_count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_clamp\[\d+\]\.u_iso\.g_(zero|one)\[\d+\]\.u_(and|or)$} $name -> value]} {
    continue
  }
  incr clamp_count
  lassign [dict get {zero {0 low} one {1 high}} $value] clamp_value sense
  set data [string map {\\ {}} [[[$inst findITerm A] getNet] getName]]
  set enable [string map {\\ {}} [[[$inst findITerm B] getNet] getName]]
  set listed [expr {[dict exists $covered $data] ? [dict get $covered $data] : {}}]
  if {[llength $listed] != 1} {
    dict lappend problems isolation "clamp $name (data net $data) is in [llength $listed] strategies"
    continue
  }
  set settings [dict get $strategies [lindex $listed 0]]
  foreach {option expected} [list -domain PD_COL -clamp_value $clamp_value -isolation_signal $enable \
                               -isolation_sense $sense -location parent] {
    if {![dict exists $settings $option] || [dict get $settings $option] ne $expected} {
      dict lappend problems isolation "clamp $name: strategy [lindex $listed 0] lacks $option $expected"
    }
  }
  dict unset covered $data
}
if {$clamp_count == 0} {
  dict lappend problems isolation "the netlist has no clamp cells"
}
foreach element [dict keys $covered] {
  dict lappend problems isolation "isolation element $element feeds no clamp"
}
foreach {kind list} $problems {
  if {[llength $list]} {
    fail upf $kind "[llength $list] [expr {[llength $list] == 1 ? "fault" : "faults"}], such as:\
      [join [lrange $list 0 2] {; }]"
  }
}
puts "handoff upf: [dict size $strategies] isolation strategies over $clamp_count clamps"

if {$failures} {
  exit 1
}
