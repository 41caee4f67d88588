# Clock trunk routing report

set project_dir [file normalize [file join [file dirname [info script]] ..]]
cd $project_dir
set odb_file build/flow/results/ihp-sg13g2/wrench_duc/base/6_final.odb
if {[info exists ::env(REPORT_ODB)]} {
  set odb_file $::env(REPORT_ODB)
}
set clock_ports {core_clk rx_clk apb_pclk}
set trunk_layers {Metal4 Metal5}
set problems {}

# Stop with a verdict
proc finish {problems} {
  if {[llength $problems] == 0} {
    puts "trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width and spacing"
    exit 0
  }
  foreach problem $problems {
    puts "trunk_report: FAIL  $problem"
  }
  puts "trunk_report: FAIL, [llength $problems] problems"
  exit 1
}

# Format database units in um
proc um {value} {
  return [format "%.3f" [expr {$value / $::dbu}]]
}

# Sort a load pin by its cell
# A register, latch or memory is a clock sink, and a buffer, inverter or
# clock gate drives the tree on. Any other cell, such as an antenna diode,
# is neither, so that it leaves its net's class as it is. Registers and
# latches are told by the database's sequential flag or a clock pin, which
# the flow takes from the Liberty.
proc cell_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_s?lgcp_[0-9]+$} $name]} {
    return gate
  }
  if {[$master isBlock] || [$master isSequential] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
    return sink
  }
  return other
}

