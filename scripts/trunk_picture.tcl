# Trunk wiring alone, as a DEF for scripts/trunk_picture.py
# Every wire but the trunk nets' is removed in this session, so that the
# picture shows the trunks. The database file is not written.

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "trunk_picture: the database holds no clock_trunk rule"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  } elseif {[$net getNonDefaultRule] ne $rule && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def $::env(PICTURE_DEF)
