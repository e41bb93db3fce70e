# CLOCK ROOTS
# Every register's clock has a root: the clock port, or the clock gate that drives it, reached
# from its clock pin back through the tree's buffers. A gate is named by what it does, its
# enable and test-enable nets (each traced back through buffers), since flow/clock_gate_split.tcl
# splits a gate into copies with the same enables. The tree and the flow's clock scripts may
# move a register between leaves of one root, never to another root: on q3p,
# flow/port_clock.tcl moved four gated registers onto free-running leaves, and sign-off's equiv
# check found them.
#
# With KMC_CLOCK_ROOTS_OUT, every register's root is written to that file (from a database
# before the clock tree). With KMC_CLOCK_ROOTS_REF, the roots are compared with that file and
# each register whose root changed is named; with KMC_CLOCK_ROOTS_FIX=1 as well (the ECO), each
# such register is moved to the leaf of its reference root nearest to it, and the nets it left
# and joined lose their wires. A register of the file that the database lacks, or one whose
# reference root is not in the database, stops the script.

proc ::kmc_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc ::kmc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A signal net traced back through buffers.
proc ::kmc_signal_root {net} {
  while {$net ne "NULL"} {
    set driver [::kmc_driver $net]
    if {$driver eq "" || ![::kmc_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {$net eq "NULL" ? "none" : [$net getName]}
}

# A clock net's root, and the net of that root.
proc ::kmc_clock_root {net} {
  while {1} {
    if {$net eq "NULL"} {
      return [list none NULL]
    }
    if {[llength [$net getBTerms]]} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $net]
    }
    set driver [::kmc_driver $net]
    if {$driver eq ""} {
      return [list undriven:[$net getName] $net]
    }
    set inst [$driver getInst]
    if {[::kmc_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set ena [$inst findITerm ENA]
    set se [$inst findITerm SE]
    if {$ena ne "NULL" && $se ne "NULL"} {
      return [list gate:[::kmc_signal_root [$ena getNet]]:[::kmc_signal_root [$se getNet]] $net]
    }
    return [list cell:[$inst getName] $net]
  }
}

proc ::kmc_registers {block} {
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    lappend registers $inst
  }
  return $registers
}

set block [ord::get_db_block]
if {[info exists ::env(KMC_CLOCK_ROOTS_OUT)] && $::env(KMC_CLOCK_ROOTS_OUT) ne ""} {
  set channel [open $::env(KMC_CLOCK_ROOTS_OUT) w]
  set count 0
  foreach inst [::kmc_registers $block] {
    puts $channel "[$inst getName]\t[lindex [::kmc_clock_root [[$inst findITerm CLK] getNet]] 0]"
    incr count
  }
  close $channel
  utl::report "Clock roots: $count registers written to $::env(KMC_CLOCK_ROOTS_OUT)"
}

if {[info exists ::env(KMC_CLOCK_ROOTS_REF)] && $::env(KMC_CLOCK_ROOTS_REF) ne ""} {
  set fix [expr {[info exists ::env(KMC_CLOCK_ROOTS_FIX)] && $::env(KMC_CLOCK_ROOTS_FIX)}]
  set channel [open $::env(KMC_CLOCK_ROOTS_REF)]
  set reference [dict create]
  foreach line [split [string trimright [read $channel] \n] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      utl::error FLW 980 "Clock roots: unparsed line in $::env(KMC_CLOCK_ROOTS_REF): $line"
    }
    dict set reference {*}$fields
  }
  close $channel
  if {[dict size $reference] == 0} {
    utl::error FLW 981 "Clock roots: $::env(KMC_CLOCK_ROOTS_REF) names no register"
  }
  # The leaves of every root in the database: nets below it that clock registers.
  set leaves [dict create]
  foreach inst [::kmc_registers $block] {
    set net [[$inst findITerm CLK] getNet]
    lassign [::kmc_clock_root $net] root
    dict set leaves $root [$net getName] $net
  }
  set changed {}
  dict for {name root} $reference {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 982 "Clock roots: register $name of the reference is not in the database"
    }
    set clock [$inst findITerm CLK]
    lassign [::kmc_clock_root [$clock getNet]] now
    if {$now eq $root} continue
    lappend changed $name
    utl::warn FLW 983 "Clock roots: $name is clocked from $now, and was from $root"
    if {!$fix} continue
    if {![dict exists $leaves $root]} {
      utl::error FLW 984 "Clock roots: no leaf of $root is left for $name"
    }
    lassign [$inst getLocation] x y
    set best ""
    dict for {leaf_name leaf} [dict get $leaves $root] {
      foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] px py
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
    }
    set old [$clock getNet]
    $clock disconnect
    $clock connect $best
    foreach net [list $old $best] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    utl::report "Clock roots: $name moved from [$old getName] to [$best getName]"
  }
  utl::report "Clock roots: [llength $changed] of [dict size $reference] registers changed root"
  set ::kmc_clock_roots_changed $changed
}
