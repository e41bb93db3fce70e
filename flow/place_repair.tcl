# SETUP REPAIR AFTER DETAILED PLACEMENT
# The clock tree starts from a placement that already meets setup with ideal clocks, so
# the repair after the tree only has the skew to absorb.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -max_passes $::env(KMC_PLACE_REPAIR_PASSES)
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns

# Buffers and resized cells from this stage join the supply nets too.
global_connect
