# MACRO CLOCK PINS ON THE REGISTER TREE
# Sourced from flow/cts_post.tcl once the tree is built, with the macro clock pins that
# flow/cts_pre.tcl took off the clock in ::macro_clock_pins.
#
# The plan hangs each SRAM's clock pin on the register tree with a designed early arrival
# (KMC_MACRO_CLOCK_EARLY, in ps at the slow corner) against the registers that drive its
# inputs, which covers part of the 50 ps hold time of every macro input. Each SRAM gets a
# clock buffer of its own beside its clock pin, fed from the tree net within
# KMC_MACRO_CLOCK_REACH um whose predicted arrival at the pin is nearest the target at both
# the slow and the fast corner. The prediction is the arrival at the net's driver, a buffer's
# delay and a wire allowance for the distance. The arrival reached is read back and reported
# for every macro.
#
# The target is taken from the registers that drive the SRAM's inputs, at each corner. Most
# of them hang behind clock gates, which the tree clocks up to 80 ps ahead of the free leaves
# around the SRAM, and the gated branches and the long free ones do not scale alike between
# the corners. On q2, with the target taken from the free leaves near each SRAM at the slow
# corner only, the SRAMs were clocked 40 ps early at SS but up to 77 ps after their input
# registers at FF, and 7,230 hold buffers went in front of the SRAM inputs.

set ::macro_clock_early $::env(KMC_MACRO_CLOCK_EARLY)
set ::macro_clock_reach $::env(KMC_MACRO_CLOCK_REACH)
# Predicted delay of the macro's own buffer at each corner, and of the wire to it per um, for
# a BUFx12 driving one SRAM clock pin.
set ::macro_clock_corners {slow fast}
set ::macro_clock_buffer_ps {slow 40.0 fast 24.0}
set ::macro_clock_wire_ps_per_um 0.35

# Latest rising arrival at a pin at a corner, in ps.
proc ::macro_clock_arrival {pin {corner slow}} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# Arrivals at both corners, as a dict.
proc ::macro_clock_arrivals {pin} {
  set times [dict create]
  foreach corner $::macro_clock_corners {
    dict set times $corner [::macro_clock_arrival $pin $corner]
  }
  return $times
}

# The registers whose outputs reach an instance's inputs through logic.
proc ::macro_clock_fanin {inst} {
  set registers [dict create]
  set seen [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [$driver getMaster]
        if {[$master isBlock]} continue
        if {[string match SDF* [$master getName]]} {
          dict set registers [$driver getName] $driver
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict values $registers]
}

# Distance of a predicted arrival from the target, the larger of the two corners.
proc ::macro_clock_miss {predicted target} {
  set miss 0.0
  foreach corner $::macro_clock_corners {
    set off [expr {[dict get $predicted $corner] - [dict get $target $corner]}]
    if {abs($off) > abs($miss)} {
      set miss $off
    }
  }
  return $miss
}

# The tree net whose predicted arrival at (x, y), plus a correction at each corner, is nearest
# the target at both corners; a far net costs 0.2 ps a um more, so that near ones win a tie.
# Nets within the reach that feed no other SRAM buffer are tried first, since a long wire or a
# second SRAM buffer on a leaf slows the clock edge at its registers, then any net within twice
# and eight times the reach, until one is predicted within 10 ps.
set ::macro_clock_used [dict create]
proc ::macro_clock_choose {x y target correction {current ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($::macro_clock_reach * $dbu)}]
  set best ""
  foreach {strict scale} {1 1 0 2 0 8} {
    foreach candidate $::macro_clock_candidates {
      lassign $candidate net times points
      if {$strict && $net ne $current && [dict exists $::macro_clock_used [$net getName]]} {
        continue
      }
      set distance ""
      foreach point $points {
        lassign $point px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
          set nearest $point
        }
      }
      if {$distance eq "" || $distance > $scale * $reach} {
        continue
      }
      set predicted [dict create]
      foreach corner $::macro_clock_corners {
        dict set predicted $corner [expr {[dict get $times $corner] \
          + [dict get $::macro_clock_buffer_ps $corner] + [dict get $correction $corner] \
          + $::macro_clock_wire_ps_per_um * $distance / double($dbu)}]
      }
      set cost [expr {abs([::macro_clock_miss $predicted $target]) + 0.2 * $distance / double($dbu)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_predicted $predicted
        set best_distance $distance
        set best_point $nearest
      }
    }
    if {$best ne "" && abs([::macro_clock_miss $best_predicted $target]) <= 10.0} break
  }
  if {$best eq ""} {
    utl::error FLW 942 "Macro clock: no tree net within reach of ($x, $y)"
  }
  return [list $best $best_predicted $best_distance $best_point]
}

