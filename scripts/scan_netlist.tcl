read_db $::env(KMC_ODB)
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP|FILL)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(KMC_NETLIST)