# Collect the pin windows of a net
proc pin_windows {net window} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  set windows {}
  foreach box $boxes {
    lappend windows [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  return $windows
}

# Find the window that holds both points
proc in_one_window {windows x0 y0 x1 y1} {
  foreach window $windows {
    lassign $window left bottom right top
    if {$x0 >= $left && $x0 <= $right && $y0 >= $bottom && $y0 <= $top \
      && $x1 >= $left && $x1 <= $right && $y1 >= $bottom && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

# Decode the routed wire of one net
# Lengths are keyed by access, layer and width, and vias by access and layer
# pair. Each segment runs from the previous point of its path to its own.
proc measure_net {net window lengths_name vias_name} {
  upvar 1 $lengths_name lengths
  upvar 1 $vias_name vias
  set windows [pin_windows $net $window]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set point [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]

      # Count a via
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set access [expr {[in_one_window $windows $next_x $next_y $next_x $next_y] ? "pin" : "rest"}]
        dict incr vias [list $access [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set x $next_x
        set y $next_y
        continue
      }

      # Measure a segment across its run
      set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
      if {$length > 0} {
        if {$next_x == $x} {
          set width [expr {[$box xMax] - [$box xMin]}]
        } else {
          set width [expr {[$box yMax] - [$box yMin]}]
        }
        set access [expr {[in_one_window $windows $x $y $next_x $next_y] ? "pin" : "rest"}]
        set key [list $access [[$shape cget -layer] getName] $width]
        dict set lengths $key [expr {[dict exists $lengths $key] ? [dict get $lengths $key] + $length : $length}]
      }
      set x $next_x
      set y $next_y
    }
  }
}

# List the shapes of a via on the measured layers
# Each item is a layer name and a box relative to the via's origin. The
# lists are kept per via, since most vias repeat.
proc via_shapes {via} {
  set key [$via getName]
  if {![info exists ::via_cache($key)]} {
    set shapes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [dict exists $::spacing_rule [$layer getName]]} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set ::via_cache($key) $shapes
  }
  return $::via_cache($key)
}

# List the shapes of a net's wire on the measured layers
# Segments come at their drawn width and extension, vias with all their
# enclosures, and patches as written. Repeated boxes are listed once.
proc wire_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set box [$item cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set point [$item cget -point]
        set x [$point getX]
        set y [$point getY]
        foreach shape [via_shapes $via] {
          lassign $shape layer_name x0 y0 x1 y1
          lappend shapes [list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        continue
      }
      set layer_name [[$item cget -layer] getName]
      if {[dict exists $::spacing_rule $layer_name]} {
        lappend shapes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Add the patches, which the path walk skips
  if {[string first "rect" [wire_ops_kinds $net]] >= 0} {
    foreach patch [wire_patches [wire_ops $net]] {
      lassign $patch layer x0 y0 x1 y1
      if {[dict exists $::spacing_rule [$layer getName]]} {
        lappend shapes [list [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  return [lsort -unique $shapes]
}

# Tell whether a net's wire holds patches
# Only the opcodes are read here, so that the full decode runs only on the
# nets that have patches.
proc wire_ops_kinds {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == 8} {
      return rect
    }
    if {$op == 12} {
      return ""
    }
  }
}

# List the special wire shapes of a net on the measured layers
proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [via_shapes $via] {
          lassign $shape layer_name x0 y0 x1 y1
          lappend shapes [list $layer_name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $::spacing_rule $layer_name]} {
        lappend shapes [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# Place a master's box in an instance
proc place_box {orient origin x0 y0 x1 y1} {
  lassign $origin ox oy
  switch $orient {
    R0 { set corners [list $x0 $y0 $x1 $y1] }
    R90 { set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1] }
    R180 { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
    R270 { set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]] }
    MY { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
    MX { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
    MYR90 { set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]] }
    MXR90 { set corners [list $y0 $x0 $y1 $x1] }
  }
  lassign $corners a b c d
  return [list [expr {min($a, $c) + $ox}] [expr {min($b, $d) + $oy}] [expr {max($a, $c) + $ox}] [expr {max($b, $d) + $oy}]]
}

# Measure one shape against the trunk shapes near it
# Pairs are kept by trunk shape and shape, so a long shape that shares
# several bins with a trunk shape counts once. A trunk shape passed as
# itself meets only trunk shapes after it in the list, so that each pair of
# trunk nets is measured once.
proc measure_shape {layer_name x0 y0 x1 y1 owner {self -1}} {
  set bin $::spacing_bin
  set seen {}
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists ::trunk_bins($layer_name,$bx,$by)]} {
        continue
      }
      foreach index $::trunk_bins($layer_name,$bx,$by) {
        if {$index <= $self || [dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $::trunk_shapes $index] - t0 u0 t1 u1 trunk_net access
        if {$trunk_net eq $owner} {
          continue
        }
        set dx [expr {max(0, $x0 - $t1, $t0 - $x1)}]
        set dy [expr {max(0, $y0 - $u1, $u0 - $y1)}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance >= $::spacing_reach} {
          continue
        }

        # Place the pair at the middle of its gap
        set xs [lsort -integer [list $x0 $x1 $t0 $t1]]
        set ys [lsort -integer [list $y0 $y1 $u0 $u1]]
        set x [expr {([lindex $xs 1] + [lindex $xs 2]) / 2.0}]
        set y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2.0}]
        if {$self >= 0 && [lindex $::trunk_shapes $self 6] ne "pin"} {
          set access rest
        }
        set pair [list $distance $layer_name $x $y $trunk_net $owner $access]
        if {[llength $::closest] == 0 || $distance < [lindex $::closest 0]} {
          set ::closest $pair
        }
        if {$access eq "rest" && ([llength $::closest_rest] == 0 || $distance < [lindex $::closest_rest 0])} {
          set ::closest_rest $pair
        }
        lassign [dict get $::spacing_rule $layer_name] minimum double
        if {$dx == 0 && $dy == 0} {
          lappend ::spacing_pairs(overlap) $pair
        } elseif {$distance >= $double} {
          continue
        } elseif {$access eq "pin"} {
          lappend ::spacing_pairs(pin) $pair
          if {$distance < $minimum} {
            lappend ::spacing_pairs(pin_under) $pair
          }
        } else {
          lappend ::spacing_pairs(rest) $pair
        }
      }
    }
  }
}

# Describe a pair
proc pair_text {pair} {
  lassign $pair distance layer_name x y trunk_net owner access
  return "$layer_name at ([um $x], [um $y]) um, $trunk_net and $owner, [um $distance] um"
}

# Fail on any error
# A tool error below ends the report with a failing verdict.
if {[catch {
  # Read the database
  if {![file exists $odb_file]} {
    finish [list "$odb_file is missing"]
  }
  puts "trunk_report: reading $odb_file"
  source flow/fix_wire.tcl
  read_db $odb_file
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set ::dbu [expr {double([$tech getDbUnitsPerMicron])}]

  # Read the trunk widths from the technology
  set required_width {}
  set trunk_levels {}
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    dict set required_width $layer_name [expr {2 * [$layer getMinWidth]}]
    lappend trunk_levels [$layer getRoutingLevel]
    puts "trunk_report: $layer_name minimum width [um [$layer getMinWidth]] um, trunk width [um [dict get $required_width $layer_name]] um"
  }
  set lowest_trunk_level [tcl::mathfunc::min {*}$trunk_levels]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    puts "trunk_report: the database holds no clock_trunk rule"
  } else {
    foreach layer_name $trunk_layers {
      set layer_rule [$rule getLayerRule [$tech findLayer $layer_name]]
      if {$layer_rule ne "NULL"} {
        puts "trunk_report: clock_trunk rule on $layer_name, width [um [$layer_rule getWidth]] um, spacing [um [$layer_rule getSpacing]] um"
      }
    }
  }

  # Size the pin access window
  # Pin access stays within one cell row of its pin, so the window is the
  # row height from the database.
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    finish [list "the database has no rows, so the pin access window is unknown"]
  }
  set window [[[lindex $rows 0] getSite] getHeight]
  puts "trunk_report: a trunk net is a clock net from its root port through buffers, inverters and clock gates that drives at least one of them and no register, latch or memory clock pin. Other loads, such as antenna diodes, leave the class as it is"
  puts "trunk_report: pin access is a via, or a segment with both ends within [um $window] um (one row) of one pin of its net"

  # Walk each clock from its port
  # The walk passes through buffers, inverters and clock gates. A net that
  # drives a register, latch or memory clock pin, or no buffer, inverter or
  # clock gate, is a leaf net. Every other net lies between the root and the
  # last buffer level, so the specification counts it as trunk and it is
  # judged as one. Among them, a net that drives clock gates beside buffers,
  # or a clock gate output that drives buffers only, is counted as a gate net
  # as well. Loads of other cells are listed and do not change a net's class.
  set trunk_nets {}
  set walked {}
  set other_trunks {}
  foreach port_name $clock_ports {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "the clock port $port_name is missing"
      continue
    }
    set pending [list [$bterm getNet]]
    set seen {}
    set counts {trunk 0 gate 0 leaf 0}
    set sink_count 0
    set other_count 0
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1

      # Find the driver and count the loads by kind
      set driver port
      set loads {buffer 0 gate 0 sink 0 other 0}
      set sink_pins {}
      set other_pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [cell_kind $iterm]
        if {[$iterm isOutputSignal]} {
          set driver $kind
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        dict incr loads $kind
        set pin_text "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
        if {$kind eq "sink"} {
          lappend sink_pins $pin_text
          continue
        }
        if {$kind eq "other"} {
          lappend other_pins $pin_text
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }

      # Sort the net
      dict with loads {
        if {$sink > 0 || $buffer + $gate == 0} {
          set class leaf
        } else {
          set class trunk
          if {$driver eq "gate" || $gate > 0} {
            dict incr counts gate
          }
        }
      }
      dict incr counts $class
      dict set walked [$net getId] [list $port_name $class $sink_pins]
      incr sink_count [dict get $loads sink]
      incr other_count [dict get $loads other]
      if {$class eq "trunk"} {
        lappend trunk_nets [list $port_name $net]
        if {[llength $other_pins] > 0} {
          lappend other_trunks [list $port_name $net $other_pins]
        }
      }
    }
    dict with counts {
      puts "trunk_report: $port_name has $trunk trunk nets ($gate of them at clock gates) and $leaf leaf nets, $sink_count clock sink pins and $other_count pins of other cells"
      if {$trunk == 0} {
        lappend problems "$port_name has no trunk nets, so its clock tree is not built"
      }
    }

    # Stop on a tree without sinks
    # A database without sequential flags or clock pins would sort every
    # register as neither, and leaf nets with buffers as trunks.
    if {$sink_count == 0} {
      lappend problems "$port_name reaches no register, latch or memory clock pin, so the walk can't tell leaf nets from trunks"
    }
  }
  foreach entry $other_trunks {
    lassign $entry port_name net other_pins
    puts "trunk_report: [$net getName] of $port_name drives [join $other_pins {, }] beside its tree loads. The cell is neither a clock sink nor a tree driver, so the net is walked as a trunk."
  }

  # Check that the trunks are routed
  set on_rule 0
  set unrouted {}
  foreach entry $trunk_nets {
    set net [lindex $entry 1]
    if {$rule ne "NULL" && [$net getNonDefaultRule] eq $rule} {
      incr on_rule
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set routed [expr {[llength $trunk_nets] - [llength $unrouted]}]
  puts "trunk_report: [llength $trunk_nets] trunk nets, $on_rule on the clock_trunk rule, $routed with routed wires"

  # Explain the rule nets that the walk leaves out
  # The trunk stage takes every net that carries the clock_trunk rule, which
  # the clock tree stage gave before routing. A repair that later moves a
  # net's tree loads, or hangs a register on it, makes the walk above sort
  # such a net as a leaf net or not reach it.
  set rule_only {}
  if {$rule ne "NULL"} {
    set rule_count 0
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] ne $rule} {
        continue
      }
      incr rule_count
      if {![dict exists $walked [$net getId]] || [lindex [dict get $walked [$net getId]] 1] ne "trunk"} {
        lappend rule_only $net
      }
    }
    if {[llength $rule_only] == 0} {
      puts "trunk_report: $rule_count nets carry the clock_trunk rule, every one walked as a trunk net"
    }
    foreach net $rule_only {
      if {![dict exists $walked [$net getId]]} {
        set reason "is reached from no clock port"
      } else {
        lassign [dict get $walked [$net getId]] port_name class sink_pins
        set reason "is walked as a leaf net of $port_name, since it drives [expr {[llength $sink_pins] > 0 ? "the clock sinks [join $sink_pins {, }]" : "no buffer, inverter or clock gate"}]"
      }
      puts "trunk_report: $rule_count nets carry the clock_trunk rule and [llength $trunk_nets] are walked as trunk nets. [$net getName] $reason. Its length is left out of the tables below, and its shapes are measured for spacing with the trunks."
    }
  }
  if {$routed == 0} {
    set wired 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL"} {
        set wired 1
        break
      }
    }
    if {!$wired} {
      lappend problems "$odb_file holds no detailed routing, so the trunk rule can't be checked"
    } elseif {[llength $trunk_nets] > 0} {
      lappend problems "$odb_file holds no detailed routing on any trunk net, so the trunk rule can't be checked"
    }
    finish $problems
  }
  if {[llength $unrouted] > 0} {
    lappend problems "[llength $unrouted] trunk nets have no routed wires, such as [lrange $unrouted 0 4]"
  }

  # Measure the routed nets
  foreach port_name $clock_ports {
    set lengths(trunk,$port_name) {}
    set vias(trunk,$port_name) {}
  }
  foreach entry $trunk_nets {
    lassign $entry port_name net
    if {[$net getWire] ne "NULL"} {
      measure_net $net $window lengths(trunk,$port_name) vias(trunk,$port_name)
    }
  }

  # Report the trunks by layer and width
  foreach port_name $clock_ports {
    puts "trunk_report: $port_name trunk, length by layer and width"
    puts [format "  %-6s %-10s %9s %12s" access layer "width um" "length um"]
    set total {pin 0 rest 0}
    set misplaced 0
    foreach key [lsort -dictionary [dict keys $lengths(trunk,$port_name)]] {
      lassign $key access layer_name width
      set length [dict get $lengths(trunk,$port_name) $key]
      dict set total $access [expr {[dict get $total $access] + $length}]
      set mark ""
      if {$access eq "rest" && !([dict exists $required_width $layer_name] && $width >= [dict get $required_width $layer_name])} {
        set misplaced [expr {$misplaced + $length}]
        set mark "  off the trunk rule"
      }
      puts [format "  %-6s %-10s %9s %12s%s" $access $layer_name [um $width] [um $length] $mark]
    }
    puts "  total: pin access [um [dict get $total pin]] um, rest [um [dict get $total rest]] um"
    set lower_vias 0
    foreach key [lsort -dictionary [dict keys $vias(trunk,$port_name)]] {
      lassign $key access bottom top
      set count [dict get $vias(trunk,$port_name) $key]
      puts "  vias: $access $bottom to $top, $count"
      if {$access eq "rest" && [[$tech findLayer $bottom] getRoutingLevel] < $lowest_trunk_level} {
        incr lower_vias $count
      }
    }
    if {$misplaced > 0} {
      lappend problems "$port_name has [um $misplaced] um of trunk off pin access that is not on Metal4 or Metal5 at the double width"
    }
    if {$lower_vias > 0} {
      lappend problems "$port_name has $lower_vias trunk vias below Metal4 away from every pin of their net"
    }
  }

  # Report the trunk nets with other loads on their own
  # Their length is in the clock tables above, and is shown here because
  # such a net used to be left out of them.
  foreach entry $other_trunks {
    lassign $entry port_name net
    set net_lengths {}
    set net_vias {}
    if {[$net getWire] ne "NULL"} {
      measure_net $net $window net_lengths net_vias
    }
    puts "trunk_report: [$net getName] alone, length by layer and width, counted in the $port_name table"
    puts [format "  %-6s %-10s %9s %12s" access layer "width um" "length um"]
    set total {pin 0 rest 0}
    foreach key [lsort -dictionary [dict keys $net_lengths]] {
      lassign $key access layer_name width
      set length [dict get $net_lengths $key]
      dict set total $access [expr {[dict get $total $access] + $length}]
      puts [format "  %-6s %-10s %9s %12s" $access $layer_name [um $width] [um $length]]
    }
    puts "  total: pin access [um [dict get $total pin]] um, rest [um [dict get $total rest]] um"
    foreach key [lsort -dictionary [dict keys $net_vias]] {
      lassign $key access bottom top
      puts "  vias: $access $bottom to $top, [dict get $net_vias $key]"
    }
  }

  # Measure the trunk spacing
  # Each trunk shape on Metal4 and Metal5 is measured edge to edge against
  # every shape of another net on its layer (wires, vias, patches, special
  # wires and ports) and the pins and obstructions of cells. Shapes are
  # sorted into square bins of 10 um. Each trunk shape goes into every bin
  # within twice the trunk spacing of it, so that the closest pair is found
  # even when it keeps the rule.
  set spacing_rule {}
  set double_spacing {}
  foreach layer_name $trunk_layers {
    set minimum [[$tech findLayer $layer_name] getSpacing]
    dict set spacing_rule $layer_name [list $minimum [expr {2 * $minimum}]]
    lappend double_spacing [expr {2 * $minimum}]
    puts "trunk_report: $layer_name minimum spacing [um $minimum] um, trunk spacing [um [expr {2 * $minimum}]] um"
  }
  set spacing_reach [expr {2 * [tcl::mathfunc::max {*}$double_spacing]}]
  set spacing_bin [expr {round(10 * $::dbu)}]

  # Collect the trunk shapes
  # A trunk shape that lies wholly within one row of a pin of its own net is
  # pin access, such as the via stack that lands on a buffer's input. This is
  # the window of the length tables above. A pair in which every trunk shape
  # is pin access is held to the layer's minimum spacing instead of the
  # trunk spacing.
  puts "trunk_report: for spacing, pin access is a trunk shape wholly within [um $window] um (one row) of a pin of its net, and a pair of which every trunk shape is pin access is held to the layer's minimum spacing. Every other pair is held to the trunk spacing, and a shape of another net that overlaps or touches a trunk shape fails anywhere."
  set spacing_start [clock milliseconds]
  set spacing_nets $rule_only
  foreach entry $trunk_nets {
    lappend spacing_nets [lindex $entry 1]
  }
  set trunk_shapes {}
  set trunk_ids {}
  set shape_counts {}
  foreach net $spacing_nets {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    dict set trunk_ids [$net getId] 1
    set windows [pin_windows $net $window]
    foreach shape [wire_shapes $net] {
      lassign $shape layer_name x0 y0 x1 y1
      set access [expr {[in_one_window $windows $x0 $y0 $x1 $y1] ? "pin" : "rest"}]
      set index [llength $trunk_shapes]
      lappend trunk_shapes [list $layer_name $x0 $y0 $x1 $y1 [$net getName] $access]
      dict incr shape_counts "$layer_name $access"
      for {set bx [expr {($x0 - $spacing_reach) / $spacing_bin}]} {$bx <= ($x1 + $spacing_reach) / $spacing_bin} {incr bx} {
        for {set by [expr {($y0 - $spacing_reach) / $spacing_bin}]} {$by <= ($y1 + $spacing_reach) / $spacing_bin} {incr by} {
          lappend trunk_bins($layer_name,$bx,$by) $index
        }
      }
    }
  }
  set summary {}
  foreach layer_name $trunk_layers {
    set pin [expr {[dict exists $shape_counts "$layer_name pin"] ? [dict get $shape_counts "$layer_name pin"] : 0}]
    set rest [expr {[dict exists $shape_counts "$layer_name rest"] ? [dict get $shape_counts "$layer_name rest"] : 0}]
    lappend summary "$layer_name [expr {$pin + $rest}] ($pin pin access)"
  }
  puts "trunk_report: [llength $trunk_shapes] trunk shapes on [dict size $trunk_ids] nets: [join $summary {, }]"
  if {[llength $trunk_shapes] == 0} {
    lappend problems "no trunk shape lies on Metal4 or Metal5, so the trunk spacing can't be measured"
    finish $problems
  }
  set closest {}
  set closest_rest {}
  foreach kind {overlap pin pin_under rest} {
    set spacing_pairs($kind) {}
  }

  # Measure the trunks against each other
  set index 0
  foreach shape $trunk_shapes {
    lassign $shape layer_name x0 y0 x1 y1 net_name
    measure_shape $layer_name $x0 $y0 $x1 $y1 $net_name $index
    incr index
  }

  # Measure the wires of the other nets
  set other_shapes 0
  foreach net [$block getNets] {
    if {[dict exists $trunk_ids [$net getId]]} {
      continue
    }
    set shapes {}
    if {[$net getWire] ne "NULL"} {
      set shapes [wire_shapes $net]
    }
    if {[llength [$net getSWires]] > 0} {
      set shapes [lsort -unique [concat $shapes [special_shapes $net]]]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [dict exists $spacing_rule [$layer getName]]} {
            lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach shape $shapes {
      measure_shape {*}$shape [$net getName]
      incr other_shapes
    }
  }

  # Measure the cell pins and obstructions on the trunk layers
  # Only the instances of masters with shapes on those layers are read.
  set master_shapes {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set shapes {}
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [dict exists $spacing_rule [$layer getName]]} {
          lappend shapes [list "" [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [dict exists $spacing_rule [$layer getName]]} {
              lappend shapes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      if {[llength $shapes] > 0} {
        dict set master_shapes [$master getName] $shapes
      }
    }
  }
  set cell_shapes 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $master_shapes [$master getName]]} {
      continue
    }

    # Check the placement against the instance's box
    set placed [place_box [$inst getOrient] [$inst getOrigin] 0 0 [$master getWidth] [$master getHeight]]
    set box [$inst getBBox]
    if {$placed ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      lappend problems "the shapes of [$inst getName] can't be placed, since its master placed at [$inst getOrient] covers $placed and the instance [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
      continue
    }
    foreach shape [dict get $master_shapes [$master getName]] {
      lassign $shape pin_name layer_name x0 y0 x1 y1
      set owner "[$inst getName] obstruction"
      if {$pin_name ne ""} {
        set iterm [$inst findITerm $pin_name]
        set owner "[$inst getName]/$pin_name"
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set owner [[$iterm getNet] getName]
        }
      }
      measure_shape $layer_name {*}[place_box [$inst getOrient] [$inst getOrigin] $x0 $y0 $x1 $y1] $owner
      incr cell_shapes
    }
  }
  puts "trunk_report: measured against $other_shapes shapes of other nets and $cell_shapes cell pin and obstruction shapes ([join [dict keys $master_shapes] {, }]) in [format %.1f [expr {([clock milliseconds] - $spacing_start) / 1000.0}]] s"

  # Report the spacing
  if {[llength $closest] > 0} {
    puts "trunk_report: closest pair: [pair_text $closest], [expr {[lindex $closest 6] eq "pin" ? "pin access" : "off pin access"}]"
  } else {
    puts "trunk_report: closest pair: none within [um $spacing_reach] um"
  }
  if {[llength $closest_rest] > 0} {
    puts "trunk_report: closest pair off pin access: [pair_text $closest_rest]"
  } else {
    puts "trunk_report: closest pair off pin access: none within [um $spacing_reach] um"
  }
  set worst_pin ""
  foreach pair $spacing_pairs(pin) {
    if {$worst_pin eq "" || [lindex $pair 0] < $worst_pin} {
      set worst_pin [lindex $pair 0]
    }
  }
  puts "trunk_report: [llength $spacing_pairs(rest)] shape pairs under the trunk spacing off pin access, [llength $spacing_pairs(overlap)] overlaps, [llength $spacing_pairs(pin)] under the trunk spacing excepted as pin access[expr {$worst_pin eq "" ? "" : " (the worst [um $worst_pin] um)"}], [llength $spacing_pairs(pin_under)] of them under the minimum spacing"
  foreach pair [lrange [lsort -real -index 0 $spacing_pairs(pin)] 0 19] {
    puts "  pin access: [pair_text $pair]"
  }
  foreach {kind text} {overlap "overlap of another net with a trunk" rest "trunk spacing missed" pin_under "minimum spacing missed at pin access"} {
    set pairs [lsort -real -index 0 $spacing_pairs($kind)]
    foreach pair [lrange $pairs 0 19] {
      lappend problems "$text: [pair_text $pair]"
    }
    if {[llength $pairs] > 20} {
      lappend problems "[expr {[llength $pairs] - 20}] more of: $text"
    }
  }

  finish $problems
} message]} {
  finish [list "the report stopped on an error: $message"]
}
