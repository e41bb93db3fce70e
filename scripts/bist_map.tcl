read_db $::env(KMC_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "BIST MAP FAIL $message"
  exit 1
}

proc read_text {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

proc um {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# CONTROLLERS
# Each controller's slice of the failure vector gives the BIST index of its first macro, and
# the bus that it drives names its group.
set mbist_text [read_text $::env(KMC_RTL)/kmc_mbist.sv]
array set controller {}
array set first_index {}
array set group_size {}
foreach {match instance ports} [regexp -all -inline {kmc_mbist_controller\s*#\((?:[^()]|\([^()]*\))*\)\s*(u_\w+)\s*\(([^;]*)\);} $mbist_text] {
  if {![regexp {\.fail\s*\(failures\[(\d+):(\d+)\]\)} $ports -> high low]} {
    fail "controller $instance has no failure slice"
  }
  if {![regexp {\.bist_error\s*\((\w+)_bist_error\)} $ports -> group]} {
    fail "controller $instance has no error bus"
  }
  set controller($group) $instance
  set first_index($group) $low
  set group_size($group) [expr {$high - $low + 1}]
}
if {[array size controller] == 0} {
  fail "no controller found in $::env(KMC_RTL)/kmc_mbist.sv"
}

# COLLARS
# The top's generate loops place one collar a macro and name the group's error bus.
set top_text [read_text $::env(KMC_RTL)/kawarau_mc.sv]
if {![regexp {kmc_mbist\s+(u_\w+)\s*\(} $top_text -> mbist_instance]} {
  fail "no kmc_mbist instance in the top"
}
array set generate_block {}
foreach {match loop group} [regexp -all -inline {begin\s*:\s*(g_\w+)\s+kmc_mbist_collar\M[^;]*?\.bist_error\s*\((\w+)_bist_error\[\w+\]\)} $top_text] {
  set generate_block($group) $loop
}

# MACROS AND CONTROLLER REGISTERS IN THE DATABASE
# A controller's place is the median of its registers. Its buffers are left out, because repair
# spreads them along the test buses.
set macros [dict create]
array set controller_x {}
array set controller_y {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros $name $inst
    continue
  }
  if {![string match SDF* [$master getName]] || ![regexp "^$mbist_instance/(u_\\w+)/" $name -> owner]} continue
  set box [$inst getBBox]
  lappend controller_x($owner) [$box xMin]
  lappend controller_y($owner) [$box yMin]
}
if {[dict size $macros] == 0} {
  fail "no macro in $::env(KMC_ODB)"
}

# REGISTERS ON THE CHAINS
set place_of [dict create]
set order_lines [split [string trimright [read_text $::env(KMC_CHAIN_ORDER)] \n] \n]
set order_lines [lsearch -all -inline -not -glob $order_lines #*]
if {[lindex $order_lines 0] ne "chain,position,flop,x_um,y_um"} {
  fail "$::env(KMC_CHAIN_ORDER) does not start with the header chain, position, flop, x_um, y_um"
}
foreach line [lrange $order_lines 1 end] {
  set fields [split $line ,]
  lassign $fields chain position flop
  if {[llength $fields] != 5 || ![string is digit -strict $chain] || ![string is digit -strict $position]} {
    fail "unparsed line in $::env(KMC_CHAIN_ORDER): $line"
  }
  dict set place_of $flop [list $chain $position]
}

# MAP
set rows {}
set seen {}
foreach group [lsort [array names controller]] {
  if {![info exists generate_block($group)]} {
    fail "group $group has a controller but no collar loop in the top"
  }
  set owner $controller($group)
  if {![info exists controller_x($owner)]} {
    fail "no register of $mbist_instance/$owner in the database"
  }
  set middle [expr {[llength $controller_x($owner)] / 2}]
  set place_x [um [lindex [lsort -integer $controller_x($owner)] $middle]]
  set place_y [um [lindex [lsort -integer $controller_y($owner)] $middle]]
  for {set slot 0} {$slot < $group_size($group)} {incr slot} {
    set collar "$generate_block($group)\[$slot\].u_collar"
    set found [lsearch -all -inline -glob [dict keys $macros] [string map {[ \\[ ] \\]} $collar]/*]
    if {[llength $found] != 1} {
      fail "[llength $found] macros under $collar in the database"
    }
    set macro [lindex $found 0]
    set inst [dict get $macros $macro]
    set index [expr {$first_index($group) + $slot}]
    lappend seen $macro

    set error_flops [lsearch -all -inline -glob [dict keys $place_of] [string map {[ \\[ ] \\]} $collar]/bist_error*]
    if {[llength $error_flops] != 1} {
      fail "[llength $error_flops] error registers of $collar on the chains"
    }
    set error_flop [lindex $error_flops 0]

    # The controller's sticky fail bit of this macro holds the result until rst_n.
    set fail_flops [lsearch -all -inline -glob [dict keys $place_of] "$mbist_instance/$owner/fail\\\[$slot\\\]*"]
    if {[llength $fail_flops] != 1} {
      fail "[llength $fail_flops] fail bits of $collar on the chains"
    }
    set fail_flop [lindex $fail_flops 0]

    set box [$inst getBBox]
    lappend rows [list $index [format %05b $index] $group $mbist_instance/$owner $place_x $place_y \
      $macro [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [um [$box xMax]] [um [$box yMax]] $fail_flop {*}[dict get $place_of $fail_flop] \
      $error_flop {*}[dict get $place_of $error_flop]]
  }
}

set rows [lsort -integer -index 0 $rows]
for {set index 0} {$index < [llength $rows]} {incr index} {
  if {[lindex $rows $index 0] != $index} {
    fail "BIST indices are not 0 to [expr {[llength $rows] - 1}]: [lmap row $rows {lindex $row 0}]"
  }
}
foreach macro [dict keys $macros] {
  if {$macro ni $seen} {
    fail "macro $macro has no BIST index"
  }
}

# CSV
set out [open $::env(KMC_BIST_MAP) w]
puts $out "# Generated by scripts/bist_map.tcl from $::env(KMC_SOURCE) and the RTL. Do not edit."
puts $out "bist_index,mbist_fail_id,group,controller,controller_x_um,controller_y_um,macro,master,orientation,x0_um,y0_um,x1_um,y1_um,fail_register,fail_chain,fail_position,error_register,error_chain,error_position"
foreach row $rows {
  puts $out [join $row ,]
}
close $out
puts "BIST MAP: [llength $rows] macros under [array size controller] controllers, written to $::env(KMC_BIST_MAP)"
