# STEPPED DETAILED ROUTE
# On a database whose nets already have wires, the router's own schedule runs its first three
# passes in incremental mode, which routes only the nets without wires: on q3p's router
# snapshot those passes took 47, 41 and 41 minutes and left its 8,473 violations and its wire
# length as they were, and on the platform's gcd design the same (49 violations through passes
# 0 to 2, none after pass 3). kmc_stepped_route therefore steps the router
# (detailed_route -single_step_dr): one incremental pass, which routes the nets without wires
# and finds the violations, and then the router's repair passes from pass 3 of its schedule on,
# with that schedule's parameters, until no violation is left, the schedule reaches
# DETAILED_ROUTE_END_ITERATION, or the limit of minutes has passed (0: none). The router writes
# no snapshot in this mode, so the limit is what keeps a session's work: the wires are written
# to the database when it is reached. Used by flow/route_more.tcl and flow/eco.tcl.

# The router's repair schedule from pass 3 on: size, offset, maze iterations, DRC cost, marker
# cost and fixed-shape cost (in units of the router's route-shape cost of 8 and marker cost of
# 32), marker decay and rip-up mode (0 DRC, 1 all, 2 near DRC).
set ::kmc_route_schedule {
  {7  0  8  1 1   2 0.950 0} {7 -1  8  1 1   2 0.950 0} {7 -2  8  1 1   2 0.950 0}
  {7 -3  8  1 1   2 0.950 0} {7 -4  8  1 1   2 0.950 0} {7 -5  8  1 1   2 0.950 0}
  {7 -6  8  1 1   2 0.950 0} {7  0  8  2 1   3 0.950 0} {7 -1  8  2 1   3 0.950 0}
  {7 -2  8  2 1   3 0.950 0} {7 -3  8  2 1   3 0.950 0} {7 -4  8  2 1   3 0.950 0}
  {7 -5  8  2 1   4 0.950 0} {7 -6  8  2 1   4 0.950 0} {7 -3  8  1 1   4 0.950 1}
  {7  0  8  4 1   4 0.950 0} {7 -1  8  4 1   4 0.950 0} {7 -2  8  4 1  10 0.950 0}
  {7 -3  8  4 1  10 0.950 0} {7 -4  8  4 1  10 0.950 0} {7 -5  8  1 1  10 0.950 2}
  {7 -6  8  4 1  10 0.950 0} {5 -2  8  1 1  10 0.950 1} {7  0  8  8 2  10 0.950 0}
  {7 -1  8  8 2  10 0.950 0} {7 -2  8  8 2  10 0.950 0} {7 -3  8  8 2  10 0.950 0}
  {7 -4  8  1 1  50 0.950 2} {7 -5  8  8 2  50 0.950 0} {7 -6  8  8 2  50 0.950 0}
  {3 -1  8  1 1  50 0.950 1} {7  0  8 16 4  50 0.950 0} {7 -1  8 16 4  50 0.950 0}
  {7 -2  8 16 4  50 0.950 0} {7 -3  8  1 1  50 0.950 2} {7 -4  8 16 4  50 0.950 0}
  {7 -5  8 16 4  50 0.950 0} {7 -6  8 16 4 100 0.990 0} {3 -2  8  1 1 100 0.990 1}
  {7  0 16 16 4 100 0.990 0} {7 -1 16 16 4 100 0.990 0} {7 -2 16  1 1 100 0.990 2}
  {7 -3 16 16 4 100 0.990 0} {7 -4 16 16 4 100 0.990 0} {7 -5 16 16 4 100 0.990 0}
  {7 -6 16 16 4 100 0.990 0} {3  0  8  1 1 100 0.990 1} {7  0 32 32 8 100 0.999 0}
  {7 -1 32  1 1 100 0.999 2} {7 -2 32 32 8 100 0.999 0} {7 -3 32 32 8 100 0.999 0}
  {7 -4 32 32 8 100 0.999 0} {7 -5 32 32 8 100 0.999 0} {7 -6 32 32 8 100 0.999 0}
  {3 -1  8  1 1 100 0.999 1} {7  0 64  1 1 100 0.999 2} {7 -1 64 64 16 100 0.999 0}
  {7 -2 64 64 16 100 0.999 0} {7 -3 64 64 16 100 0.999 0} {7 -4 64 64 16 100 0.999 0}
  {7 -5 64 64 16 100 0.999 0} {7 -6 64 64 16 100 0.999 0}
}
# A pass can stop with DRT-1231 (a pin without an access point) on a net that the route did not
# touch: q3p's resumed route stopped so in pass 2, on the scan input of
# u_warp/u_warper/h_upper_right_q[13], and 'signoff help closing' (asap7) reports it for an
# ECO's route. The passes done so far are then written to the database (drt::step_end), the
# wires of the nets on the pins that the log names are removed, and the route starts again
# with its incremental pass, at most three times; any other error, or a DRT-1231 whose pin the
# log or the database does not give, stops the stage.
proc kmc_route_steps {minutes start} {
  set shape_cost 8
  set marker_cost 32
  drt::step_dr 7 0 3 $shape_cost 0 $shape_cost 0.95 3 1
  set drvs [drt::detailed_route_num_drvs]
  utl::report "Stepped route: [expr {([clock seconds] - $start) / 60}] minutes,\
    $drvs violations after the incremental pass"
  set pass 3
  foreach row $::kmc_route_schedule {
    if {$drvs == 0 || $pass > $::env(DETAILED_ROUTE_END_ITERATION)} break
    if {$minutes > 0 && [clock seconds] - $start > 60 * $minutes} {
      utl::report "Stepped route: the limit of $minutes minutes is reached before pass $pass"
      break
    }
    lassign $row size offset maze drc marker fixed decay mode
    drt::step_dr $size $offset $maze [expr {$drc * $shape_cost}] [expr {$marker * $marker_cost}] \
      [expr {$fixed * $shape_cost}] $decay $mode 0
    set drvs [drt::detailed_route_num_drvs]
    utl::report "Stepped route: [expr {([clock seconds] - $start) / 60}] minutes,\
      $drvs violations after repair pass $pass"
    incr pass
  }
  return $drvs
}

