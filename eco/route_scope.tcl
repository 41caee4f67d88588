# Routing scope of the ECO

# List a net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Record the pins of every net
proc record_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# List the nets that are new or whose pins changed
proc changed_nets {block start_pins} {
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net])} {
      continue
    }
    lappend changed $net
  }
  return $changed
}

# Hold every routed net but the ones to route
# The detailed router keeps a net whose wire type is FIXED and rips up any
# other net near a marker, so every net but the ones to route is FIXED while
# it runs. The antenna checker refuses FIXED nets, so each net gets its own
# type back between router calls. ::held maps each held net to its type.
proc select_held {block routed} {
  set ::held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set ::held $net [$net getWireType]
    }
  }
  foreach net $routed {
    dict unset ::held $net
  }
}
proc hold_nets {} {
  dict for {net type} $::held {
    $net setWireType FIXED
  }
}
proc release_nets {} {
  dict for {net type} $::held {
    $net setWireType $type
  }
}

# Check whether a net's wire on Metal1 or Metal2 crosses a box of the bins
proc crosses_boxes {net bins bin_size} {
  upvar $bins boxes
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
        set layer [$via getBottomLayer]
      } else {
        set layer [$item cget -layer]
      }
      if {[$layer getRoutingLevel] > 2} {
        continue
      }
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
          if {![info exists boxes($bx,$by)]} {
            continue
          }
          foreach cell $boxes($bx,$by) {
            lassign $cell cx0 cy0 cx1 cy1
            if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

# Release the held nets whose wires cross a new cell
# A new cell stands on a free site, under wires of other nets on Metal1 and
# Metal2, which can block its pins. Such a net is routed again where it
# meets the cell, and every other net stays as it is. Trunks stay held.
# Returns the released nets.
proc release_crossing {block start_cells trunk_rule} {
  set dbu [$block getDbUnitsPerMicron]
  set bin_size [expr {10 * $dbu}]
  set margin [expr {$dbu / 5}]
  array set boxes {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
        lappend boxes($bx,$by) [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set crossing {}
  dict for {net type} $::held {
    if {[$net getNonDefaultRule] ne $trunk_rule && [crosses_boxes $net boxes $bin_size]} {
      lappend crossing $net
    }
  }
  foreach net $crossing {
    dict unset ::held $net
  }
  return $crossing
}
