# SCAN CHAIN REORDER ON THE CLOCK TREE
# Sourced from flow/cts_post.tcl once the tree is built and the clocks are propagated, before
# hold repair.
#
# The chains were stitched by location after global placement (flow/scan_stitch.tcl), before
# any tree existed. Neighbours on a chain then often hang on different leaves of the tree, and
# a link between two leaves fails hold in shift mode where the capturing leaf is later, or
# where the clock paths part high in the tree, since the derate then takes a few percent of
# the whole uncommon path from the slack. Each such link costs hold buffers.
#
# Here each chain keeps its flops, its first and its last flop, and is put in a new order
# inside. The flops of one leaf net are made consecutive, in the order of the stitch, and the
# leaves follow a depth-first walk of the tree, so that consecutive leaves share as much of the
# clock path as the chain allows. At each branch the subtree that holds the first flop's leaf
# comes first, the one that holds the last flop's leaf comes last, and the others go from the
# latest arrival to the earliest at the fast corner.
#
# The new order is written to scan_chains.tsv in the reports folder, over the order of the
# stitch, and is traced back from the database as the stitch does.

# Latest rising arrival at a pin at the fast corner, in ps (flow/clock_report.tcl has the
# same reading for every corner).
proc ::scan_reorder_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ fast \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 930 "Scan reorder: no fast-corner clock arrival at [get_full_name $pin]"
  }
  return $found
}

# The tree nets from the root down to a leaf net, through buffers, inverters and clock gates.
proc ::scan_reorder_path {net} {
  set path [list [$net getName]]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $path
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$driver findITerm A]
    } else {
      return $path
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return $path
    }
    set path [linsert $path 0 [$net getName]]
  }
  utl::error FLW 936 "Scan reorder: the clock path above [lindex $path end] does not end"
}

