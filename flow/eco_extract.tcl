# ============================================================================
# eco_extract.tcl: parasitics of a routed database for a repair round
# ============================================================================

# Extraction rewrites every routed net's wire encoding in the database, and
# the detailed router reads some of the rewritten paths back on the wrong
# layer, so untouched nets then look broken to it (millions of violations
# and a connectivity stop in runs r10 and r18, shown on a small design by
# run r22). Extraction therefore runs in a session of its own, which writes
# the SPEF and never the database.

source [file join [file dirname [info script]] load.tcl]

read_db $build/$::env(ECO_DB).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(ECO_DB).spef
