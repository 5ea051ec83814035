# Read-back of the RTL power intent of rba against the elaborated RTL

foreach name {UPF_FILE RESULTS_DIR LANES} {
  if {![info exists ::env($name)]} {
    puts "handoff upf: error: $name is not set"
    exit 1
  }
}
if {![file readable $::env(UPF_FILE)]} {
  puts "handoff upf: error: $::env(UPF_FILE) is not readable"
  exit 1
}

set failures 0
proc fail {kind text} {
  puts "handoff upf: FAIL $kind: $text"
  incr ::failures
}

# Elaboration with the hierarchy kept
# The kit cells and register files that the RTL instantiates come from the
# project's own models, because the reader stops at an unknown module.
package require json
set project_dir [file dirname [file dirname [file normalize [info script]]]]
# DESIGN_JSON names a level's own design description, whose paths count from
# the project's root
set design_file $project_dir/design.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_file [file join $project_dir $::env(DESIGN_JSON)]
}
set design [json::json2dict [read [set channel [open $design_file]]]]
close $channel
set sources [lmap file [dict get $design files] {file join $project_dir $file}]
set models [lsort [glob $project_dir/models/*.v]]
set top [dict get $design top]
set rtlil_file $::env(RESULTS_DIR)/rtl_hierarchy.il
file delete $rtlil_file
yosys read_slang --top $top -G LANES=$::env(LANES) --keep-hierarchy {*}$models {*}$sources
yosys write_rtlil $rtlil_file

# Modules with their cells and wires from the RTLIL text. A generate block
# leaves no module of its own: its cells and wires carry its name as a
# prefix (u_lane[3].u_slice).
set cells {}
set wires {}
set module ""
set channel [open $rtlil_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^module \\?(\S+)$} $line -> module]} {
    dict set cells $module {}
    dict set wires $module {}
  } elseif {[regexp {^  wire (?:(.*) )?\\?(\S+)$} $line -> attributes name]} {
    set width 1
    regexp {width (\d+)} $attributes -> width
    set direction [expr {[regexp {(input|output|inout)} $attributes -> direction] ? $direction : "net"}]
    dict set wires $module $name [list $width $direction]
  } elseif {[regexp {^  cell \\?(\S+) \\?(\S+)$} $line -> type name]} {
    dict set cells $module $name $type
  }
}
close $channel
if {![dict exists $cells $top]} {
  fail read "no module $top in the elaborated RTL"
  exit 1
}
puts "handoff upf: $top elaborated with LANES=$::env(LANES), [dict size $cells] modules"

# A UPF path is split at '/'. Each step names a cell, or a generate block
# that prefixes cells or wires of the module it is in. The last step may
# instead be a wire, with an optional bit range.
proc resolve {path} {
  set module $::top
  set prefix ""
  set steps [split $path /]
  for {set index 0} {$index < [llength $steps]} {incr index} {
    set step [lindex $steps $index]
    set last [expr {$index == [llength $steps] - 1}]
    set name [expr {$prefix eq "" ? $step : "$prefix.$step"}]
    set module_cells [dict get $::cells $module]
    set module_wires [dict get $::wires $module]
    if {[dict exists $module_cells $name]} {
      set module [dict get $module_cells $name]
      set prefix ""
      if {$last} {
        return [list instance $module]
      }
      if {![dict exists $::cells $module]} {
        return [list missing "$name is a $module, which has no contents"]
      }
      continue
    }
    if {$last && [regexp {^(.*)\[(\d+)(?::(\d+))?\]$} $name -> base high low]} {
      set bits [expr {$low eq "" ? [list $high] : [list $high $low]}]
    } else {
      set base $name
      set bits {}
    }
    if {$last && [dict exists $module_wires $base]} {
      lassign [dict get $module_wires $base] width direction
      foreach bit $bits {
        if {$bit >= $width} {
          return [list missing "$base has $width bits, no bit $bit"]
        }
      }
      return [list $direction $module]
    }
    set scope 0
    foreach key [concat [dict keys $module_cells] [dict keys $module_wires]] {
      if {[string first "$name." $key] == 0} {
        set scope 1
        break
      }
    }
    if {!$scope} {
      return [list missing "no $name in $module"]
    }
    if {$last} {
      return [list scope $module]
    }
    set prefix $name
  }
}

# The UPF in an interpreter of its own whose commands only record names
interp create upf
set upf_names {}
set domains {}
proc record {command args} {
  if {$command eq "create_power_domain"} {
    dict set ::domains [lindex $args 0] 1
  }
  set options {-elements -isolation_signal -lib_cells -domain}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word in $options} {
      incr index
      foreach name [lindex $args $index] {
        lappend ::upf_names [list $command $word $name]
      }
    }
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
  fail parse "$::env(UPF_FILE): $message"
}
interp delete upf

# Kit cells that the RTL instantiates
set instantiated {}
foreach module [dict keys $cells] {
  dict set instantiated [lindex [split $module "\$"] 0] 1
}

set checked 0
foreach entry $upf_names {
  lassign $entry command option name
  incr checked
  if {$option eq "-domain"} {
    if {![dict exists $domains $name]} {
      fail names "$command $option $name: no such power domain in the UPF"
    }
    continue
  }
  if {$option eq "-lib_cells"} {
    if {![dict exists $instantiated $name]} {
      fail names "$command $option $name: the RTL instantiates no $name"
    }
    continue
  }
  lassign [resolve $name] kind detail
  set wanted [dict get {-elements {instance scope} -isolation_signal {net input output}} $option]
  if {$command eq "set_isolation" && $option eq "-elements"} {
    set wanted output
  }
  if {$kind eq "missing"} {
    fail names "$command $option $name: $detail"
  } elseif {$kind ni $wanted} {
    fail names "$command $option $name: a $kind in $detail, where the UPF needs [join $wanted { or }]"
  } else {
    puts "handoff upf: $command $option $name: $kind in [lindex [split $detail "\$"] 0]"
  }
}
puts "handoff upf: $checked names read from $::env(UPF_FILE)"

if {$failures} {
  exit 1
}
