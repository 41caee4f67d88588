# Floorplan and scan check

# Read the placed design
set odb_file build/flow/results/ihp-sg13g2/wrench_duc/base/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
puts "check_floorplan: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Record one check and print its figure
set passed 0
set failed 0
proc report_check {name ok figure} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "  pass  %-28s %s" $name $figure]
  } else {
    incr failed
    puts [format "  FAIL  %-28s %s" $name $figure]
  }
}

# Give the overlap of two boxes in um2
proc overlap_area {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

# Read the flow settings
set settings {}
set config_file [open flow/config.mk]
foreach line [split [read $config_file] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config_file

# Check the outline
puts "check_floorplan: outline"
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
report_check "core 2:1, long east-west" [expr {abs($aspect - 2.0) <= 0.02}] \
  [format "core %.2f x %.2f um, ratio %.3f, die %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $aspect $die_width $die_height]

# Sort the instances
set macros {}
set cells {}
set flops {}
set scan_flops {}
set spare_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || ![string match CORE* [$master getType]]} {
    continue
  }
  lappend cells $inst
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    # A spare group's scan flop is tied off and on no chain
    lappend spare_flops $inst
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[$master isSequential] && [$inst findITerm GATE] eq "NULL"} {
    lappend flops $inst
  }
}

# Check the memories
puts "check_floorplan: memories"
set expected_orientation {u_rx_buf0 R0 u_rx_buf1 MX u_dly0_even R0 u_dly0_odd MX u_dly1_odd R0 u_dly1_even MX}
set expected_side {u_rx_buf0 west u_rx_buf1 west u_dly0_even east u_dly0_odd east u_dly1_odd east u_dly1_even east}
set halo 20.0
set halo_boxes {}
set macro_area 0.0
set macro_boxes {}
foreach inst $macros {
  regexp {^(u_[a-z0-9_]+)[./]u_macro$} [$inst getName] -> role
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  dict set macro_boxes $role [list $x0 $y0 $x1 $y1]
  set macro_area [expr {$macro_area + ($x1 - $x0) * ($y1 - $y0)}]
  lappend halo_boxes [list [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
    [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]
  set orientation [$inst getOrient]
  set side [expr {abs($x0 - $core_x0) < 0.01 ? "west" : (abs($x1 - $core_x1) < 0.01 ? "east" : "inside")}]

  # Face the pins toward the logic
  # R0 keeps the pin row on the bottom edge and MX turns it to the top, so the
  # pin edge must not lie on the core boundary.
  set pins_inward [expr {$orientation eq "R0" ? $y0 > $core_y0 + 0.01 : $y1 < $core_y1 - 0.01}]
  set ok [expr {[dict exists $expected_orientation $role] && $orientation eq [dict get $expected_orientation $role] \
    && $side eq [dict get $expected_side $role] && $pins_inward}]
  report_check "$role placement" $ok [format "%s, %s edge, (%.1f, %.1f) to (%.1f, %.1f)" $orientation $side $x0 $y0 $x1 $y1]
}
report_check "memory count" [expr {[llength $macros] == 6}] "[llength $macros] of 6"

# Measure the delay-line channels
foreach pair {{u_dly0_even u_dly0_odd} {u_dly1_odd u_dly1_even}} {
  lassign $pair upper lower
  if {[dict exists $macro_boxes $upper] && [dict exists $macro_boxes $lower]} {
    set gap [expr {[lindex [dict get $macro_boxes $upper] 1] - [lindex [dict get $macro_boxes $lower] 3]}]
    report_check "channel $upper/$lower" [expr {$gap >= 90.0 && $gap <= 110.0}] [format "%.1f um" $gap]
  }
}

# Keep cells out of the halos
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $dbu}]
  set y0 [expr {[$box yMin] / $dbu}]
  set x1 [expr {[$box xMax] / $dbu}]
  set y1 [expr {[$box yMax] / $dbu}]
  foreach halo_box $halo_boxes {
    if {[overlap_area $x0 $y0 $x1 $y1 {*}$halo_box] > 0.0} {
      incr intruders
      break
    }
  }
}
report_check "cells in memory halos" [expr {$intruders == 0}] "$intruders cells within $halo um of a memory"