# A buffer far from its tree net stands halfway along the way, so that neither the tree net
# nor the buffer drives the whole wire. At the tree net's end (q1b) the SRAM clock pins read
# 250 ps of slew at the slow corner.
proc ::macro_clock_place {buffer x y distance point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$distance > $::macro_clock_reach * $dbu / 2} {
    lassign $point px py
    set x [expr {($x + $px) / 2}]
    set y [expr {($y + $py) / 2}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc ::macro_clock_connect {buffer net} {
  set input [$buffer findITerm A]
  set old [$input getNet]
  if {$old eq $net} {
    return 0
  }
  if {$old ne "NULL"} {
    $input disconnect
    dict unset ::macro_clock_used [$old getName]
  }
  $input connect $net
  dict set ::macro_clock_used [$net getName] 1
  return 1
}

proc ::macro_clock_run {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # TREE NETS: every net driven by a clock buffer
  set tree_nets {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          lappend tree_nets [list $output $inst]
        }
      }
    }
  }

  sta::worst_slack_cmd max
  set ::macro_clock_candidates {}
  foreach entry $tree_nets {
    lassign $entry net driver
    set times [::macro_clock_arrivals [get_pins "[$driver getName]/Y"]]
    if {"" in [dict values $times]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
    lappend ::macro_clock_candidates [list $net $times $points]
  }

  set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set index 0
  set ::macro_clock_targets {}
  foreach entry $::macro_clock_pins {
    set clock_pin [lindex $entry 0]
    set macro [$clock_pin getInst]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # target: the mean arrival of the input registers, less the early arrival, which is
    # scaled to the fast corner by the registers' own ratio
    set registers [::macro_clock_fanin $macro]
    if {![llength $registers]} {
      utl::error FLW 941 "Macro clock: no register drives [$macro getName]"
    }
    set mean [dict create]
    foreach corner $::macro_clock_corners {
      set times {}
      foreach register $registers {
        set time [::macro_clock_arrival [get_pins "[$register getName]/CLK"] $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {![llength $times]} {
        utl::error FLW 944 "Macro clock: no $corner arrival at the registers into [$macro getName]"
      }
      dict set mean $corner [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
    }
    set target [dict create]
    foreach corner $::macro_clock_corners {
      set scale [expr {[dict get $mean $corner] / [dict get $mean slow]}]
      dict set target $corner [expr {[dict get $mean $corner] - $::macro_clock_early * $scale}]
    }

    lassign [::macro_clock_choose $x $y $target {slow 0.0 fast 0.0}] \
      best best_predicted best_distance best_point
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
    set macro_net [odb::dbNet_create $block clknet_macro_$index]
    $macro_net setSigType CLOCK
    ::macro_clock_connect $buffer $best
    [$buffer findITerm Y] connect $macro_net
    $clock_pin connect $macro_net
    ::macro_clock_place $buffer $x $y $best_distance $best_point
    lappend ::macro_clock_targets [list $clock_pin $target [llength $registers] $buffer $x $y \
      $best_predicted]
    utl::report [format "%s clocked by clkbuf_macro_%d from %s, %.1f um away, %d input registers,\
      target %.1f / %.1f ps, predicted %.1f / %.1f ps (slow / fast)" \
      [$macro getName] $index [$best getName] [expr {$best_distance / double($dbu)}] \
      [llength $registers] [dict get $target slow] [dict get $target fast] \
      [dict get $best_predicted slow] [dict get $best_predicted fast]]
    incr index
  }
}

# Read back once the buffers are legalised and the parasitics estimated again. With refine,
# a macro that misses its target by more than 10 ps at either corner is moved to the net that
# the miss, taken as a correction to the prediction, points to; the caller then legalises and
# reads again. A buffer that the last refinement moved and that now misses by more than
# before goes back to its former net and place (on q2 one such move took band 9 from -25.2 to
# +51.6 ps).
set ::macro_clock_before [dict create]
proc ::macro_clock_restore {} {
  set restored 0
  dict for {name before} $::macro_clock_before {
    lassign $before buffer net location miss
    set times [::macro_clock_arrivals [get_pins "$name/clk"]]
    foreach entry $::macro_clock_targets {
      if {[[[lindex $entry 0] getInst] getName] eq $name} {
        set target [lindex $entry 1]
      }
    }
    set now [::macro_clock_miss $times $target]
    if {abs($now) > abs($miss)} {
      ::macro_clock_connect $buffer $net
      $buffer setLocation {*}$location
      incr restored
      utl::report [format "Macro clock %s: %+.1f ps after the move, back to %s (%+.1f ps)" \
        $name $now [$net getName] $miss]
    }
  }
  set ::macro_clock_before [dict create]
  if {$restored} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
}

proc ::macro_clock_readback {refine} {
  sta::worst_slack_cmd max
  ::macro_clock_restore
  set worst 0.0
  set moved 0
  set targets {}
  foreach entry $::macro_clock_targets {
    lassign $entry clock_pin target count buffer x y predicted
    set name [[$clock_pin getInst] getName]
    set times [::macro_clock_arrivals [get_pins "$name/clk"]]
    set off [::macro_clock_miss $times $target]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
    utl::report [format "Macro clock %s: %.1f / %.1f ps, %+.1f / %+.1f ps against the target\
      (slow / fast, %d input registers)" $name [dict get $times slow] [dict get $times fast] \
      [expr {[dict get $times slow] - [dict get $target slow]}] \
      [expr {[dict get $times fast] - [dict get $target fast]}] $count]
    if {$refine && abs($off) > 10.0} {
      set before [list $buffer [[$buffer findITerm A] getNet] [$buffer getLocation] $off]
      set correction [dict create]
      foreach corner $::macro_clock_corners {
        dict set correction $corner [expr {[dict get $times $corner] - [dict get $predicted $corner]}]
      }
      lassign [::macro_clock_choose $x $y $target $correction [[$buffer findITerm A] getNet]] \
        net predicted distance point
      if {[::macro_clock_connect $buffer $net]} {
        dict set ::macro_clock_before $name $before
        ::macro_clock_place $buffer $x $y $distance $point
        incr moved
      }
    }
    lappend targets [list $clock_pin $target $count $buffer $x $y $predicted]
  }
  set ::macro_clock_targets $targets
  utl::report [format "Macro clock: largest miss of the target %+.1f ps, %d buffers moved to another net" \
    $worst $moved]
}

# OFFSET FROM SLACK
# Called after setup repair and ahead of hold repair. Each SRAM's clock moves earlier by what
# its worst input needs to reach the hold margin at the fast corner, as far as its worst input
# setup slack at the slow corner stays above KMC_MACRO_SLACK_GOAL. Where the input setup slack
# is already under the goal, the clock moves later by the shortfall, as far as the output slack
# allows; hold repair then covers the inputs. A move is scaled between the corners by the
# SRAM's own arrivals. On q2c an offset cut from the input setup slack alone put bands 0, 3, 4
# and 11 back on the late registers, and the hold buffers in front of the SRAMs stayed at
# 7,090.
proc ::macro_clock_worst {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
  if {![llength $paths]} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack] * 1.0}]
}

