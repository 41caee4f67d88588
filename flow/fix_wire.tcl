# Fixed wires

# Decode a net's wire into a list of steps
proc wire_ops {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "wire_ops: [$net getName] has no wire"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend ops [list path [$decoder getLayer] $rule]
      }
      1 - 2 - 3 {
        set layer [$decoder getLayer]
        set value [$decoder getJunctionValue]
        set rule ""
        if {[$decoder peek] == 11} {
          $decoder next
          set rule [$decoder getRule]
        }
        lappend ops [list [lindex {x junction short vwire} $op] $layer $rule $value]
      }
      4 {
        lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      }
      5 {
        lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
      }
      7 {
        lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      }
      8 {
        # Read the patch from the wire, since its decoder call has no Tcl form
        set index [$decoder getJunctionId]
        set deltas {}
        foreach offset {0 1 2 3} {
          lappend deltas [$wire getData [expr {$index + $offset}]]
        }
        lappend ops [list rect {*}$deltas]
      }
      9 {
        lappend ops [list iterm [$decoder getITerm]]
      }
      10 {
        lappend ops [list bterm [$decoder getBTerm]]
      }
      11 {
        error "wire_ops: unexpected rule in [$net getName]"
      }
      12 {
        break
      }
      default {
        error "wire_ops: unknown wire opcode $op in [$net getName]"
      }
    }
  }
  return $ops
}

# Find the turns that end in an extended point
# The router's reader misses a turn when the point after it carries an
# extension, and then reads a diagonal segment (DRT-1010). The steps are
# walked as the reader walks them, with a via's place as the start of a run.
proc extension_turns {ops} {
  set turns {}
  set run {}
  foreach item $ops {
    switch [lindex $item 0] {
      path - junction - short - vwire {
        set run {}
      }
      point - point_ext {
        set point [lrange $item 2 3]
        if {[lindex $item 0] eq "point_ext" && [llength $run] >= 2} {
          lassign [lindex $run end-1] x0 y0
          lassign [lindex $run end] x1 y1
          lassign $point x2 y2
          if {($x0 == $x1) != ($x1 == $x2)} {
            lappend turns [lindex $item 1]
          }
        }
        lappend run $point
      }
      via - tech_via {
        if {[llength $run] > 0} {
          set run [list [lindex $run end]]
        }
      }
    }
  }
  return $turns
}

# Write a net's wire again as FIXED or ROUTED
# The detailed router leaves a FIXED wire as it is. A turn that ends in an
# extended point starts a new path at the turn, so that the router reads it.
# Patches, given as layers and boxes, are added at the end, each as a path of
# one point with a rectangle around it (see patch_wide).
proc fix_wire {net {type FIXED} {patches {}}} {
  set wire [$net getWire]
  set ops [wire_ops $net]
  set splits [extension_turns $ops]
  set layer ""
  set rule ""
  set last {}
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set ids {}
  foreach item $ops {
    set kind [lindex $item 0]
    switch $kind {
      path {
        lassign $item kind layer rule
        if {$rule eq ""} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction - short - vwire {
        lassign $item kind layer rule value
        set junction [dict get $ids $value]
        set command [dict get {junction newPath short newPathShort vwire newPathVirtualWire} $kind]
        if {$kind eq "junction"} {
          if {$rule eq ""} {
            $encoder newPath $junction $type
          } else {
            $encoder newPath $junction $type $rule
          }
        } elseif {$rule eq ""} {
          $encoder $command $junction $layer $type
        } else {
          $encoder $command $junction $layer $type $rule
        }
      }
      point {
        lassign $item kind old x y
        dict set ids $old [$encoder addPoint $x $y]
        set last [list $x $y]
      }
      point_ext {
        lassign $item kind old x y extension
        if {$old in $splits} {
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type $rule
          }
          $encoder addPoint {*}$last
        }
        dict set ids $old [$encoder addPoint $x $y $extension]
        set last [list $x $y]
      }
      via - tech_via {
        lassign $item kind old via
        if {$kind eq "via"} {
          dict set ids $old [$encoder addVia $via]
        } else {
          dict set ids $old [$encoder addTechVia $via]
        }
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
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
  foreach patch $patches {
    lassign $patch layer x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    $encoder newPath $layer $type
    $encoder addPoint $x $y
    $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
  }
  $encoder end
  $net setWireType $type
}

# Wide wires as the router reads them
# The detailed router reads each wire segment of a database at its layer's
# minimum width, whatever the segment's non-default rule. A fixed trunk wire
# of double width is thus 0.10 um narrower on each side to the router and to
# its checker than in the layout: run 020 failed sign-off on 27 Metal4
# spacing errors at such wires, which neither had reported. Sign-off's routing
# check writes each such segment as a minimum-width path plus a full-width
# rectangle. patch_wide gives each wide segment of a net a rectangle of its
# own, a patch in the router's terms, that covers the segment exactly, so
# that the router and its checker see the full width and the layout stays as
# it is.

# List the wire shapes of a net that are wider than their layer's rule
# Each item is a layer and a box.
proc wide_shapes {net} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [$item cget -layer]
      set width [$layer getWidth]
      if {min([$shape getDX], [$shape getDY]) > $width} {
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# List the patches that a net's wire already has, as layers and boxes
proc wire_patches {ops} {
  set patches {}
  set layer ""
  set last {}
  foreach item $ops {
    switch [lindex $item 0] {
      path - junction - short - vwire {
        set layer [lindex $item 1]
      }
      point - point_ext {
        set last [lrange $item 2 3]
      }
      via - tech_via {
        set via [lindex $item 2]
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
      rect {
        lassign $last x y
        lassign [lrange $item 1 end] dx1 dy1 dx2 dy2
        lappend patches [list $layer [expr {$x + min($dx1, $dx2)}] [expr {$y + min($dy1, $dy2)}] \
          [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
      }
    }
  }
  return $patches
}

# Give each wide segment of a net a patch of its size
# A segment that already has one keeps it, so the step can run on a net
# twice. Returns the number of patches added.
proc patch_wide {net} {
  if {[$net getWire] eq "NULL"} {
    return 0
  }
  set have {}
  foreach patch [wire_patches [wire_ops $net]] {
    dict set have $patch 1
  }
  set add {}
  foreach shape [wide_shapes $net] {
    if {![dict exists $have $shape]} {
      lappend add $shape
    }
  }
  if {[llength $add] > 0} {
    fix_wire $net [$net getWireType] $add
  }
  return [llength $add]
}
