# Metal3 jog on a clock trunk
# usage: ADD_ODB=6_final.odb ADD_OUT=jog.odb [ADD_NET=clknet_1_0_1_core_clk] openroad -exit -no_splash tests/trunk_layer/add_metal3.tcl,
# then REPORT_ODB=jog.odb openroad -exit -no_splash -threads 4 scripts/trunk_report.tcl, which must fail

foreach name {ADD_ODB ADD_OUT} {
  if {![info exists ::env($name)]} {
    puts "add_metal3: set $name"
    exit 1
  }
}
set net_name clknet_1_0_1_core_clk
if {[info exists ::env(ADD_NET)]} {
  set net_name $::env(ADD_NET)
}

read_db $::env(ADD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set jog [expr {round(20 * $dbu)}]
set net [$block findNet $net_name]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "add_metal3: $net_name is missing or has no wire"
  exit 1
}

# Keep the jog two rows away from every pin of the net
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {2 * $row}]
set boxes {}
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

# Tell whether a point lies near a pin
proc near_pin {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Find the via between Metal3 and Metal4
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set via34 ""
foreach via [$tech getVias] {
  if {[$via getBottomLayer] eq $metal3 && [$via getTopLayer] eq $metal4} {
    set via34 $via
    break
  }
}
if {$via34 eq ""} {
  puts "add_metal3: the technology has no via from Metal3 to Metal4"
  exit 1
}

# Pick the middle of the longest Metal4 segment
set best {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
$paths begin [$net getWire]
while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $item]} {
    set box [$item cget -shape]
    if {[$box isVia] || [[$item cget -layer] getName] ne "Metal4"} {
      continue
    }
    set length [expr {max([$box getDX], [$box getDY])}]
    if {[llength $best] == 0 || $length > [lindex $best 0]} {
      set best [list $length [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
if {[llength $best] == 0} {
  puts "add_metal3: $net_name has no Metal4 segment"
  exit 1
}
lassign $best length x y

# Choose a jog direction that stays clear of the pins
set end {}
foreach {dx dy} [list $jog 0 [expr {-$jog}] 0 0 $jog 0 [expr {-$jog}]] {
  if {![near_pin $boxes $x $y] && ![near_pin $boxes [expr {$x + $dx}] [expr {$y + $dy}]]} {
    set end [list [expr {$x + $dx}] [expr {$y + $dy}]]
    break
  }
}
if {[llength $end] == 0} {
  puts "add_metal3: no jog of [expr {$jog / $dbu}] um from ($x, $y) stays two rows from the pins"
  exit 1
}

# Append a via down and a Metal3 segment to the wire
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $metal4 ROUTED
$encoder addPoint $x $y
$encoder addTechVia $via34
$encoder addPoint {*}$end
$encoder end
puts "add_metal3: $net_name gets [$via34 getName] at ([format %.3f [expr {$x / $dbu}]], [format %.3f [expr {$y / $dbu}]]) um and a Metal3 segment to ([format %.3f [expr {[lindex $end 0] / $dbu}]], [format %.3f [expr {[lindex $end 1] / $dbu}]]) um, on a Metal4 segment of [format %.3f [expr {$length / $dbu}]] um"
write_db $::env(ADD_OUT)
puts "add_metal3: wrote $::env(ADD_OUT)"
