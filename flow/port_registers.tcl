# PORT REGISTERS
proc ::port_clock_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}
}

# Registers reached from a port through logic, or reaching it.
proc ::port_clock_cone {bterm} {
  set registers {}
  set seen [dict create]
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$input == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[::port_clock_sequential $inst]} {
          lappend registers $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($input ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}
