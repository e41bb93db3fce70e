# LAYER ADJUSTMENTS
# M2 holds the row rails and most of the pin access of the cells, and M3 the rest, so global
# routing keeps part of their tracks free for the detailed router. M4 keeps the usual few
# spare tracks. M5 to M7 keep only 5%, because they carry no cell pins and M6 is the only
# horizontal layer over the SRAMs, where the buses from the aligner to the northern band
# overflowed with 15% held back (runs/route_r.rst). These are set here and not in
# FASTROUTE_TCL, because the placer reads the floorplan's values and would spread cells for
# them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05

source flow/clock_ndr.tcl

# HOLD BUFFER CAP
# On s2's global routes hold repair brought every endpoint but one scan input
# (g_band[4].u_collar/expect_q/SI, -3.2 ps) within the margin after 230 buffers, then added about
# one buffer a pass for hundreds of passes without gain; -max_passes and -max_iterations did not
# stop it. Each repair in this stage is held to KMC_GRT_REPAIR_BUFFER_PERCENT of the instances,
# and the ECO repairs what is left on the routed wires.
rename ::repair_timing ::kmc_stock_repair_timing
proc ::repair_timing {args} {
  ::kmc_stock_repair_timing -max_buffer_percent $::env(KMC_GRT_REPAIR_BUFFER_PERCENT) {*}$args
}