# Utilization overall and by region
# The core starts at 52%, and the tree and repairs add to it, so a placed
# design is held to 45 to 62%. The west band runs from the west core edge to
# the east side of the lane buffers' halos, the east band likewise from the
# east edge, and the centre lies between. Each region's free area excludes the
# memories and halos. No region may be filled over 65% or hold over half of
# the cell area.
puts "check_floorplan: utilization"
set cell_area 0.0
set memory_width [expr {[[[lindex $macros 0] getMaster] getWidth] / $dbu}]
set west_edge [expr {$core_x0 + $memory_width + $halo}]
set east_edge [expr {$core_x1 - $memory_width - $halo}]
set regions [list west [list $core_x0 $west_edge] centre [list $west_edge $east_edge] east [list $east_edge $core_x1]]
set region_cells {west 0.0 centre 0.0 east 0.0}
set region_units {}
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set region [expr {$x < $west_edge ? "west" : ($x < $east_edge ? "centre" : "east")}]
  dict set region_cells $region [expr {[dict get $region_cells $region] + $area}]
  set unit [lindex [split [$inst getName] "/"] 0]
  if {[llength [split [$inst getName] "/"]] > 1} {
    dict set region_units $unit $region [expr {[dict exists $region_units $unit $region] ? [dict get $region_units $unit $region] + $area : $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report_check "utilization" [expr {$utilization >= 45.0 && $utilization <= 62.0}] \
  [format "%.1f%% (cells %.0f um2, memories %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
foreach {region span} $regions {
  lassign $span x0 x1
  set free [expr {($x1 - $x0) * ($core_y1 - $core_y0)}]
  foreach halo_box $halo_boxes {
    set free [expr {$free - [overlap_area $x0 $core_y0 $x1 $core_y1 {*}$halo_box]}]
  }
  set area [dict get $region_cells $region]
  set local [expr {100.0 * $area / $free}]
  set share [expr {$cell_area > 0.0 ? 100.0 * $area / $cell_area : 0.0}]
  report_check "utilization $region" [expr {$local <= 65.0 && $share <= 50.0}] \
    [format "%.1f%% of %.0f um2 free, %.1f%% of the cell area" $local $free $share]
}
foreach unit [lsort [dict keys $region_units]] {
  set parts {}
  foreach region {west centre east} {
    if {[dict exists $region_units $unit $region]} {
      lappend parts [format "%s %.0f" $region [dict get $region_units $unit $region]]
    }
  }
  puts [format "        %-20s %s um2" $unit [join $parts ", "]]
}

# Check the pin sides
puts "check_floorplan: pins"
set misplaced 0
set pin_counts {west 0 east 0 north 0 south 0}
set lane_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    rx_sync_n - apb_* - sysref - tx_sync_n* { set want north }
    rx_* { set want west }
    tx_lane* { set want east }
    default { set want south }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list west [expr {$x - [$die xMin] / $dbu}] east [expr {[$die xMax] / $dbu - $x}] \
    south [expr {$y - [$die yMin] / $dbu}] north [expr {[$die yMax] / $dbu - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  dict incr pin_counts $side
  if {$side ne $want} {
    incr misplaced
    puts "        $name is on the $side edge, not $want"
  }
  if {[regexp {^(rx|tx)_lane(\d)_} $name -> direction lane]} {
    dict lappend lane_spans $direction$lane $y
  }
}
report_check "pin sides" [expr {$misplaced == 0}] \
  "west [dict get $pin_counts west], east [dict get $pin_counts east], north [dict get $pin_counts north], south [dict get $pin_counts south], $misplaced misplaced"

# Order the lanes north to south
set order_ok 1
foreach {upper lower} {rx0 rx1 tx0 tx1 tx1 tx2 tx2 tx3} {
  if {![dict exists $lane_spans $upper] || ![dict exists $lane_spans $lower]} {
    set order_ok 0
    continue
  }
  if {[tcl::mathfunc::min {*}[dict get $lane_spans $upper]] <= [tcl::mathfunc::max {*}[dict get $lane_spans $lower]]} {
    set order_ok 0
  }
}
report_check "lane order north to south" $order_ok "receive 0, 1 and transmit 0 to 3"

# Check layers and the grid
puts "check_floorplan: layers"
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
report_check "signal layers" [expr {[lsearch $layer_order $min_layer] >= 0 && [lsearch $layer_order $max_layer] == 4}] \
  "$min_layer to $max_layer in the flow settings"
set high_wires 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
set top_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          incr top_supply
        }
      }
    }
    continue
  }
  # A routed database: walk the wire's segments (a placed one has none)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        if {![[$item cget -shape] isVia] && [lsearch $layer_order [[$item cget -layer] getName]] > 4} {
          incr high_wires
        }
      }
    }
  }
}
report_check "signal wires above Metal5" [expr {$high_wires == 0}] "$high_wires shapes"
report_check "supply shapes on TopMetal2" [expr {$top_supply == 0}] "$top_supply shapes"

