# ECO ON THE ROUTED DATABASE
# Run by make eco on a copy of the routed 5_route.odb, and by make eco-next on the result of an
# earlier ECO (KMC_ECO_FROM, with its extraction KMC_ECO_SPEF and KMC_ECO_CLOCK=0: the clock
# fixes below are then done already). Only the cells that repair adds or resizes move, and only
# the nets that they change are routed again. Writes KMC_ECO_PLACED (eco_placed.odb).
source $::env(SCRIPTS_DIR)/load.tcl
proc eco_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set eco_from [eco_setting KMC_ECO_FROM 5_route.odb]
set eco_spef [eco_setting KMC_ECO_SPEF $::env(RESULTS_DIR)/eco_before.spef]
set eco_clock [eco_setting KMC_ECO_CLOCK 1]
set eco_placed [eco_setting KMC_ECO_PLACED eco_placed.odb]
set eco_skew [eco_setting KMC_ECO_SKEW 0]
utl::report "ECO: from $eco_from with $eco_spef, clock fixes [expr {$eco_clock ? {on} : {off}}],\
  useful skew [expr {$eco_skew ? {on} : {off}}]"
load_design $eco_from 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# No extraction runs in this session: extracted wires broke the detailed router's view of nets
# that it had routed clean (flow/eco_timing.tcl).
set block [ord::get_db_block]

# ASAP7 has one set of extraction rules, so every corner reads the same file.
proc eco_read_spef {file} {
  if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $file
    }
  } else {
    read_spef $file
  }
}

# PARASITICS FROM THE ROUTED WIRES
# Extracted by flow/eco_timing.tcl in a session of its own.
eco_read_spef $eco_spef

# STATE BEFORE REPAIR
# Each cell's master and place and each net's pins, to find the nets that repair changes:
# new and resized cells, swapped pins, removed buffers and clones.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc eco_signal {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[eco_signal $net]} {
    dict set pins_before [$net getName] [eco_net_pins $net]
  }
}

# CLOCK ROOTS
# A register that the clock stage moved off its clock gate's leaves goes back to the nearest
# leaf of its root (flow/clock_roots.tcl), against the roots that make eco writes from the
# placed database; the nets it left and joined are routed again below.
if {$eco_clock} {
  set ::env(KMC_CLOCK_ROOTS_FIX) 1
  source flow/clock_roots.tcl
  unset ::env(KMC_CLOCK_ROOTS_FIX)
}

# BROKEN WIRES
# Nets whose wire holds a path with its second end gone (flow/wire_paths.tcl) are routed again:
# on q3p these were the two clock trunk nets that lvs found open.
source flow/wire_paths.tcl
set ::eco_broken {}
foreach item [kmc_broken_wire_nets $block] {
  lassign $item net paths
  utl::report "ECO: broken wire path on [$net getName]: [join $paths {; }]"
  lappend ::eco_broken $net
}
utl::report "ECO: [llength $::eco_broken] nets with a broken wire path"

# CLOCK TRUNK WIDTH
# The trunk nets take triple width on M6 and M7 and are routed again (flow/trunk_width.tcl).
if {$eco_clock} {
  source flow/trunk_width.tcl
} else {
  set ::eco_trunk_nets {}
}

# CLOCK SLEW
# Clock pins over the clock-path slew limit get repeaters (flow/clock_slew_eco.tcl). This comes
# before remove_fillers: after it, insert_buffer's legalisation of the new buffer stopped with a
# floating-point exception in the detailed placer (dpl::Opendp::pointOffMacro) on q3p.
if {$eco_clock} {
  source flow/clock_slew_eco.tcl
  kmc_clock_slew_repair
}

# USEFUL SKEW
# Registers that fail setup at their data input get their clock through a delay chain
# (flow/eco_skew.tcl), before remove_fillers for the same reason as the repeaters above.
if {$eco_skew} {
  source flow/eco_skew.tcl
}

# HOLD AT THE LOAD
# Register data pins that fail hold get delay buffers of their own (flow/eco_hold.tcl), before
# remove_fillers for the same reason.
source flow/eco_hold.tcl

# REPAIR
# Repair keeps the extracted parasitics of every net that it leaves alone and estimates those
# it changes from their placement. Estimates on global routes stopped repair_design on q3p
# (RSZ-0074, a route that reached one of a net's three pins), as the routes that
# global_route -start_incremental takes from the database's guides had on the platform's gcd
# design. The design is still routed globally again first, since the incremental route
# after legalisation needs every net's route, and repair with no global routes crashed in the
# global router on gcd (addDirtyNet).
remove_fillers
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -placement
eco_read_spef $eco_spef
# Nets that repair adds get their global routes, and so their guides, only from an incremental
# global route that is open while repair runs: opened after repair, it left 130 of q3p's new
# nets without a guide.
global_route -start_incremental
# Each port keeps exactly one buffer of its own (flow/port_check.tcl). Hold repair on q3p put
# cells on four scan_in nets ahead of their port buffers, which the check found only after the
# route, so the port nets are held while repair runs. The supply nets are left out: held, they
# stopped repair on s1 when it removed a buffer and had to disconnect its VSS pin (ODB-0372).
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
repair_design -slew_margin $::env(KMC_ECO_SLEW_MARGIN)
# Setup repair only swaps VT, sizes and swaps pins. On s1 it took out and put back buffers on the
# pyramid's long lane nets, whose new wires the estimate had put at a fraction of their routed
# delay, and the endpoint went from -46 to -129 ps once routed.
repair_timing -setup -setup_margin $::env(KMC_ECO_SETUP_MARGIN) -max_passes $::env(KMC_PLACE_REPAIR_PASSES) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(KMC_ECO_HOLD_MARGIN)

# LEGALISATION OF THE CHANGED CELLS
# Every cell that kept its name and master is locked, so that only new and resized cells
# move.
set changed {}
set ::eco_locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_locked $inst
    }
  } else {
    lappend changed $inst
  }
}
utl::report "ECO: [llength $changed] cells added or resized"
# The same padding as the stock placement steps, which set it in their own sessions.
set pad 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] && $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) ne ""} {
  set pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $pad -right $pad
detailed_placement
foreach inst $::eco_locked {
  $inst setPlacementStatus PLACED
}
foreach net $port_nets {
  $net setDoNotTouch 0
}
source flow/port_check.tcl

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or one of its cells changed master, place or
# orientation.
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [list \
      [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[eco_signal $net]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {![eco_signal $net]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
    dict set nets $name $net
  }
}
foreach net [concat $::eco_broken $::eco_trunk_nets] {
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The placed and globally routed ECO is kept, and flow/eco_route.tcl routes it in sessions of
# its own.
orfs_write_db $::env(RESULTS_DIR)/$eco_placed
