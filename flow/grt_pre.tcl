# LAYER ADJUSTMENTS
# M2 holds the row rails and most of the pin access of the cells, and M3 the rest, so global
# routing keeps part of their tracks free for the detailed router. M4 to M7 lose only the
# usual few tracks. These are set here and not in FASTROUTE_TCL, because the placer reads the
# floorplan's values and would spread cells for them.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
