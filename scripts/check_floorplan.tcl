read_db $::env(KMC_ODB)
# The final layout must be routed, and its wires are then held to the keep-out as well.
set final [expr {[info exists ::env(KMC_LAYOUT)] && $::env(KMC_LAYOUT) eq "final"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# UTILIZATION AND OUTLINE
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set synth_cells [odb::dbDoubleProperty_find $block kmc_synth_cell_area]
set synth_macros [odb::dbDoubleProperty_find $block kmc_synth_macro_area]
if {$synth_cells eq "NULL" || $synth_macros eq "NULL"} {
  fail "the database does not record the synthesized area it was sized from"
} else {
  set start [expr {100.0 * ([$synth_cells getValue] + [$synth_macros getValue]) / $core_area}]
  puts [format "starting utilization %.2f%%" $start]
  if {abs($start - 52.0) > 0.5} {
    fail [format "starting utilization %.2f%%, not 52%%" $start]
  }
}
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.3f x %.3f um, aspect %.4f" [um [$core dx]] [um [$core dy]] $aspect]
if {abs($aspect - 1.3) > 0.005} {
  fail [format "core aspect %.4f, not 1.3" $aspect]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "placed utilization %.2f%% (cells, taps and macros)" [expr {100.0 * $placed_area / $core_area}]]

# KEEP-OUT
set centre_x [expr {[um [$die xMin]] + 0.4 * [um [$die dx]]}]
set centre_y [expr {[um [$die yMin]] + 0.6 * [um [$die dy]]}]
set kx0 [expr {round(($centre_x - 12.5) * $dbu)}]
set ky0 [expr {round(($centre_y - 12.5) * $dbu)}]
set kx1 [expr {round(($centre_x + 12.5) * $dbu)}]
set ky1 [expr {round(($centre_y + 12.5) * $dbu)}]
set halo [expr {2 * $dbu}]
set hx0 [expr {$kx0 - $halo}]
set hy0 [expr {$ky0 - $halo}]
set hx1 [expr {$kx1 + $halo}]
set hy1 [expr {$ky1 + $halo}]
puts [format "keep-out %.3f %.3f %.3f %.3f um" [um $kx0] [um $ky0] [um $kx1] [um $ky1]]

foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $hx0 $hy0 $hx1 $hy1]} {
    fail "[$inst getName] lies within the keep-out or its halo"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $hx0 $hy0 $hx1 $hy1]} {
    fail "row [$row getName] crosses the keep-out or its halo"
  }
}

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $hx0 && [$box yMin] <= $hy0 && [$box xMax] >= $hx1 && [$box yMax] >= $hy1} {
    set covered 1
  }
}
if {!$covered} {
  fail "no hard placement blockage covers the keep-out and its halo"
}

set low_layers {M1 M2 M3 M4}
foreach layer $low_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 \
        && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage covers the keep-out on $layer"
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] in $low_layers && [overlaps $shape $kx0 $ky0 $kx1 $ky1]} {
        fail "[$net getName] has a [[$shape getTechLayer] getName] shape over the keep-out"
      }
    }
  }
}

# PIN SIDES
proc expected_side {port} {
  switch -glob -- $port {
    in_* { return west }
    out_* { return east }
    scan_* - mbist_* { return south }
    clk - rst_n { return north }
  }
  return unknown
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side unplaced
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { set side west }
      if {[$box xMax] == [$die xMax]} { set side east }
      if {[$box yMin] == [$die yMin]} { set side south }
      if {[$box yMax] == [$die yMax]} { set side north }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        fail "pin $name is on $layer, outside M2 to M7"
      }
    }
  }
  if {$side ne [expected_side $name]} {
    fail "pin $name is on the $side edge, not [expected_side $name]"
  }
}

# MACROS
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list $inst [$inst getBBox]]
  }
}
puts "[llength $macro_boxes] macros"
if {[llength $macro_boxes] != 22} {
  fail "[llength $macro_boxes] macros, not 22"
}

