set corner $::env(KMC_CLOCK_CORNER)
set report_file $::env(REPORTS_DIR)/clock_slew_[string tolower $corner].txt
set report {}
set failures 0

proc note {line} {
  upvar #0 report report
  puts $line
  lappend report $line
}

proc fail {message} {
  upvar #0 failures failures
  note "FAIL $message"
  incr failures
}

proc finish {} {
  upvar #0 failures failures corner corner report_file report_file report report
  if {$failures} {
    note "CLOCK SLEW CHECK FAILED at $corner: $failures"
  } else {
    note "CLOCK SLEW CHECK PASSED at $corner"
  }
  file mkdir [file dirname $report_file]
  set handle [open $report_file w]
  puts $handle [join $report \n]
  close $handle
  exit [expr {$failures ? 1 : 0}]
}

# LIMIT
# The flow SDC is not read into the session, only its clock-path limit is taken from it.
set limits {}
set handle [open $::env(KMC_FLOW_SDC)]
foreach line [split [read $handle] \n] {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words]} continue
  if {[lsearch -exact $words -clock_path] < 0} continue
  foreach word $words {
    if {[string is double -strict $word]} {
      lappend limits $word
      break
    }
  }
}
close $handle
if {[llength $limits] != 1} {
  fail "[llength $limits] clock-path limits (set_max_transition -clock_path) in $::env(KMC_FLOW_SDC), not one"
  finish
}
set limit [lindex $limits 0]
note "database $::env(KMC_ODB)"
note "limit $limit ps on clock paths, from $::env(KMC_FLOW_SDC)"

if {![info exists ::env(KMC_SPEF)] || $::env(KMC_SPEF) eq "" || ![file exists $::env(KMC_SPEF)]} {
  fail "no SPEF at '[expr {[info exists ::env(KMC_SPEF)] ? $::env(KMC_SPEF) : {}}]'"
  finish
}

# CORNER LIBRARIES
set library_sets {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $library_sets $corner]} {
  fail "corner $corner is none of [dict keys $library_sets]"
  finish
}
set library_set [dict get $library_sets $corner]
set libraries [concat $::env($library_set) $::env(ADDITIONAL_LIBS)]
source $::env(PLATFORM_TCL)
foreach library $libraries {
  read_liberty $library
}
read_db $::env(KMC_ODB)

# PARASITICS
# The SPEF reader only warns about a name that the database does not hold, and the pin or net
# then keeps no wire, so every such warning fails the check.
utl::teeStringBegin
read_spef -name final $::env(KMC_SPEF)
set unmatched [regexp -all -inline -line {^.*not found\.$} [utl::teeStringEnd]]
note "parasitics $::env(KMC_SPEF)"
if {[llength $unmatched]} {
  fail "[llength $unmatched] SPEF warnings for names that the database does not hold, first: [lindex $unmatched 0]"
}
note "corner $corner, [llength $libraries] Liberty files from $library_set and ADDITIONAL_LIBS"
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-3} {
  fail "the timer does not report in ps"
  finish
}

# MODES
# The mode SDCs keep the clock ideal unless clock_tree_built is set, and then time the whole
# design to find the mean arrival for the port budgets. Only slews are read here, so that is
# skipped and the clock is propagated after each SDC.
set modes {}
foreach sdc $::env(KMC_MODE_SDCS) {
  set mode [regsub {^.*_} [file rootname [file tail $sdc]] {}]
  read_sdc -mode $mode $sdc
  lappend modes $mode
}
if {![llength $modes]} {
  fail "no mode SDC given"
  finish
}
# Scenes are defined once every mode is read. Defined after each SDC, they took the last
# mode's clocks.
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libraries -spef final
}
foreach mode $modes {
  sta::set_cmd_scene [get_scenes $mode]
  set_propagated_clock [all_clocks]
}
# Reading a pin's slew does not start the delay calculation, so it is run here for all scenes.
sta::find_delays

proc connected_pins {pin} {
  set pins {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

# Every pin that the clock reaches, from its source through buffers, inverters and gates to
# the clock pins of registers and SRAMs. The tree's dummy loads (clkload) have no net on their
# outputs, and those outputs are counted apart.
proc tree_pins {} {
  upvar #0 floating floating
  set floating 0
  set found [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set found $source 1
      lappend queue $source
    }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach pin [connected_pins [lindex $queue $index]] {
      if {[dict exists $found $pin] || ![sta::is_clock $pin]} continue
      dict set found $pin 1
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[dict exists $found $output] || ![sta::is_clock $output]} continue
        if {[$output net] eq "NULL"} {
          incr floating
          continue
        }
        dict set found $output 1
        lappend queue $output
      }
    }
  }
  return [dict keys $found]
}

proc pin_class {pin} {
  if {[$pin is_top_level_port]} { return port }
  set instance [$pin instance]
  if {[get_property $instance is_memory]} { return sram }
  if {[get_property $instance is_clock_gate]} { return gate }
  if {[get_property $pin is_register_clock]} { return register }
  if {[get_property $instance is_buffer] || [get_property $instance is_inverter]} { return buffer }
  return other
}