# Depth-first walk of the subtree below a prefix of tree nets, over the leaves given. First and
# last are the tree paths of the chain's end flops.
proc ::scan_reorder_walk {leaves depth first last} {
  if {[llength $leaves] == 1} {
    return $leaves
  }
  set children [dict create]
  set here {}
  foreach leaf $leaves {
    set path [dict get $::scan_reorder_leaf_path $leaf]
    if {[llength $path] <= $depth + 1} {
      lappend here $leaf
    } else {
      dict lappend children [lindex $path [expr {$depth + 1}]] $leaf
    }
  }
  set keys {}
  dict for {child members} $children {
    set rank 0
    if {$child eq [lindex $first [expr {$depth + 1}]]} {
      set rank -1
    } elseif {$child eq [lindex $last [expr {$depth + 1}]]} {
      set rank 1
    }
    set total 0.0
    foreach leaf $members {
      set total [expr {$total + [dict get $::scan_reorder_leaf_arrival $leaf]}]
    }
    lappend keys [list $child $rank [expr {-$total / [llength $members]}]]
  }
  set keys [lsort -real -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  set walk $here
  foreach key $keys {
    lappend walk {*}[::scan_reorder_walk [dict get $children [lindex $key 0]] [expr {$depth + 1}] \
      $first $last]
  }
  return $walk
}

# The flop that drives a net, through buffers and inverters, or the port.
proc ::scan_reorder_source {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} {
      return [list none ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list logic $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

# Manhattan length of a chain's links, in um.
proc ::scan_reorder_length {order} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    incr total [expr {abs($ax - $bx) + abs($ay - $by)}]
  }
  return [expr {$total / $dbu}]
}

# A buffer left without loads on a former scan link is removed, back to the flop.
proc ::scan_reorder_drop {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input_net [[$driver findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
    incr ::scan_reorder_removed
    if {$input_net ne "NULL"} {
      ::scan_reorder_drop $input_net
    }
  }
}

proc ::scan_reorder_run {} {
  set block [ord::get_db_block]
  set ::scan_reorder_removed 0
  set ::scan_reorder_leaf_path [dict create]

  # CHAINS, traced from scan_out back to scan_in
  set chains {}
  for {set chain 0} {[set out_term [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
    set order {}
    set source [::scan_reorder_source [$out_term getNet]]
    while {[lindex $source 0] eq "flop"} {
      set flop [lindex $source 1]
      set order [linsert $order 0 $flop]
      if {[llength $order] > 100000} {
        utl::error FLW 931 "Scan reorder: chain $chain does not end"
      }
      set source [::scan_reorder_source [[$flop findITerm SI] getNet]]
    }
    if {[lindex $source 0] ne "port" || [[lindex $source 1] getName] ne "scan_in\[$chain\]"} {
      utl::error FLW 932 "Scan reorder: chain $chain does not start at scan_in\[$chain\]"
    }
    lappend chains $order
  }
  if {![llength $chains]} {
    utl::error FLW 933 "Scan reorder: no chains"
  }

  # ARRIVALS BY LEAF
  sta::worst_slack_cmd min
  set leaf_arrival {}
  set new_chains {}
  set risky_before 0
  set risky_after 0
  set length_before 0
  set length_after 0
  foreach order $chains {
    set leaves {}
    foreach flop $order {
      set leaf [[$flop findITerm CLK] getNet]
      set name [$leaf getName]
      if {![dict exists $leaf_arrival $name]} {
        dict set leaf_arrival $name [::scan_reorder_arrival [get_pins "[$flop getName]/CLK"]]
      }
      lappend leaves $name
    }
    # links from an earlier to a later leaf, before
    foreach a [lrange $leaves 0 end-1] b [lrange $leaves 1 end] {
      if {[dict get $leaf_arrival $b] > [dict get $leaf_arrival $a] + 5.0} {
        incr risky_before
      }
    }

    set ::scan_reorder_leaf_arrival $leaf_arrival
    # groups of the inner flops by leaf, in the order first reached
    set first [lindex $order 0]
    set last [lindex $order end]
    set groups {}
    set group_order {}
    foreach flop [lrange $order 1 end-1] leaf [lrange $leaves 1 end-1] {
      if {![dict exists $groups $leaf]} {
        lappend group_order $leaf
      }
      dict lappend groups $leaf $flop
    }
    foreach leaf [list {*}$group_order [lindex $leaves 0] [lindex $leaves end]] {
      if {![dict exists $::scan_reorder_leaf_path $leaf]} {
        dict set ::scan_reorder_leaf_path $leaf [::scan_reorder_path [$block findNet $leaf]]
      }
    }
    set walk [::scan_reorder_walk $group_order -1 \
      [dict get $::scan_reorder_leaf_path [lindex $leaves 0]] \
      [dict get $::scan_reorder_leaf_path [lindex $leaves end]]]
    if {[llength $walk] != [llength $group_order]} {
      utl::error FLW 937 "Scan reorder: the walk reached [llength $walk] of [llength $group_order] leaves"
    }
    set inner {}
    foreach leaf $walk {
      lappend inner {*}[dict get $groups $leaf]
    }
    set new_order [list $first {*}$inner $last]
    if {[llength $new_order] != [llength $order]} {
      utl::error FLW 934 "Scan reorder: a chain of [llength $order] became [llength $new_order]"
    }
    set new_leaves [lmap flop $new_order {[[$flop findITerm CLK] getNet] getName}]
    foreach a [lrange $new_leaves 0 end-1] b [lrange $new_leaves 1 end] {
      if {[dict get $leaf_arrival $b] > [dict get $leaf_arrival $a] + 5.0} {
        incr risky_after
      }
    }
    set length_before [expr {$length_before + [::scan_reorder_length $order]}]
    set length_after [expr {$length_after + [::scan_reorder_length $new_order]}]
    lappend new_chains $new_order
  }

  # RESTITCH the inner links: each SI after the first takes the QN net of the flop before it.
  foreach order $new_chains {
    foreach flop [lrange $order 1 end] {
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      if {$old ne "NULL"} {
        ::scan_reorder_drop $old
      }
    }
    set previous [lindex $order 0]
    foreach flop [lrange $order 1 end] {
      set qn [$previous findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$previous getName]_scan_qn"]
        $qn connect $net
      }
      [$flop findITerm SI] connect $net
      set previous $flop
    }
  }

  # TRACE AND RECORD
  set report_path $::env(REPORTS_DIR)/scan_chains.tsv
  set report [open $report_path w]
  puts $report "chain\tposition\tinstance"
  set chain 0
  foreach order $new_chains {
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set traced {}
    set source [::scan_reorder_source [$out_term getNet]]
    while {[lindex $source 0] eq "flop"} {
      set traced [linsert $traced 0 [lindex $source 1]]
      set source [::scan_reorder_source [[[lindex $source 1] findITerm SI] getNet]]
    }
    if {$traced ne $order} {
      utl::error FLW 935 "Scan reorder: chain $chain traces differently from its new order"
    }
    set position 0
    foreach flop $order {
      puts $report "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
      incr position
    }
    incr chain
  }
  close $report
  utl::report "Scan reorder: [llength $new_chains] chains, [dict size $leaf_arrival] leaves,\
    links from an earlier to a later leaf (over 5 ps): $risky_before before, $risky_after after"
  utl::report "Scan reorder: link length $length_before um before, $length_after um after"
  utl::report "Scan reorder: $::scan_reorder_removed buffers left without loads were removed"
  utl::report "Scan reorder: order written to $report_path"
}

::scan_reorder_run
