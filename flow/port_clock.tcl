# PORT REGISTER CLOCKS
# The port budgets count from the mean register arrival, so the registers on port paths must be
# clocked within 50 ps of it at every corner. A port register that the tree clocks more than
# KMC_PORT_CLOCK_WINDOW ps from the mean at the slow corner, and that hangs on a buffer of the
# tree ahead of the clock gates (a net of the tree walked from clk through buffers only), is
# moved to the tree net within reach whose predicted arrival is nearest the mean. Its arrival is
# then read back.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window $::env(KMC_PORT_CLOCK_WINDOW)
set reach [expr {round($::env(KMC_PORT_CLOCK_REACH) * $dbu)}]

proc ::port_clock_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

source flow/port_registers.tcl

# MEAN ARRIVAL
sta::worst_slack_cmd max
set total 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
  if {![string match SDF* [[[$pin instance] cell] name]]} continue
  set time [::port_clock_arrival $pin]
  if {$time ne ""} {
    set total [expr {$total + $time}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 960 "Port clocks: no register clock arrivals"
}
set mean [expr {$total / $count}]

# TREE NETS
# Every leaf of the tree ahead of the clock gates, with the arrival at its buffer's output. A
# trunk net or a long wire would slow the clock edge at the registers on it.
set candidates {}
set tree_nets [dict create]
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [string match clknet_macro_* [$output getName]]} continue
    lappend nets $output
    set registers 0
    foreach other [$output getITerms] {
      if {[string match SDF* [[[$other getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    set time [::port_clock_arrival [get_pins "[$inst getName]/Y"]]
    if {$time eq ""} continue
    lappend candidates [list $output $time [lmap other [$output getITerms] {[$other getInst] getLocation}]]
  }
}

# MOVES
set registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk scan_en scan_mode}} continue
  foreach inst [::port_clock_cone $bterm] {
    dict set registers [$inst getName] $inst
  }
}
set added [dict create]
set first_place [dict create]
set moved 0
# A second pass reaches twice as far for the registers that the first left.
foreach scale {1 2} {
  set left 0
  foreach inst [dict values $registers] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set time [::port_clock_arrival [get_pins "[$inst getName]/CLK"]]
    if {$time eq "" || abs($time - $mean) <= $window} continue
    set net [$clock_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # Only a register on the tree ahead of the clock gates moves. One behind a gate hangs on a
    # buffer too, which the tree builder put below the gate, and moving it off its gate changes
    # what it stores (q3p: four registers, found by sign-off's equiv check).
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] \
        || ![dict exists $tree_nets [$net getName]]} {
      utl::warn FLW 961 [format "Port clocks: %s at %+.1f ps hangs on %s, left" [$inst getName] \
        [expr {$time - $mean}] [expr {$driver eq "" ? "no driver" : \
        ([dict exists $tree_nets [$net getName]] ? [[$driver getMaster] getName] : "a gated net")}]]
      incr left
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign $candidate other other_time points
      if {$other eq $net || [dict exists $added [$other getName]] && [dict get $added [$other getName]] >= 4} continue
      set distance ""
      foreach point $points {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
      if {$distance eq "" || $distance > $scale * $reach} continue
      set predicted [expr {$other_time + 0.35 * $distance / double($dbu)}]
      set cost [expr {abs($predicted - $mean) + 0.2 * $distance / double($dbu)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $other
        set best_cost $cost
        set best_predicted $predicted
      }
    }
    if {$best eq "" || abs($best_predicted - $mean) >= abs($time - $mean)} {
      incr left
      continue
    }
    if {![dict exists $first_place [$inst getName]]} {
      dict set first_place [$inst getName] [list $net [expr {$time - $mean}]]
    }
    $clock_pin disconnect
    $clock_pin connect $best
    dict incr added [$best getName]
    incr moved
    utl::report [format "Port clocks: %s from %+.1f ps to %s, predicted %+.1f ps" [$inst getName] \
      [expr {$time - $mean}] [$best getName] [expr {$best_predicted - $mean}]]
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# READ BACK
# A moved register that reads further from the mean than before goes back to its first net.
set restored 0
dict for {name place} $first_place {
  lassign $place net offset
  set inst [$block findInst $name]
  set time [::port_clock_arrival [get_pins "$name/CLK"]]
  if {$time ne "" && abs($time - $mean) > max(abs($offset), $window)} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    incr restored
  }
}
if {$restored} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

set worst 0.0
foreach inst [dict values $registers] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set time [::port_clock_arrival [get_pins "[$inst getName]/CLK"]]
  if {$time eq ""} continue
  if {abs($time - $mean) > $window} {
    utl::report [format "Port clocks: %s at %+.1f ps" [$inst getName] [expr {$time - $mean}]]
  }
  if {abs($time - $mean) > abs($worst)} {
    set worst [expr {$time - $mean}]
  }
}
utl::report [format "Port clocks: mean %.1f ps, %d port registers, %d moved, %d moved back, %d left outside %.0f ps, worst %+.1f ps" \
  $mean [dict size $registers] $moved $restored $left $window $worst]