proc ::macro_clock_retarget {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set goal $::env(KMC_MACRO_SLACK_GOAL)
  set margin $::env(HOLD_SLACK_MARGIN)
  set moved 0
  set targets {}
  foreach entry $::macro_clock_targets {
    lassign $entry clock_pin target count buffer x y predicted
    set name [[$clock_pin getInst] getName]
    set times [::macro_clock_arrivals [get_pins "$name/clk"]]
    set input [::macro_clock_worst max slow -to [get_cells $name]]
    set output [::macro_clock_worst max slow -from [get_cells $name]]
    set hold [::macro_clock_worst min fast -to [get_cells $name]]
    if {$input eq "" || $output eq "" || $hold eq ""} {
      utl::error FLW 943 "Macro clock: no timed path into or out of $name"
    }
    set ratio [expr {[dict get $times fast] / [dict get $times slow]}]
    set need [expr {max(0.0, ($margin - $hold) / $ratio)}]
    set shift [expr {min($need, $input - $goal)}]
    if {$shift < 0.0} {
      set shift [expr {max($shift, -max(0.0, $output - $goal))}]
    }
    utl::report [format "Macro clock %s: input %.1f ps, output %.1f ps, input hold %.1f ps at FF,\
      %.1f ps earlier" $name $input $output $hold $shift]
    if {abs($shift) > 5.0} {
      set target [dict create]
      foreach corner $::macro_clock_corners {
        set time [dict get $times $corner]
        dict set target $corner [expr {$time - $shift * $time / [dict get $times slow]}]
      }
      set correction [dict create]
      foreach corner $::macro_clock_corners {
        dict set correction $corner [expr {[dict get $times $corner] - [dict get $predicted $corner]}]
      }
      lassign [::macro_clock_choose $x $y $target $correction [[$buffer findITerm A] getNet]] \
        net predicted distance point
      if {[::macro_clock_connect $buffer $net]} {
        ::macro_clock_place $buffer $x $y $distance $point
        incr moved
      }
    }
    lappend targets [list $clock_pin $target $count $buffer $x $y $predicted]
  }
  set ::macro_clock_targets $targets
  utl::report "Macro clock: $moved buffers moved for their slack"
}

::macro_clock_run
