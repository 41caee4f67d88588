# Boxes of the cells that an ECO added, for eco_picture.py
# Writes one line per box to ECO_BOXES: kind xmin ymin xmax ymax in
# micrometres, where kind is die, macro, eco (cells named ECO_CELLS, eco_* by
# default), register (the new or changed registers, named in ECO_REGISTERS)
# or spare (spare_*).

read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set registers [split [string trim $::env(ECO_REGISTERS)] ,]
set eco_cells [expr {[info exists ::env(ECO_CELLS)] ? $::env(ECO_CELLS) : "eco_*"}]
set handle [open $::env(ECO_BOXES) w]
proc box_line {handle kind box dbu} {
  puts $handle [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
box_line $handle die [$block getDieArea] $dbu
set counts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match $eco_cells $name]} {
    set kind eco
  } elseif {[string match spare_* $name]} {
    set kind spare
  } else {
    set kind ""
    foreach pattern $registers {
      if {[string match $pattern $name]} {
        set kind register
      }
    }
  }
  if {$kind ne ""} {
    box_line $handle $kind [$inst getBBox] $dbu
    dict incr counts $kind
  }
}
close $handle
puts "eco_picture: $counts"