proc driver_of {pin} {
  if {[$pin is_driver]} { return $pin }
  foreach other [connected_pins $pin] {
    if {[$other is_driver]} { return $other }
  }
  return ""
}

proc cell_name {pin} {
  if {[$pin is_top_level_port]} { return port }
  return [get_property [$pin instance] ref_name]
}

# SLEW AT EVERY TREE PIN
set classes {port buffer gate register sram other}
# The register list is taken once, because each call keeps more than 100 MB.
set register_pins [all_registers -clock_pins]
set macro_count 0
foreach pin $register_pins {
  if {[get_property [$pin instance] is_memory]} {
    incr macro_count
  }
}
foreach mode $modes {
  set scene [get_scenes $mode]
  sta::set_cmd_scene $scene
  note ""
  note "== $corner $mode"

  set pins [tree_pins]
  set counts [dict create]
  set worst [dict create]
  set worst_pin [dict create]
  set over [dict create]
  foreach class $classes {
    dict set counts $class 0
    dict set worst $class ""
    dict set worst_pin $class ""
    dict set over $class 0
  }
  set slews {}
  set missing {}
  set unannotated {}
  foreach pin $pins {
    set class [pin_class $pin]
    dict incr counts $class
    if {![$pin is_top_level_port] && ![sta::parasitics_annotated $pin $scene]} {
      lappend unannotated $pin
    }
    set slew 0.0
    set complete [llength [$pin vertices]]
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set value [$vertex slew_scenes_string $edge $scene max 0 2]
        if {[string is double -strict $value] && $value > 0.0} {
          set slew [expr {max($slew, $value)}]
        } else {
          set complete 0
        }
      }
    }
    if {!$complete} {
      lappend missing $pin
      continue
    }
    lappend slews [list $slew $pin $class]
    if {[dict get $worst $class] eq "" || $slew > [dict get $worst $class]} {
      dict set worst $class $slew
      dict set worst_pin $class $pin
    }
    if {$slew > $limit} {
      dict incr over $class
    }
  }

  note "$floating outputs of dummy loads without a net left out"
  note [format "%-9s %8s %10s %6s  %s" class pins "worst ps" over "worst pin"]
  set total_over 0
  foreach class $classes {
    set value [dict get $worst $class]
    if {$value eq ""} {
      note [format "%-9s %8d %10s %6d" $class [dict get $counts $class] - 0]
      continue
    }
    note [format "%-9s %8d %10.1f %6d  %s" $class [dict get $counts $class] $value \
      [dict get $over $class] [get_full_name [dict get $worst_pin $class]]]
    incr total_over [dict get $over $class]
  }

  if {[dict get $counts register] == 0} {
    fail "$mode: no register clock pin in the tree"
  }
  if {[dict get $counts sram] != $macro_count} {
    fail "$mode: [dict get $counts sram] SRAM clock pins in the tree, for $macro_count SRAMs"
  }
  set unreached 0
  foreach pin $register_pins {
    if {![sta::is_clock $pin]} {
      if {$unreached < 5} { fail "$mode: [get_full_name $pin] is not reached by the clock" }
      incr unreached
    }
  }
  if {$unreached > 5} {
    fail "$mode: [expr {$unreached - 5}] more register clock pins are not reached by the clock"
  }
  if {[llength $missing]} {
    set names {}
    foreach pin [lrange $missing 0 4] { lappend names [get_full_name $pin] }
    fail "$mode: [llength $missing] tree pins have no slew, first [join $names {, }]"
  }
  if {[llength $unannotated]} {
    set nets [dict create]
    foreach pin $unannotated { dict set nets [get_full_name [$pin net]] 1 }
    set names [lrange [lsort -dictionary [dict keys $nets]] 0 4]
    fail "$mode: [llength $unannotated] tree pins on [dict size $nets] nets have no parasitics from the SPEF, first [join $names {, }]"
  }

  set slews [lsort -real -decreasing -index 0 $slews]
  if {[llength $slews]} {
    lassign [lindex $slews 0] slew pin
    note [format "worst %.1f ps at %s, %d of %d tree pins over %s ps" $slew [get_full_name $pin] \
      $total_over [llength $pins] $limit]
  }
  note [format "%8s  %-10s %-70s %-22s %s" "slew ps" class pin cell driver]
  foreach entry [lrange $slews 0 19] {
    lassign $entry slew pin class
    set driver [driver_of $pin]
    if {$driver eq ""} {
      set driver_text none
    } else {
      set driver_text "[get_full_name $driver] ([cell_name $driver], fanout [expr {[llength [connected_pins $driver]] - 1}])"
    }
    note [format "%8.1f  %-10s %-70s %-22s %s" $slew $class [get_full_name $pin] [cell_name $pin] $driver_text]
  }
  if {$total_over} {
    fail [format "%s: %d tree pins over %s ps, worst %.1f ps" $mode $total_over $limit [lindex $slews 0 0]]
  }
}

finish
