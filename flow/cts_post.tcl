# MACRO CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net above the
# nearest leaf of the ungated register tree. It then arrives with the registers around it,
# and no leaf net is stretched across the die to reach it.
set block [ord::get_db_block]
set parents {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[string match SDF* $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL"} {
    set parent [[[$driver getInst] findITerm A] getNet]
    if {$parent ne "NULL"} {
      dict set parents [$parent getName] $parent
    }
  }
}
if {![dict size $parents]} {
  utl::error FLW 911 "no leaf of the clock tree drives registers"
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::macro_clock_pins {
  set clock_pin [lindex $entry 0]
  set box [$clock_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {name net} $parents {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set macro_net [odb::dbNet_create $block clknet_macro_$index]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $macro_net
  $clock_pin connect $macro_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::report "[[$clock_pin getInst] getName] clocked by clkbuf_macro_$index from\
    [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
  incr index
}

# PORT BUDGETS ON THE BUILT TREE
# SDC_FILE is unset at this stage, so the flow SDC comes in under its own name. Sourced again
# after the tree, at_mean_arrival gives every port delay a reference pin.
set ::clock_tree_built 1
source $::env(KMC_FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
if {$::env(KMC_REPAIR_SETUP)} {
  repair_timing_helper -setup
}
set cells_before_hold [llength [$block getInsts]]
repair_timing_helper -hold
set ::hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
utl::report "Cells added by hold repair: $::hold_cells"

detailed_placement
check_placement -verbose
source flow/global_connect.tcl
estimate_parasitics -placement

set ::clock_report_file $::env(REPORTS_DIR)/4_clock.rpt
source flow/clock_report.tcl
