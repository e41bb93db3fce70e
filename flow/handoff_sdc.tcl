set mode $::env(KMC_MODE)
set handoff $::env(KMC_HANDOFF)

# SLOW CORNER
# The port budgets count from the register nearest the mean clock arrival, which is chosen
# here on the extracted layout at SS, as sign-off chooses it.
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $handoff/work/kawarau_mc_timing.odb
read_spef $::env(KMC_SPEF)

set ::clock_tree_built 1
source constraints/kawarau_mc_$mode.sdc

# CONSTRAINTS AS READ
write_sdc -no_timestamp -digits 3 $handoff/work/kawarau_mc_$mode.sdc
set channel [open $handoff/work/kawarau_mc_$mode.sdc]
set written [read $channel]
close $channel
set channel [open $handoff/kawarau_mc_$mode.sdc w]
puts $channel "# kawarau_mc in $mode mode: constraints/kawarau_mc_$mode.sdc as read on the final layout at SS,"
puts $channel "# written by flow/handoff_sdc.tcl. Times are in ps and loads in fF."
puts -nonewline $channel $written
close $channel
