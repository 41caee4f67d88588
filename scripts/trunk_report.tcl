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
    puts "trunk_report: PASS, all trunk length off pin access is on Metal4 and Metal5 at the double width"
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

# Sort an instance by its cell
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
    return buffer
  }
  if {[regexp {^sg13g2_s?lgcp_[0-9]+$} $master]} {
    return gate
  }
  return sink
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

# Fail on any error
# A tool error below ends the report with a failing verdict.
if {[catch {
  # Read the database
  if {![file exists $odb_file]} {
    finish [list "$odb_file is missing"]
  }
  puts "trunk_report: reading $odb_file"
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
  puts "trunk_report: a trunk net is a clock net from its root port through buffers, inverters and clock gates that drives at least one of them and no other pin"
  puts "trunk_report: pin access is a via, or a segment with both ends within [um $window] um (one row) of one pin of its net"

  # Walk each clock from its port
  # The walk passes through buffers, inverters and clock gates. A net that
  # drives a register or memory clock pin, or nothing but sinks, is a leaf
  # net. Every other net lies between the root and the last buffer level, so
  # the specification counts it as trunk and it is judged as one. Among them,
  # a net that drives clock gates beside buffers, or a clock gate output that
  # drives buffers only, is counted as a gate net as well.
  set trunk_nets {}
  foreach port_name $clock_ports {
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "the clock port $port_name is missing"
      continue
    }
    set pending [list [$bterm getNet]]
    set seen {}
    set counts {trunk 0 gate 0 leaf 0}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1

      # Find the driver and count the loads by kind
      set driver port
      set loads {buffer 0 gate 0 sink 0}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {[$iterm isOutputSignal]} {
          set driver $kind
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        dict incr loads $kind
        if {$kind eq "sink"} {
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
      if {$class eq "trunk"} {
        lappend trunk_nets [list $port_name $net]
      }
    }
    dict with counts {
      puts "trunk_report: $port_name has $trunk trunk nets ($gate of them at clock gates) and $leaf leaf nets"
      if {$trunk == 0} {
        lappend problems "$port_name has no trunk nets, so its clock tree is not built"
      }
    }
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

  finish $problems
} message]} {
  finish [list "the report stopped on an error: $message"]
}
