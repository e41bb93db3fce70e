# SCAN CHAIN STITCH
# Runs after global placement, where the placer has given every flop its place. The
# pins come from the footprint, so the stage before (global placement without pins) is
# skipped and leaves the flops unplaced.
set block [ord::get_db_block]

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_path_length {points} {
  set total 0
  set last [lindex $points 0]
  foreach point [lrange $points 1 end] {
    incr total [scan_distance $last $point]
    set last $point
  }
  return $total
}

# Cut a sorted list into parts of the given sizes.
proc scan_split {items sizes} {
  set parts {}
  set start 0
  foreach size $sizes {
    lappend parts [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $parts
}

proc scan_even_sizes {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$total / $parts + ($part < $total % $parts)}]
  }
  return $sizes
}

# Upright stripes of equal count, walked up and down in turn. An even stripe count
# brings the chain back to the region's south edge, near the scan pins.
proc scan_serpentine {flops stripes} {
  set order {}
  set stripe 0
  foreach part [scan_split [lsort -integer -index 1 $flops] [scan_even_sizes [llength $flops] $stripes]] {
    if {$stripe % 2} {
      lappend order {*}[lsort -integer -decreasing -index 2 $part]
    } else {
      lappend order {*}[lsort -integer -index 2 $part]
    }
    incr stripe
  }
  return $order
}

# Any stretch of up to $window stages is reversed where that shortens the walk. Both
# ends stay in place.
proc scan_two_opt {order window} {
  set count [llength $order]
  set improved 1
  set passes 0
  while {$improved && $passes < 8} {
    set improved 0
    incr passes
    for {set i 0} {$i < $count - 3} {incr i} {
      lassign [lindex $order $i] - ax ay
      lassign [lindex $order [expr {$i + 1}]] - bx by
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      set last [expr {min($count - 2, $i + $window)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $order $j] - cx cy
        lassign [lindex $order [expr {$j + 1}]] - dx dy
        if {$ab + abs($cx - $dx) + abs($cy - $dy) > abs($ax - $cx) + abs($ay - $cy) + abs($bx - $dx) + abs($by - $dy)} {
          set order [lreplace $order [expr {$i + 1}] $j {*}[lreverse [lrange $order [expr {$i + 1}] $j]]]
          set improved 1
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
        }
      }
    }
  }
  return $order
}

proc scan_points {flops} {
  lmap flop $flops {lrange $flop 1 2}
}

# PORTS
set scan_in {}
set scan_out {}
for {set chain 0} {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  lappend scan_in $bterm
  lappend scan_out [$block findBTerm "scan_out\[$chain\]"]
}
set chains [llength $scan_in]
if {$chains == 0 || "NULL" in $scan_out} {
  utl::error FLW 910 "Scan stitch: scan_in and scan_out ports do not pair up"
}
foreach bterm $scan_out {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && ![regexp {^TIE(LO|HI)} $master]} {
      utl::error FLW 913 "Scan stitch: [$bterm getName] is driven by $master, not by the RTL's tie"
    }
  }
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master]} {
    utl::error FLW 911 "Scan stitch: [$inst getName] ($master) is not a scan flop"
  }
  if {![regexp {^SDF[HL]x} $master]} continue
  if {[regexp {^SDFL} $master]} {
    utl::error FLW 912 "Scan stitch: [$inst getName] is a falling-edge flop, which needs a lockup latch"
  }
  lappend flops [list $inst {*}[scan_center $inst]]
}
set flop_count [llength $flops]
if {$flop_count < $chains} {
  utl::error FLW 914 "Scan stitch: $flop_count flops for $chains chains"
}

# REGIONS
# Full-height columns of equal count give one region a chain, so that both ends of every
# chain lie at the south edge, nearer the scan pins. Cutting the columns into rows left
# the northern chains ending 300 um from their pins, past the 500 ps port budget of
# the functional mode. Lengths differ by at most one flop.
set columns $chains
set rows 1
set lengths [scan_even_sizes $flop_count $chains]
set column_sizes {}
for {set column 0} {$column < $columns} {incr column} {
  set size 0
  foreach length [lrange $lengths [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]] {
    incr size $length
  }
  lappend column_sizes $size
}

set regions {}
set region 0
foreach column_flops [scan_split [lsort -integer -index 1 $flops] $column_sizes] {
  set row_sizes [lrange $lengths $region [expr {$region + $rows - 1}]]
  foreach region_flops [scan_split [lsort -integer -index 2 $column_flops] $row_sizes] {
    lappend regions $region_flops
    incr region
  }
}

# ORDER IN A REGION
# The stripe count with the shortest walk is taken, and then shortened locally.
set orders {}
foreach region_flops $regions {
  set best {}
  set best_length -1
  set most_stripes [expr {max(2, int(sqrt([llength $region_flops] / 4)))}]
  for {set stripes 2} {$stripes <= $most_stripes} {incr stripes 2} {
    set order [scan_serpentine $region_flops $stripes]
    set length [scan_path_length [scan_points $order]]
    if {$best_length < 0 || $length < $best_length} {
      set best $order
      set best_length $length
    }
  }
  lappend orders [scan_two_opt $best 40]
}

# CHAIN TO PIN PAIR
# Column k goes to chain k, walked from its western end to its eastern end, and the chain's
# scan_in and scan_out pins move to the south edge below those two flops (flow/scan_pins.tcl).
# Where a column lies over the south band row, its ends stand at the row's northern edge.
set chain_order {}
set pin_xs {}
set dbu [$block getDbUnitsPerMicron]
foreach order $orders {
  if {[lindex $order 0 1] > [lindex $order end 1]} {
    set order [lreverse $order]
  }
  lappend chain_order [lmap flop $order {lindex $flop 0}]
  lappend pin_xs [expr {[lindex $order 0 1] / double($dbu)}] [expr {[lindex $order end 1] / double($dbu)}]
}
source flow/scan_pin_place.tcl
::scan_pins_place $pin_xs