proc kmc_access_point_nets {log done_var} {
  upvar $done_var done
  set block [ord::get_db_block]
  if {![file readable $log]} {
    error "Stepped route: DRT-1231, and no log at $log to name its pin"
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    if {$pin in $done} continue
    lappend done $pin
    # The log gives the database's name, brackets escaped as in the database.
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "Stepped route: DRT-1231 names $pin, which is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "Stepped route: DRT-1231 names $pin, which has no net"
    }
    lappend nets [$iterm getNet]
  }
  if {$nets eq {}} {
    error "Stepped route: DRT-1231, and the log names no new pin"
  }
  return [lsort -unique $nets]
}

proc kmc_stepped_route {route_args {minutes 0}} {
  set start [clock seconds]
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  set done {}
  for {set attempt 1} {1} {incr attempt} {
    detailed_route -single_step_dr {*}$route_args
    set failed [catch {kmc_route_steps $minutes $start} result]
    drt::step_end
    if {!$failed} {
      return $result
    }
    if {$attempt > 3 || ![string match *DRT-1231* $result]} {
      error "Stepped route: stopped: $result"
    }
    # With ::kmc_route_access_out set, the nets are written there and the session stops, so
    # that the caller starts again from its own database.
    if {[info exists ::kmc_route_access_out]} {
      set channel [open $::kmc_route_access_out a]
      foreach net [kmc_access_point_nets $log done] {
        puts $channel [$net getName]
        utl::report "Stepped route: DRT-1231 on [$net getName], written to $::kmc_route_access_out"
      }
      close $channel
      utl::report "Stepped route: stopped for a new start (DRT-1231)"
      exit 3
    }
    foreach net [kmc_access_point_nets $log done] {
      utl::report "Stepped route: DRT-1231 on [$net getName]; its wires are removed and the\
        route starts again"
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
