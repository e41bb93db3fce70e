source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(KMC_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

# CONSTRAINTS THAT MATCH NOTHING
# The flow's own SDC is read afresh with every object query watched, because read_sdc only
# warns about a name that matches nothing.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query watched_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    if {[llength $found] == 0} {
      fail "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(KMC_FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename watched_$query $query
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose]} {
  fail "check_setup reports unconstrained or unclocked paths"
}

# MACRO PLACEMENT
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "[llength $macros] macros checked"

# SUPPLY PINS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr unconnected
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are on no net"
}

# LEGALIZATION
# Global placement leaves cells off the rows and partly over blockages. The grid is checked
# on a legalized copy, which the floorplan check and the early sign-off run read as well.
detailed_placement
if {[catch {check_placement} message]} {
  fail "legalization: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid on $net: $message"
  }
}
write_db $::env(KMC_LEGAL_ODB)

if {$failures} {
  puts "CI PLACEMENT CHECKS FAILED: $failures"
  exit 1
}
puts "CI PLACEMENT CHECKS PASSED"
