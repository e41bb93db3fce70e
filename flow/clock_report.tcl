# Latest rising arrival at a clock pin, in ps, for each corner.
proc clock_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# REGISTERS AND MACROS
set block [ord::get_db_block]
set register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[string match SDF* [[[$pin instance] cell] name]]} {
    lappend register_pins $pin
  }
}
if {![llength $register_pins]} {
  utl::error FLW 912 "clock report: no register clock pins"
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins "[$inst getName]/clk"]
  }
}

# TREE CELLS
set tree_cells {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      dict incr tree_cells $master
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# LATENCY BY CORNER
# Arrivals are read from the timing graph, so it is brought up to date first.
sta::worst_slack_cmd max
set latencies {}
foreach pin $register_pins {
  dict for {corner time} [clock_arrivals $pin] {
    dict lappend latencies $corner $time
  }
}
if {![dict size $latencies]} {
  utl::error FLW 913 "clock report: the clock is not propagated to the registers"
}

set report [open $::clock_report_file w]
puts $report "Clock tree of clk, latest rising arrival at each clock pin (ps)"
puts $report ""
puts $report [format "%-8s %9s %8s %8s %8s %8s" corner registers min mean max spread]
set summary {}
dict for {corner times} $latencies {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set summary $corner $mean
  puts $report [format "%-8s %9d %8.1f %8.1f %8.1f %8.1f" $corner [llength $times] $low $mean $high \
    [expr {$high - $low}]]
  utl::report [format "Clock %s: insertion %.1f ps mean, %.1f to %.1f, spread %.1f ps" $corner $mean \
    $low $high [expr {$high - $low}]]
}

puts $report ""
puts $report "Macro clock pins against the registers' mean (ps)"
foreach pin $macro_pins {
  set line [format "%-48s" [get_full_name $pin]]
  dict for {corner time} [clock_arrivals $pin] {
    append line [format " %s %7.1f (%+6.1f)" $corner $time [expr {$time - [dict get $summary $corner]}]]
  }
  puts $report $line
}

puts $report ""
puts $report "Tree cells"
dict for {master count} $tree_cells {
  puts $report [format "  %-28s %6d" $master $count]
}
if {[info exists ::hold_cells]} {
  puts $report [format "Cells added by hold repair %6d" $::hold_cells]
}
close $report

# The tool's own skew between launching and capturing registers.
foreach check {setup hold} {
  report_clock_skew -$check >> $::clock_report_file
}
utl::report "Clock report written to $::clock_report_file"
