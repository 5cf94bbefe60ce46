# Instance list of a database
# One line for each instance: name, master, master class, x and y in database units, orientation.
# DUMP_ODB names the database and DUMP_OUT the list.

read_db $::env(DUMP_ODB)
set out [open $::env(DUMP_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  puts $out [join [list [$inst getName] [$master getName] [$master getType] {*}[$inst getLocation] [$inst getOrient]] "\t"]
}
close $out
puts "wrote $::env(DUMP_OUT)"
