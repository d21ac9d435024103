set_thread_count $::env(ROUTE_THREADS)
source [file join [file dirname [info script]] liberty.tcl]

# Parasitics of a routed database, extracted in a session of their own:
# extract_parasitics drops the router's patches from the database in memory,
# and a router pass after it in the same session then finds broken nets
# (DRT-0206, seen in a trial of the ECO stage on a routed window).
read_db $::env(EXTRACT_DB)
source [file join [file dirname [info script]] rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
