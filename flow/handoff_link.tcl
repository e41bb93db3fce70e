read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(KMC_HANDOFF)/kawarau_mc.v
link_design kawarau_mc
write_db $::env(KMC_HANDOFF)/work/kawarau_mc_timing.odb