# The pin edge must face a channel at least 4 um wide, up to the next macro or the core edge.
set channel [expr {4 * $dbu}]
foreach entry $macro_boxes {
  lassign $entry inst box
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    fail "[$inst getName] stands in $orient, not R0 or MY"
    continue
  }
  if {![$inst isFixed]} {
    fail "[$inst getName] is not fixed"
  }
  if {$orient eq "R0"} {
    set x0 [expr {[$box xMin] - $channel}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $channel}]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    fail "[$inst getName] has its pins less than 4 um from the core edge"
  }
  foreach other $macro_boxes {
    lassign $other other_inst other_box
    if {$other_inst eq $inst} continue
    if {[overlaps $other_box $x0 [expr {[$box yMin] + 1}] $x1 [expr {[$box yMax] - 1}]]} {
      fail "[$inst getName] faces [$other_inst getName] with less than 4 um between them"
    }
  }
}

# ROUTING LAYERS
# The flow's own settings and any wire already routed must keep signals on M2 to M7, and the
# grid must reach M9.
set config [open flow/config.mk]
set settings [read $config]
close $config
foreach {variable layer} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  if {![regexp -line "^export $variable = (\\S+)\$" $settings -> value] || $value ne $layer} {
    fail "flow/config.mk does not set $variable to $layer"
  }
}
# Signal wires are read path by path, because a routed net keeps its shapes in one encoded
# stream. No wire or via below M5 may touch the keep-out.
set allowed {M2 M3 M4 M5 M6 M7}
set routed_nets 0
set keepout_crossings 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed_nets
  set off_layer ""
  set over_keepout ""
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        if {[lindex $layers 0] ni $allowed} { set off_layer [lindex $layers 0] }
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlaps $shape $kx0 $ky0 $kx1 $ky1]} { set over_keepout $layer }
      }
    }
  }
  if {$off_layer ne ""} {
    fail "[$net getName] is routed on $off_layer"
  }
  if {$over_keepout ne ""} {
    if {$keepout_crossings < 20} {
      fail "[$net getName] crosses the keep-out on $over_keepout"
    }
    incr keepout_crossings
  }
}
if {$keepout_crossings > 20} {
  fail "$keepout_crossings signal nets cross the keep-out below M5, 20 listed"
}
puts "$routed_nets routed signal nets"
if {$final && $routed_nets == 0} {
  fail "the final layout has no routed signal net"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no grid on $layer"
    }
  }
}

# SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
proc reaches_scan_en {net} {
  upvar #0 scan_enable scan_enable
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq $scan_enable} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    fail "[$inst getName] is a non-scan flop ($master)"
  } elseif {[regexp {^SDF} $master]} {
    incr scan_flops
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net eq "NULL" || ![reaches_scan_en $se_net]} {
      fail "[$inst getName] has SE off scan_en"
    }
  }
}
puts "$scan_flops scan flops"
if {$scan_flops == 0} {
  fail "no scan flop found"
}


# SCAN CHAINS
# Each chain is traced back from its scan_out port, through repeaters, from flop to flop by
# the SI pins, until it reaches its scan_in port.
proc chain_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} { return [list flop $inst] }
    if {![regexp {^(BUF|INV|HB)} $master]} { return [list logic [$inst getName]] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none ""] }
  }
  return [list none ""]
}

set chain_lengths {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
    continue
  }
  set source [chain_source [$out_term getNet]]
  set length 0
  while {[lindex $source 0] eq "flop"} {
    incr length
    set flop [lindex $source 1]
    if {[odb::dbIntProperty_find $flop kmc_chained] ne "NULL"} {
      fail "[$flop getName] is reached twice"
      break
    }
    odb::dbIntProperty_create $flop kmc_chained $chain
    set si_net [[$flop findITerm SI] getNet]
    if {$si_net eq "NULL"} {
      set source [list none ""]
    } else {
      set source [chain_source $si_net]
    }
  }
  if {[lindex $source 0] ne "port" || [lindex $source 1] ne "scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\] (reached [lindex $source 0] [lindex $source 1])"
  }
  lappend chain_lengths $length
  incr chained $length
}
puts "scan chains: [llength $chain_lengths], lengths [lsort -integer -unique $chain_lengths]"
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
}
if {[llength $chain_lengths] == 16} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$shortest == 0 || $longest > 1.05 * $shortest} {
    fail "chain lengths $shortest to $longest are not within 5%"
  }
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
