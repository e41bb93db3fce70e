source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# FUNCTIONAL CONSTRAINTS
# The ports keep no driving cell here, because write_timing_model would count the clock
# port's driver into every arc of the view.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source constraints/kawarau_mc_func.sdc
rename set_driving_cell {}
rename kept_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# VIEWS
set corner $::env(KMC_CORNER)
write_timing_model -scene $corner $::env(KMC_HANDOFF)/kawarau_mc_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(KMC_HANDOFF)/kawarau_mc.lef
}

