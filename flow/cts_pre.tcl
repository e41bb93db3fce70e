# CLOCK WIRE ESTIMATE
# The platform's clock estimate is 51 ohm/um, while the tree's trunks are routed on M4 and M5
# at about 19 ohm/um, so the tree is sized against M5.
set_wire_rc -clock -layer M5

# SLEW AND LOAD OF THE TREE
# Without these the tree is characterized to the buffer's Liberty limits (320 ps), which leaves
# pass with wide leaves. A BUFx12 keeps 60 ps at the slow corner up to about 50 fF, wire
# included. The values are in seconds and farads.
configure_cts_characterization -max_slew [expr {$::env(KMC_CLOCK_SLEW) * 1e-12}] \
  -max_cap [expr {$::env(KMC_CLOCK_LEAF_CAP) * 1e-15}]

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own that arrives well ahead of the
# registers. Their clock pins are taken off the clock here and hung on register leaves after
# the tree is built (flow/cts_post.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "[$inst getName] has no clock"
  }
  lappend ::macro_clock_pins [list $clock_pin [$net getName]]
  $clock_pin disconnect
}
utl::report "Macro clock pins taken off the clock: [llength $::macro_clock_pins]"

# CLOCK GATES
# Gates that drive many registers are cloned by location (flow/clock_gate_split.tcl).
source flow/clock_gate_split.tcl
# A split gate's enable now reaches every clone, so that net is buffered before the tree.
estimate_parasitics -placement
repair_design

# LEGALISING THE TREE
# The tree builder puts some subtree roots on the top edge of the northern SRAMs, which reach
# the core's edge. The nearest free rows lie in the 10 um channels, farther than the
# legaliser's default reach, so every legalisation in this stage gets a wider one.
rename ::detailed_placement ::stock_detailed_placement
proc ::detailed_placement {args} {
  ::stock_detailed_placement -max_displacement {100 40} {*}$args
}
