# The stock synthesis, with no flop merged into a table's read port and none tied to a constant.
# Kept modules hide the register after a table behind a port, so the hierarchical coarse pass
# would move the table's address register through the table, and sign-off's rtl check then
# finds no register of the RTL to compare it with (runs/rtl_check.rst). Every coarse pass
# therefore runs memory with -nordff.
#
# A flop without reset whose next state is a constant (row_distinct_q[19] of the reference
# unit, bit 0 of retire_early_q in the schedule) would be replaced by that constant, since its
# power-up value is a don't-care. The rtl check starts such a register at 0, so a flop tied to 1
# has no partner, and what it feeds differs from the RTL (runs/rtl_check.rst, "Constant
# registers"). The stock synth command takes no -keepdc, so its coarse and fine steps are
# spelled out here with -keepdc on every pass that would tie the flop off.
set file [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $file]
close $file

proc kmc_synth {args} {
  set flatten {}
  set extra_map {}
  set steps {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    switch -- $arg {
      -flatten { set flatten flatten }
      -noabc - -nordff {}
      -extra-map { set extra_map [list -map [lindex $args [incr i]]] }
      -top { incr i }
      -run { set steps [lindex $args [incr i]] }
      default { error "kmc_synth does not take $arg" }
    }
  }
  if {"-noabc" ni $args || "-nordff" ni $args} {
    error "kmc_synth runs without ABC and without read port flops: give it -noabc -nordff"
  }

  # COARSE
  if {$steps in {:fine coarse:fine}} {
    # Tcl's own proc command hides the pass of that name.
    yosys proc
    check
    if {$flatten ne ""} {
      flatten
    }
    opt_expr -keepdc
    opt_clean
    check
    opt -nodffe -nosdff -keepdc
    fsm
    opt -keepdc
    wreduce -keepdc
    peepopt
    opt_clean
    alumacc
    share
    opt -keepdc
    memory -nomap -nordff
    opt_clean
    return
  }

  # FINE
  if {$steps ne "fine:"} {
    error "kmc_synth runs :fine, coarse:fine or fine:, not $steps"
  }
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  if {$extra_map eq ""} {
    techmap
  } else {
    techmap -map +/techmap.v {*}$extra_map
  }
  opt -fast -keepdc

  # CHECK
  hierarchy -check
  stat
  check
}

set calls {
  "  synth -flatten -run :fine {*}$synth_full_args\n"
  "  kmc_synth -flatten -run :fine {*}$synth_full_args\n"
  "  synth -run :fine\n"
  "  kmc_synth -run :fine -noabc -nordff\n"
  "  synth -flatten -run coarse:fine {*}$synth_full_args\n"
  "  kmc_synth -flatten -run coarse:fine {*}$synth_full_args\n"
  "  synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_full_args\n"
  "  kmc_synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_full_args\n"
  "\nopt -purge\n"
  "\nopt -purge -keepdc\n"
}
foreach {stock own} $calls {
  if {[string first $stock $script] < 0} {
    error "the stock synthesis script no longer has the line '[string trim $stock]'"
  }
}
uplevel #0 [string map $calls $script]
