# ------------------------------------------------------------------
#  extract.tcl    parasitics of a routed database
# ------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory,
# so it runs in a session of its own and writes only the SPEF

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl

read_db $::env(IN_DB)

# The kit has one set of extraction rules, read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
