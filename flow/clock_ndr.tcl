# CLOCK NET RULES
# The tree builder gives every clock net its own rule of double spacing. The trunks, the nets of
# the tree ahead of the clock gates that feed only clock buffers, keep double spacing on M4 to
# M7 and triple width on M6 and M7 through routing. The leaves and the short trees behind the
# gates, which reach flops and SRAM clock pins in packed rows, take the default rule.
# Double width on M4 and M5 broke the layers' rectangle-only rule wherever a wide trunk wire met
# its vias: after q3p's router pass 2, 2,435 rectangle-only markers on M4 and M5 and 445
# spacing markers there, all but four on trunk nets, 27% of the pass's 10,579, hardly fewer than
# after pass 1 (runs/closure_q3.rst). Double width on M6 and M7 then broke M6.W.3 and M7.W.3
# of the deck, which forbid a width of an even multiple of the minimum, at every trunk wire's
# end (q3p's GDS); three times the minimum, 96 nm, still fits one track with double spacing.
set block [ord::get_db_block]
create_ndr -name kmc_clock_trunk -width {M1:M5 *1 M6:M7 *3} -spacing {M1:M3 *1 M4:M7 *2}
set trunk_rule [$block findNonDefaultRule kmc_clock_trunk]

set trunks 0
set leaves 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } else {
      set trunk 0
    }
  }
  if {$trunk} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
  } else {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getNonDefaultRule] ne $trunk_rule} {
    $net setNonDefaultRule NULL
    incr leaves
  }
}
utl::report "Clock trunk rule on $trunks nets, default rule on $leaves leaf nets"
