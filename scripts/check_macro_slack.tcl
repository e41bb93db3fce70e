source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KMC_ODB)
set block [ord::get_db_block]
set failures 0
set margin 30.0
set corner slow

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

# CLOCK TREE AND PARASITICS
# The port budgets in the SDC count from the mean clock arrival once a tree is built, so the
# SDC is read after the tree is recognised.
set routed 0
set unrouted 0
set tree 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
if {$tree} {
  set clock_tree_built 1
}
read_sdc $::env(KMC_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach clock [all_clocks] {
  if {$tree && ![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal although the database holds a clock tree"
  }
}

if {[info exists ::env(KMC_SPEF)] && $::env(KMC_SPEF) ne ""} {
  read_spef $::env(KMC_SPEF)
  set parasitics "read from $::env(KMC_SPEF)"
} elseif {$routed} {
  # A net without wires would be extracted as no load at all.
  if {$unrouted} {
    fail "$unrouted connected signal nets have no routing"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted from the routed wires by OpenRCX, no SPEF given"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given and no routing in the database"
}
puts "database $::env(KMC_ODB)"
puts "parasitics $parasitics"
puts "clocks [expr {$tree ? {propagated through the built tree} : {ideal, no clock tree in the database}}]"
puts "corner $corner, mode func ($::env(KMC_FUNC_SDC)), margin $margin ps"
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-3} {
  fail "the timer does not report in ps"
}

# MACRO PATHS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 22} {
  fail "[llength $macros] macros in the database, not 22"
}

proc worst_path {direction name} {
  upvar #0 corner corner
  if {$direction eq "in"} {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set ends [find_timing_paths -to $pins -path_delay max -corner $corner -group_path_count 1]
  } else {
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin is_clock]} { lappend clock_pins $pin }
    }
    if {$clock_pins eq ""} { return "" }
    set ends [find_timing_paths -from $clock_pins -path_delay max -corner $corner -group_path_count 1]
  }
  if {[llength $ends] == 0} { return "" }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  return $worst
}

set worst_in ""
set worst_out ""
puts [format "%-48s %10s %10s" macro "in (ps)" "out (ps)"]
foreach name $macros {
  set label [string map {\\ {}} $name]
  set row [list $label]
  foreach direction {in out} {
    set path [worst_path $direction $name]
    if {$path eq ""} {
      fail "$label has no timed path $direction"
      lappend row none
      continue
    }
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$label: slack '$slack' of the path $direction is not a number"
      lappend row ?
      continue
    }
    lappend row [format %.1f $slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {$slack < $margin} {
      fail [format "%s %s: %.1f ps from %s to %s" $label $direction $slack $start $end]
    }
    set worst_name worst_$direction
    if {[set $worst_name] eq "" || $slack < [lindex [set $worst_name] 0]} {
      set $worst_name [list $slack $start $end]
    }
  }
  puts [format "%-48s %10s %10s" {*}$row]
}
foreach direction {in out} {
  set worst [set worst_$direction]
  if {$worst ne ""} {
    puts [format "worst path %s: %.1f ps from %s to %s" $direction {*}$worst]
  }
}

if {$failures} {
  puts "MACRO SLACK CHECK FAILED: $failures"
  exit 1
}
puts "MACRO SLACK CHECK PASSED"
