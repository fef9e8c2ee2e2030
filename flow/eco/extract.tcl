# Extraction with the updated rules. It gets a session of its own, because
# extraction inside the repair session read other figures than the SPEF
# written and read back.

source flow/eco/kit.tcl
set_thread_count $eco_threads
read_db $::env(ECO_DB)
extract_parasitics -ext_model_file $kit_rules
write_spef $::env(ECO_SPEF)
