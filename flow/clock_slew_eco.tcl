# CLOCK SLEW REPAIR BY REPEATERS
# Sourced by flow/eco.tcl after the routed parasitics are read and before timing repair.
# On q3p's routed layout the clock pins over the flow SDC's 60 ps clock-path limit hang on a
# few nets whose loads lie far from their driver: a BUFx12 below a clock gate with six
# registers 26 to 147 um away on about 230 um of M3 to M5 (164.6 ps at SS), and a trunk buffer
# whose 17 leaf buffers sit 43 to 78 um away (134 ps). The wire's resistance makes the slew
# there, so sizing the driver up does little. Here each such net's far loads are grouped, and a
# buffer is put on the way to each group, no further than KMC_ECO_CLOCK_REACH um from the
# driver; the new net is treated the same way until every load lies within reach. SRAM clock
# pins are left alone, since their arrival is set on purpose (flow/macro_clock.tcl), and so
# are the registers on port paths: a repeater would delay them by a buffer stage against the
# mean arrival that the port budgets count from, and on q3p the first ECO's repeaters put 32 of
# the aligner's input registers 66.5 ps late at SS.
#
# Each added buffer delays its loads' clock by one buffer stage; timing repair in the same ECO
# session then sees the new arrivals. The slews are read at every scene that the session
# holds, with the routed parasitics, and KMC_ECO_CLOCK_SLEW_TARGET (ps) leaves room for the
# estimate of the new nets' wires.

set ::kmc_cs_target $::env(KMC_ECO_CLOCK_SLEW_TARGET)
set ::kmc_cs_reach [expr {round($::env(KMC_ECO_CLOCK_REACH) * 1000)}]
set ::kmc_cs_group [expr {round($::env(KMC_ECO_CLOCK_GROUP) * 1000)}]
set ::kmc_cs_buffer $::env(KMC_ECO_CLOCK_BUFFER)
set ::kmc_cs_count 0
set ::kmc_cs_report {}
set ::kmc_cs_port_kept 0

source flow/port_registers.tcl

set ::kmc_cs_port_registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] in {clk scan_en scan_mode}} continue
  foreach inst [::port_clock_cone $bterm] {
    dict set ::kmc_cs_port_registers [$inst getName] 1
  }
}

proc kmc_cs_connected {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

proc kmc_cs_slew {pin} {
  set slew 0.0
  foreach scene [sta::scenes] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scene max 0 2]
        if {[string is double -strict $value]} {
          set slew [expr {max($slew, $value)}]
        }
      }
    }
  }
  return $slew
}

# Every load pin that the clock reaches, as in scripts/check_clock_slew.tcl.
proc kmc_cs_tree_loads {} {
  set found [dict create]
  set loads {}
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set found $source 1
      lappend queue $source
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach pin [kmc_cs_connected [lindex $queue $index]] {
      if {[dict exists $found $pin] || ![sta::is_clock $pin]} continue
      dict set found $pin 1
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      lappend loads $pin
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[dict exists $found $output] || ![sta::is_clock $output] || [$output net] eq "NULL"} continue
        dict set found $output 1
        lappend queue $output
      }
    }
  }
  return $loads
}

proc kmc_cs_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc kmc_cs_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Loads of a net further than the reach from its driver are grouped around the furthest one
# left, each group within KMC_ECO_CLOCK_GROUP um of its seed; a buffer at reach from the
# driver, on the straight line to the group's centre, takes the group over. The buffer's
# own net is then treated again.
proc kmc_cs_split {net depth} {
  set driver ""
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {[$pin is_driver]} {
      set driver [sta::sta_to_db_pin $pin]
    } elseif {[$pin is_load]} {
      lappend loads [list $pin [sta::sta_to_db_pin $pin]]
    }
  }
  if {$driver eq "" || $depth > 4} {
    return
  }
  set origin [kmc_cs_center [$driver getInst]]
  set far {}
  foreach load $loads {
    lassign $load pin iterm
    set place [kmc_cs_center [$iterm getInst]]
    if {[kmc_cs_distance $origin $place] <= $::kmc_cs_reach} continue
    if {[dict exists $::kmc_cs_port_registers [[$iterm getInst] getName]]} {
      incr ::kmc_cs_port_kept
      continue
    }
    lappend far [list $pin $place [kmc_cs_distance $origin $place]]
  }
  set far [lsort -real -decreasing -index 2 $far]
  while {[llength $far]} {
    set seed [lindex $far 0 1]
    set group {}
    set rest {}
    foreach item $far {
      if {[kmc_cs_distance $seed [lindex $item 1]] <= $::kmc_cs_group} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sx 0
    set sy 0
    set pins {}
    foreach item $group {
      incr sx [lindex $item 1 0]
      incr sy [lindex $item 1 1]
      lappend pins [lindex $item 0]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set span [kmc_cs_distance $origin [list $cx $cy]]
    set step [expr {min(1.0, double($::kmc_cs_reach) / max(1, $span))}]
    set bx [expr {round([lindex $origin 0] + $step * ($cx - [lindex $origin 0]))}]
    set by [expr {round([lindex $origin 1] + $step * ($cy - [lindex $origin 1]))}]
    incr ::kmc_cs_count
    set name "kmc_clock_repeater_$::kmc_cs_count"
    insert_buffer -buffer_cell $::kmc_cs_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]] \
      -buffer_name $name -net_name ${name}_net
    lappend ::kmc_cs_report [format "%-28s %3d loads of %s, %.1f um from its driver, placed at %.1f %.1f" \
      $name [llength $group] [get_full_name $net] [ord::dbu_to_microns $span] \
      [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
    # insert_buffer may add a number to the names that it is given.
    set new [[lindex $pins 0] net]
    if {$new eq "NULL" || $new eq "" || [get_full_name $new] eq [get_full_name $net]} {
      error "clock slew repair: insert_buffer did not move [get_full_name [lindex $pins 0]]"
    }
    kmc_cs_split $new [expr {$depth + 1}]
  }
}

proc kmc_clock_slew_repair {} {
  sta::find_delays
  set nets [dict create]
  set worst 0.0
  set over 0
  foreach pin [kmc_cs_tree_loads] {
    set instance [$pin instance]
    if {[get_property $instance is_memory]} continue
    set slew [kmc_cs_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $::kmc_cs_target} continue
    incr over
    set net [$pin net]
    set span ""
    foreach other [get_pins -of_objects $net] {
      if {[$other is_driver]} {
        set span [ord::dbu_to_microns [kmc_cs_distance \
          [kmc_cs_center [[sta::sta_to_db_pin $other] getInst]] \
          [kmc_cs_center [[sta::sta_to_db_pin $pin] getInst]]]]
      }
    }
    utl::report [format "Clock slew repair: over %.1f ps, %s um from its driver: %s" $slew $span \
      [get_full_name $pin]]
    dict set nets [get_full_name $net] $net
  }
  utl::report [format "Clock slew repair: %d clock load pins over %.1f ps (worst %.1f ps) on %d nets" \
    $over $::kmc_cs_target $worst [dict size $nets]]
  foreach net [dict values $nets] {
    kmc_cs_split $net 0
  }
  foreach line $::kmc_cs_report {
    utl::report "Clock slew repair: $line"
  }
  utl::report [format "Clock slew repair: %d port registers, %d of their clock pins beyond reach left on their nets" \
    [dict size $::kmc_cs_port_registers] $::kmc_cs_port_kept]
  utl::report "Clock slew repair: $::kmc_cs_count buffers added"
}
