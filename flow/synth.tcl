# The stock synthesis, with no flop merged into a table's read port.
# Kept modules hide the register after a table behind a port, so the hierarchical coarse pass
# would move the table's address register through the table, and sign-off's rtl check then
# finds no register of the RTL to compare it with (runs/rtl_check.rst). SYNTH_ARGS carries
# -nordff to the later passes, and this script adds it to the coarse pass, which takes no
# arguments.
set file [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $file]
close $file

set coarse "  synth -run :fine\n"
if {[string first $coarse $script] < 0} {
  error "the stock synthesis script has no hierarchical coarse pass to give -nordff"
}
uplevel #0 [string map [list $coarse "  synth -run :fine -nordff\n"] $script]
