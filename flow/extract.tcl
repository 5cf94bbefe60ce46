# Extract a routed database's wires in a session of its own, and write them as SPEF.
# EXTRACT_ODB names the database and EXTRACT_SPEF the output. OpenRCX drops the detailed router's patches from
# the database that it reads, so it never runs in a session that saves the layout afterwards.

source flow/load.tcl
read_libraries
read_db $::env(EXTRACT_ODB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "wrote $::env(EXTRACT_SPEF)"