set pin_places {}
foreach in_bterm $scan_in out_bterm $scan_out {
  set in_box [$in_bterm getBBox]
  set out_box [$out_bterm getBBox]
  lappend pin_places [list \
    [list [expr {([$in_box xMin] + [$in_box xMax]) / 2}] [expr {([$in_box yMin] + [$in_box yMax]) / 2}]] \
    [list [expr {([$out_box xMin] + [$out_box xMax]) / 2}] [expr {([$out_box yMin] + [$out_box yMax]) / 2}]]]
}

# DANGLING DRIVERS
# The RTL drives scan_out low, and placement may have buffered a flop's QN on the way to
# its own SI. A tie or buffer left without loads is removed, back to the first cell that
# still drives something.
proc scan_drop_dangling {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq {}} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^TIE(LO|HI)} $master]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    incr ::scan_removed
  } elseif {[regexp {^BUFx} $master]} {
    set input_net [[$driver findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    incr ::scan_removed
    if {$input_net ne "NULL"} {
      scan_drop_dangling $input_net
    }
  }
}

proc scan_output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

# STITCH
set ::scan_removed 0
set total_length 0
foreach order $chain_order in_bterm $scan_in out_bterm $scan_out {
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$in_bterm getName]]
    $in_bterm connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    set loop_net [$si getNet]
    $si disconnect
    $si connect $previous
    if {$loop_net ne "NULL"} {
      scan_drop_dangling $loop_net
    }
    set previous [scan_output_net $block $inst]
  }

  set tied [$out_bterm getNet]
  $out_bterm disconnect
  if {$tied ne "NULL"} {
    scan_drop_dangling $tied
  }
  $out_bterm connect $previous
  incr total_length [scan_path_length [lmap inst $order {scan_center $inst}]]
  lassign [lindex $pin_places [lsearch -exact $scan_in $in_bterm]] in_place out_place
  set dbu [$block getDbUnitsPerMicron]
  utl::report [format "Scan stitch: %s, %d flops, leads %.1f um in and %.1f um out" [$in_bterm getName] \
    [llength $order] [expr {[scan_distance $in_place [scan_center [lindex $order 0]]] / double($dbu)}] \
    [expr {[scan_distance $out_place [scan_center [lindex $order end]]] / double($dbu)}]]
}

# TRACE
# Every chain is walked again through the database from its scan_in, and every scan flop
# must be met exactly once. Names are written as in the netlist, without the database's
# escapes.
array unset visited
set traced_lengths {}
set report_path $::env(REPORTS_DIR)/scan_chains.tsv
set report [open $report_path w]
puts $report "chain\tposition\tinstance"
set chain 0
foreach in_bterm $scan_in out_bterm $scan_out order $chain_order {
  set net [$in_bterm getNet]
  set position 0
  while {[lsearch -exact [$net getBTerms] $out_bterm] < 0} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      utl::error FLW 916 "Scan stitch: chain $chain net [$net getName] feeds [llength $next] scan inputs"
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {[info exists visited($name)]} {
      utl::error FLW 917 "Scan stitch: chain $chain meets $name a second time"
    }
    set visited($name) $chain
    puts $report "$chain\t$position\t[string map {\\ {}} $name]"
    set net [[$inst findITerm QN] getNet]
    incr position
  }
  if {$position != [llength $order]} {
    utl::error FLW 918 "Scan stitch: chain $chain traced $position flops, planned [llength $order]"
  }
  lappend traced_lengths $position
  incr chain
}
close $report

set left_out 0
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {![info exists visited($name)]} {
    utl::warn FLW 919 "Scan stitch: $name is on no chain"
    incr left_out
  }
}
if {$left_out || [array size visited] != $flop_count} {
  utl::error FLW 920 "Scan stitch: $left_out of $flop_count flops are on no chain"
}

set shortest [tcl::mathfunc::min {*}$traced_lengths]
set longest [tcl::mathfunc::max {*}$traced_lengths]
if {$longest - $shortest > 0.05 * $longest} {
  utl::error FLW 921 "Scan stitch: chains of $shortest to $longest flops differ by more than 5%"
}
set microns [expr {double($total_length) / [$block getDbUnitsPerMicron]}]
utl::report "Scan stitch: $flop_count flops in $chains chains of $shortest to $longest"
utl::report [format "Scan stitch: %.0f um of flop-to-flop links, %.2f um a link" \
  $microns [expr {$microns / ($flop_count - $chains)}]]
utl::report "Scan stitch: $::scan_removed ties and buffers left without loads were removed"
utl::report "Scan stitch: order written to $report_path"

# PORT BUFFERS
# The stitch joins the ports straight to the chain ends, after the placer's own port buffers
# were put on the RTL's ties, so each scan port gets its buffer here, next to its pin.
set port_buffer [[ord::get_db] findMaster $::env(KMC_PORT_BUFFER)]
if {$port_buffer eq "NULL"} {
  utl::error FLW 923 "Scan stitch: no master $::env(KMC_PORT_BUFFER) for the port buffers"
}
set core_y0 [[$block getCoreArea] yMin]
foreach bterm [concat $scan_in $scan_out] {
  set port_net [$bterm getNet]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
  set buffered_net [odb::dbNet_create $block "${name}_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $buffered_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
  } else {
    $bterm disconnect
    $bterm connect $buffered_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $core_y0
  $buffer setPlacementStatus PLACED
}
utl::report "Scan stitch: [expr {2 * $chains}] scan port buffers"

global_connect