# Count the scan flops
puts "check_floorplan: scan"
report_check "scan flops" [expr {[llength $flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $flops] plain flops"
report_check "scan swap in the flow" [string match *scan.tcl [dict get $settings POST_FLOORPLAN_TCL]] \
  "POST_FLOORPLAN_TCL [dict get $settings POST_FLOORPLAN_TCL]"

# Trace a flop's clock back to its port
# Clock gates and tree buffers pass the clock on from their clock input.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the loads behind a net, through buffers and hold delay cells
# Each load is a pair, pin or port, with its object.
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [string match "sg13g2_dlygate*" [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads [list pin $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      lappend loads [list port $bterm]
    }
  }
  return $loads
}

# Find the driver of a net, through buffers and hold delay cells
# A port is given as port:NAME.
proc source_through_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || !([string match "sg13g2_buf_*" [[$source getMaster] getName]] || [string match "sg13g2_dlygate*" [[$source getMaster] getName]])} {
      return $source
    }
    set net [[$source findITerm A] getNet]
  }
  return "NULL"
}

# Follow each chain from its scan input
# A synchronizer's first stage takes a port, a tie or another domain and
# feeds one register of its own domain. The chain must go on to that register.
set chain_roots {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 rx_clk 7 apb_pclk}
set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL" && $net ne [[$inst findITerm D] getNet]} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "        chains are not stitched yet, so only the scan flop count is held"
} else {
  set on_chain 0
  foreach chain [dict keys $chain_roots] {
    set want [dict get $chain_roots $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set crossing 0
    set broken 0
    set end "none"
    set previous "NULL"
    while {$net ne "NULL"} {
      set next "NULL"
      set gate "NULL"
      foreach pair [loads_through_buffers $net] {
        lassign $pair kind load
        if {$kind ne "pin"} {
          continue
        }
        set pin [[$load getMTerm] getName]
        if {$pin eq "SCD"} {
          set next [$load getInst]
        } elseif {[string match "sg13g2_and2_*" [[[$load getInst] getMaster] getName]]} {
          set gate [$load getInst]
        }
      }

      # Check a first stage's successor
      if {$previous ne "NULL"} {
        set functional {}
        foreach pair [loads_through_buffers [[$previous findITerm Q] getNet]] {
          lassign $pair kind load
          if {$kind eq "pin" && [[$load getMTerm] getName] ne "SCD"} {
            lappend functional $load
          }
        }
        if {[llength $functional] == 1 && [[[lindex $functional 0] getMTerm] getName] eq "D"} {
          set source [source_through_buffers [[$previous findITerm D] getNet]]
          set foreign [expr {[string match port:* $source] || ($source ne "NULL" && ([string match "*tie*" [[$source getMaster] getName]] \
            || ([$source findITerm CLK] ne "NULL" && [clock_root $source] ne $want)))}]
          if {$foreign && [[lindex $functional 0] getInst] ne $next} {
            incr broken
            puts "        [$previous getName] is a first stage, followed by [expr {$next eq "NULL" ? "the scan output" : [$next getName]}]"
          }
        }
      }

      if {$next eq "NULL"} {
        if {$gate ne "NULL"} {
          set gated [expr {[source_through_buffers [[$gate findITerm B] getNet]] eq "port:test_mode"}]
          foreach pair [loads_through_buffers [[$gate findITerm X] getNet]] {
            lassign $pair kind load
            if {$kind eq "port"} {
              set end "[$load getName][expr {$gated ? ", gated by test_mode" : ", not gated"}]"
            }
          }
        }
        break
      }
      incr length
      if {[clock_root $next] ne $want} {
        incr crossing
      }
      set previous $next
      set net [[$next findITerm Q] getNet]
    }
    incr on_chain $length
    set ok [expr {$length > 0 && $crossing == 0 && $broken == 0 && $end eq "scan_out\[$chain\], gated by test_mode"}]
    report_check "chain $chain" $ok "$length flops in $want, $crossing from another domain, $broken first stages left, ends at $end"
  }
  report_check "flops on chains" [expr {$on_chain == [llength $scan_flops]}] "$on_chain of [llength $scan_flops], and [llength $spare_flops] spare flops tied off"
}

# Report the result
puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
