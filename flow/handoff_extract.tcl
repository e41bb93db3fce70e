read_db $::env(KMC_ODB)

# PARASITICS
# The platform has one set of extraction rules, which sign-off also uses at every corner, so
# one extraction serves the slow, typical and fast views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(KMC_SPEF)
