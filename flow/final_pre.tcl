# M8 and M9 carry the supply mesh, but the platform gives them no resistance and the drop
# analysis then stops (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
