# Extracted parasitics of a routed database, for the flat checks when the
# level's flow has written none. The caller sets database and spef, and may
# set rules to extract with another copy of the extraction rules.

if {![info exists rules]} {
  set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

set_thread_count 2
read_db $database
extract_parasitics -ext_model_file $rules
write_spef $spef
