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
