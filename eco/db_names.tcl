# Net names of a database

read_db $::env(ECO_START_ODB)
set handle [open $::env(ECO_NAMES) w]
foreach net [[ord::get_db_block] getNets] {
  puts $handle [$net getName]
}
close $handle
