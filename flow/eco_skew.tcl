# USEFUL SKEW BY DELAY BUFFERS
# Sourced by flow/eco.tcl when KMC_ECO_SKEW is 1, with the routed parasitics read, before
# remove_fillers (insert_buffer) and before timing repair. On s1c the pyramid's lane paths
# fail setup by up to 57.6 ps at SS because their capture registers are clocked about 100 ps
# ahead of the lane registers that launch them, and no cell on the path is left to size.
# Every register that fails setup at its data input gets its clock through a chain of buffers
# hung on its own leaf net, shared by the failing registers of that leaf. The common clock
# path of launch and capture stays as it was, so no pessimism removal is lost, which made the
# move to another leaf in flow/useful_skew.tcl cost more hold than it gave.
#
# A clock gate whose enable fails its gating check is delayed the same way at its CLK pin. On
# s2 the aligner's config gate clone u_icg_split1 failed by 93 ps on global routes: its enable
# is decoded from in_data, whose budget counts from the mean register arrival, and the gate's
# clock arrives about 185 ps before that mean. Every register behind the gate moves with it.
#
# The shift of a leaf's group is the need of its worst member plus KMC_ECO_SKEW_MARGIN,
# bounded by the setup slack of the paths that its registers launch (for a gate, the
# registers behind it) and by the hold slack at their D inputs (for a gate, also at its
# enable), each less the margin. The hold at SI is left to the hold repair that
# follows, since the scan paths are short and their setup is loose. Stages
# (KMC_ECO_SKEW_BUFFER) are added until the shift reaches the need, while the next one is
# expected to fit the room and up to KMC_ECO_SKEW_STAGES, so a group with less room than one
# stage is left alone. A stage is expected to add KMC_ECO_SKEW_STEP until one has been read
# back, and then what the last one added. Each is read back at SS with the new nets unwired.

set ::kmc_skew_margin $::env(KMC_ECO_SKEW_MARGIN)
set ::kmc_skew_buffer $::env(KMC_ECO_SKEW_BUFFER)
set ::kmc_skew_stages $::env(KMC_ECO_SKEW_STAGES)
set ::kmc_skew_step $::env(KMC_ECO_SKEW_STEP)
set ::kmc_skew_block [ord::get_db_block]

proc kmc_skew_ps {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Latest rising clock arrival (ps) at a pin at the slow corner.
proc kmc_skew_arrival {pin} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    error "useful skew: no clock arrival at [get_full_name $pin]"
  }
  return $found
}

# The pin whose setup fails: D of a register, ENA of a clock gate.
proc kmc_skew_end {instance} {
  set pin [$instance find_pin GCLK]
  expr {$pin eq "NULL" || $pin eq "" ? [$instance find_pin D] : [$instance find_pin ENA]}
}
proc kmc_skew_in {instance} {
  kmc_skew_ps [find_timing_paths -to [kmc_skew_end $instance] -path_delay max -group_path_count 1]
}

# Registers clocked by a member: itself, or every register in the tree below a gate's GCLK.
proc kmc_skew_clocked {instance} {
  set gclk [$instance find_pin GCLK]
  if {$gclk eq "NULL" || $gclk eq ""} {
    return [list $instance]
  }
  set registers {}
  set queue [list $gclk]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set iterator [[lindex $queue $index] connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_top_level_port] || ![$pin is_load]} continue
      set cell [$pin instance]
      set next [$cell find_pin GCLK]
      if {$next eq "NULL" || $next eq ""} {
        set next [$cell find_pin Y]
      }
      if {$next ne "NULL" && $next ne ""} {
        lappend queue $next
      } elseif {[$pin port_name] eq "CLK"} {
        lappend registers $cell
      }
    }
    $iterator finish
  }
  return $registers
}
proc kmc_skew_out {instance} {
  set registers [kmc_skew_clocked $instance]
  if {![llength $registers]} {
    return ""
  }
  kmc_skew_ps [find_timing_paths -from $registers -path_delay max -group_path_count 1]
}
proc kmc_skew_hold_d {instance} {
  set pins {}
  foreach register [kmc_skew_clocked $instance] {
    set pin [$register find_pin D]
    if {$pin ne "NULL" && $pin ne ""} {
      lappend pins $pin
    }
  }
  set enable [$instance find_pin ENA]
  if {$enable ne "NULL" && $enable ne ""} {
    lappend pins $enable
  }
  if {![llength $pins]} {
    return ""
  }
  kmc_skew_ps [find_timing_paths -to $pins -path_delay min -group_path_count 1]
}
proc kmc_skew_hold {instance {inputs {D SI}}} {
  set worst ""
  foreach input $inputs {
    set pin [$instance find_pin $input]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [kmc_skew_ps [find_timing_paths -to $pin -path_delay min -group_path_count 1]]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}
proc kmc_skew_min {args} {
  set values [lsearch -all -inline -not $args ""]
  if {![llength $values]} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}$values]
}

