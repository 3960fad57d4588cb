# Extraction of a routed database in a session of its own
# Extraction drops the router's patches from the database that it runs in, so a stage that
# goes on to write its database has this script extract a copy: EXTRACT_DB in, EXTRACT_SPEF out.
source flow/settings.tcl
read_db $::env(EXTRACT_DB)
set_thread_count $threads
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
