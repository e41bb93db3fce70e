source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source_step_tcl POST GLOBAL_PLACE
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp_scan.odb