# FAILING REGISTERS AND GATES BY LEAF
sta::worst_slack_cmd max
set groups [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pin [[$end path] pin]
  if {[$pin is_top_level_port]} continue
  set instance [$pin instance]
  set odb [$::kmc_skew_block findInst [regsub -all {([][])} [get_full_name $instance] {\\\1}]]
  if {$odb eq "NULL"} continue
  set master [[$odb getMaster] getName]
  if {!(([$pin port_name] eq "D" && [string match SDF* $master])
        || ([$pin port_name] eq "ENA" && [string match ICG* $master]))} continue
  set leaf [[$odb findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || ![string match BUF* [$driver getName]]} {
    utl::report [format "Useful skew: %s (%.1f ps) hangs on a net without a tree buffer, left" \
      [get_full_name $instance] [expr {[$end slack] * 1e12}]]
    continue
  }
  dict lappend groups [$leaf getName] [list $instance [expr {[$end slack] * 1e12}]]
}
utl::report "Useful skew: failing registers on [dict size $groups] leaf nets"

# DELAY CHAINS
set ::kmc_skew_count 0
set ::kmc_skew_moved {}
dict for {leaf members} $groups {
  set need 0.0
  set room 1e9
  set pins {}
  set sx 0
  set sy 0
  foreach member $members {
    lassign $member instance slack
    set need [expr {max($need, -$slack + $::kmc_skew_margin)}]
    set out [kmc_skew_out $instance]
    set hold [kmc_skew_hold_d $instance]
    set scan [kmc_skew_hold $instance SI]
    set room [kmc_skew_min $room [expr {$out eq "" ? "" : $out - $::kmc_skew_margin}] \
      [expr {$hold eq "" ? "" : $hold - $::kmc_skew_margin}]]
    utl::report [format "Useful skew: %s on %s needs %.1f ps, out %s ps, hold at D %s ps, at SI %s ps" \
      [get_full_name $instance] $leaf [expr {-$slack}] $out $hold $scan]
    lappend pins [$instance find_pin CLK]
    lassign [[$::kmc_skew_block findInst [regsub -all {([][])} [get_full_name $instance] {\\\1}]] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set names [lmap member $members {get_full_name [lindex $member 0]}]
  if {$room < $::kmc_skew_step} {
    utl::report [format "Useful skew: %s, %d registers needing %.1f ps with %.1f ps of room, left" \
      $leaf [llength $members] $need $room]
    continue
  }
  set target [expr {min($need, $room)}]
  set before [kmc_skew_arrival [lindex $pins 0]]
  set location [list [ord::dbu_to_microns [expr {$sx / [llength $members]}]] \
    [ord::dbu_to_microns [expr {$sy / [llength $members]}]]]
  set shift 0.0
  set stages 0
  while {$stages < $::kmc_skew_stages} {
    if {$shift + $::kmc_skew_step > $room} break
    incr stages
    incr ::kmc_skew_count
    set name "kmc_skew_buffer_$::kmc_skew_count"
    insert_buffer -buffer_cell $::kmc_skew_buffer -load_pins $pins -location $location \
      -buffer_name $name -net_name ${name}_net
    sta::worst_slack_cmd max
    set last $shift
    set shift [expr {[kmc_skew_arrival [lindex $pins 0]] - $before}]
    set ::kmc_skew_step [expr {max($shift - $last, 1.0)}]
    if {$shift >= $target} break
  }
  lappend ::kmc_skew_moved [list $leaf $members $need $room $shift]
  utl::report [format "Useful skew: %s, %d registers needing %.1f ps with %.1f ps of room, %d stages, %+.1f ps" \
    $leaf [llength $members] $need $room $stages $shift]
}

# READ BACK
sta::worst_slack_cmd max
foreach item $::kmc_skew_moved {
  lassign $item leaf members need room shift
  foreach member $members {
    lassign $member instance slack
    utl::report [format "Useful skew: %s now in %.1f -> %s ps, out %s ps, hold at D %s ps, at SI %s ps" \
      [get_full_name $instance] $slack [kmc_skew_in $instance] [kmc_skew_out $instance] \
      [kmc_skew_hold_d $instance] [kmc_skew_hold $instance SI]]
  }
}
utl::report "Useful skew: [llength $::kmc_skew_moved] leaf groups delayed by $::kmc_skew_count buffers"
