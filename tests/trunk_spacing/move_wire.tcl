# Signal wire moved beside a clock trunk
# usage: MOVE_ODB=6_final.odb MOVE_OUT=moved.odb openroad -exit -no_splash tests/trunk_spacing/move_wire.tcl,
# then REPORT_ODB=moved.odb openroad -exit -no_splash -threads 4 scripts/trunk_report.tcl, which must fail

set project_dir [file normalize [file join [file dirname [info script]] ../..]]
source [file join $project_dir flow/fix_wire.tcl]
foreach name {MOVE_ODB MOVE_OUT} {
  if {![info exists ::env($name)]} {
    puts "move_wire: set $name"
    exit 1
  }
}
read_db $::env(MOVE_ODB)
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
set bin 10000
set gap_target 300

# List the straight Metal4 segments of a net
proc segments {net} {
  set result {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set box [$item cget -shape]
      if {![$box isVia] && [[$item cget -layer] getName] eq "Metal4"} {
        lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $result
}

# Bin the long vertical trunk segments
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne $rule || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [segments $net] {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 < 20000 || $x1 - $x0 >= $y1 - $y0} {
      continue
    }
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      lappend trunks([expr {$x0 / $bin}],$by) [list [$net getName] {*}$box]
    }
    incr trunk_count
  }
}
puts "move_wire: $trunk_count vertical trunk segments on Metal4 of 20 um or more"

# Find the smallest signal net that runs beside one at 0.42 to 0.80 um
set best {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule || [$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  set boxes [segments $net]
  if {[llength $boxes] == 0} {
    continue
  }
  set size [llength [wire_ops $net]]
  if {[llength $best] > 0 && $size >= [lindex $best 0]} {
    continue
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach bx [list [expr {$x0 / $bin - 1}] [expr {$x0 / $bin}] [expr {$x0 / $bin + 1}]] {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![info exists trunks($bx,$by)]} {
          continue
        }
        foreach trunk $trunks($bx,$by) {
          lassign $trunk trunk_name t0 u0 t1 u1
          if {min($y1, $u1) - max($y0, $u0) < 2000} {
            continue
          }
          if {$x0 >= $t1 && $x0 - $t1 >= 420 && $x0 - $t1 < 800} {
            set best [list $size $net $trunk_name [expr {$gap_target - ($x0 - $t1)}] $box $trunk]
          } elseif {$t0 >= $x1 && $t0 - $x1 >= 420 && $t0 - $x1 < 800} {
            set best [list $size $net $trunk_name [expr {($t0 - $x1) - $gap_target}] $box $trunk]
          }
        }
      }
    }
  }
}
if {[llength $best] == 0} {
  puts "move_wire: no signal wire runs 0.42 to 0.80 um beside a trunk"
  exit 1
}
lassign $best size net trunk_name shift box trunk

# Move the whole wire of that net sideways
# The net's wire is written again point by point, shifted in x, so that its
# shapes keep their form and the gap to the trunk becomes 0.30 um.
set ops [wire_ops $net]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set ids {}
set type [$net getWireType]
foreach item $ops {
  switch [lindex $item 0] {
    path {
      lassign $item kind layer wire_rule
      if {$wire_rule eq ""} {
        $encoder newPath $layer $type
      } else {
        $encoder newPath $layer $type $wire_rule
      }
    }
    junction {
      lassign $item kind layer wire_rule value
      if {$wire_rule eq ""} {
        $encoder newPath [dict get $ids $value] $type
      } else {
        $encoder newPath [dict get $ids $value] $type $wire_rule
      }
    }
    short - vwire {
      error "move_wire: [$net getName] has a short or virtual wire"
    }
    point {
      lassign $item kind old x y
      dict set ids $old [$encoder addPoint [expr {$x + $shift}] $y]
    }
    point_ext {
      lassign $item kind old x y extension
      dict set ids $old [$encoder addPoint [expr {$x + $shift}] $y $extension]
    }
    via {
      dict set ids [lindex $item 1] [$encoder addVia [lindex $item 2]]
    }
    tech_via {
      dict set ids [lindex $item 1] [$encoder addTechVia [lindex $item 2]]
    }
    rect {
      $encoder addRect {*}[lrange $item 1 end]
    }
    iterm {
      $encoder addITerm [lindex $item 1]
    }
    bterm {
      $encoder addBTerm [lindex $item 1]
    }
  }
}
$encoder end
lassign $box x0 y0 x1 y1
set x0 [expr {$x0 + $shift}]
set x1 [expr {$x1 + $shift}]
puts "move_wire: moved [$net getName] by [format %.3f [expr {$shift / 1000.0}]] um in x, its Metal4 wire ([format %.3f [expr {$x0 / 1000.0}]], [format %.3f [expr {$y0 / 1000.0}]]) to ([format %.3f [expr {$x1 / 1000.0}]], [format %.3f [expr {$y1 / 1000.0}]]) um now [format %.3f [expr {$gap_target / 1000.0}]] um from $trunk_name"
write_db $::env(MOVE_OUT)
puts "move_wire: wrote $::env(MOVE_OUT)"
