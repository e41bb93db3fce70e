# HOLD AT THE LOAD
# Sourced by flow/eco.tcl with the routed parasitics read, before remove_fillers (insert_buffer)
# and before timing repair. repair_timing -hold buffers a net at its driver, and on s1c it left
# in_data[13] to the aligner's config_height_q[3] at -10.8 ps. Each register data pin that
# fails hold (at most 50, the worst first) gets buffers of its own (KMC_ECO_HOLD_BUFFER) until
# it holds KMC_ECO_HOLD_MARGIN, for at most KMC_ECO_HOLD_STAGES, while its setup keeps
# KMC_ECO_SETUP_MARGIN plus what the next buffer is expected to add. A buffer that leaves the
# setup below the margin is taken out again. The rest is left to repair_timing -hold.

set ::kmc_hold_block [ord::get_db_block]

proc kmc_hold_ps {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}
proc kmc_hold_slacks {pin} {
  list [kmc_hold_ps [find_timing_paths -to $pin -path_delay min -group_path_count 1]] \
    [kmc_hold_ps [find_timing_paths -to $pin -path_delay max -group_path_count 1]]
}

# FAILING DATA PINS
sta::worst_slack_cmd min
set hold_pins {}
foreach end [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set pin [[$end path] pin]
  if {[$pin is_top_level_port] || [$pin port_name] ne "D"} continue
  lappend hold_pins $pin
}
utl::report "Hold at the load: [llength $hold_pins] register data pins fail hold"

# BUFFERS AHEAD OF EACH PIN
set ::kmc_hold_count 0
set ::kmc_hold_kept 0
foreach pin $hold_pins {
  set name [get_full_name $pin]
  lassign [kmc_hold_slacks $pin] hold setup
  set first $hold
  set instance [$::kmc_hold_block findInst [regsub -all {([][])} [get_full_name [$pin instance]] {\\\1}]]
  if {$instance eq "NULL"} {
    error "hold at the load: no instance for $name"
  }
  lassign [$instance getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set stages 0
  # The first buffer is expected to add what the pin needs.
  set step [expr {$::env(KMC_ECO_HOLD_MARGIN) - $hold}]
  while {$hold < $::env(KMC_ECO_HOLD_MARGIN) && $stages < $::env(KMC_ECO_HOLD_STAGES)} {
    if {$setup ne "" && $setup - $step < $::env(KMC_ECO_SETUP_MARGIN)} break
    incr stages
    incr ::kmc_hold_count
    incr ::kmc_hold_kept
    set buffer "kmc_hold_buffer_$::kmc_hold_count"
    insert_buffer -buffer_cell $::env(KMC_ECO_HOLD_BUFFER) -load_pins $pin \
      -location $location -buffer_name $buffer -net_name ${buffer}_net
    sta::worst_slack_cmd min
    set last [list $hold $setup]
    lassign [kmc_hold_slacks $pin] hold setup
    set step [expr {$hold - [lindex $last 0]}]
    # insert_buffer may add a number to the name, so the buffer is found as the pin's driver.
    # remove_buffers with no match takes out every buffer, the clock tree too.
    if {$setup ne "" && $setup < $::env(KMC_ECO_SETUP_MARGIN)} {
      set cell [get_cells -of_objects [get_pins -of_objects [$pin net] -filter "direction == output"]]
      if {[llength $cell] != 1 || [get_property $cell ref_name] ne $::env(KMC_ECO_HOLD_BUFFER)} {
        error "hold at the load: no buffer of its own ahead of $name"
      }
      remove_buffers $cell
      sta::worst_slack_cmd min
      incr stages -1
      incr ::kmc_hold_kept -1
      lassign [kmc_hold_slacks $pin] hold setup
      break
    }
  }
  utl::report [format "Hold at the load: %s from %.1f to %.1f ps with %d buffers, setup %s ps" \
    $name $first $hold $stages $setup]
}
utl::report "Hold at the load: $::kmc_hold_kept buffers"
