# Ports of a Verilog netlist from its declarations, for the hand-off checks

# {direction range name} for each declaration of the top module
proc netlist_declarations {path} {
  set input [open $path r]
  set declarations {}
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $input
  return $declarations
}

# Every bit of every port, as pins and ports name them
proc netlist_port_bits {path} {
  set bits {}
  foreach declaration [netlist_declarations $path] {
    lassign $declaration direction range name
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return $bits
}
