# Report lines of the trunk stage
# Each session sets ::trunk_stage to its name and opens ::trunk_report first.

# Log a line to the console and the report
proc note {text} {
  puts "$::trunk_stage: $text"
  puts $::trunk_report $text
  flush $::trunk_report
}

# Count the markers of a router report
proc markers {file_name} {
  if {![file exists $file_name]} {
    error "$::trunk_stage: the router wrote no report $file_name"
  }
  set handle [open $file_name]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Check the whole block with the detailed router's checker
# The checker reads every wire, fixed or not, and writes its markers to a
# file. Each marker is sorted by its sources. One that names a net outside the
# trunk set can be cleared by routing that net again. One between trunk nets,
# or between a trunk net and a cell or the grid, can only be cleared by moving
# a trunk. One within a single net is the checker's reading of a wide wire's
# short jog (see trunk_check.tcl). Returns a dict with the count of each
# class, the markers within one net, the markers that only a trunk can clear,
# and the trunk nets that those name.
proc check_block {file_name trunk_names} {
  drt::check_drc -output_file $file_name
  if {![file exists $file_name]} {
    error "$::trunk_stage: the checker wrote no report $file_name"
  }
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  set result [dict create total 0 other 0 trunk 0 within 0 named {} classes {}]
  set count [regexp -all -line {^\s*violation type:} $text]
  foreach {- type sources layer} [regexp -all -inline -line \
      {violation type: (.*)\n\s*srcs:(.*)\n\s*bbox = .* on Layer (\S+)} $text] {
    set trunks {}
    set others 0
    set objects 0
    # The sources are split at blanks, not read as a Tcl list, which would
    # drop the backslashes of an escaped bus index and miss the net.
    foreach source [regexp -all -inline {\S+} $sources] {
      set net NULL
      if {[string match net:* $source]} {
        set net [[ord::get_db_block] findNet [string range $source 4 end]]
      }
      if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        # A supply net is part of the grid, which no session moves.
        incr objects
      } elseif {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $trunk_names $name]} {
          lappend trunks $name
        } else {
          incr others
        }
      } else {
        incr objects
      }
    }
    if {$others > 0} {
      set class "other net"
      dict incr result other
      if {$others == 1 && $objects == 0 && [llength $trunks] == 0} {
        set class "within another net"
        dict incr result within
      }
    } elseif {[llength $trunks] == 0} {
      set class "cell or grid"
      dict incr result other
    } else {
      if {[llength [lsort -unique $trunks]] > 1} {
        set class "trunk and trunk"
      } elseif {$objects > 0} {
        set class "trunk and cell or grid"
      } else {
        set class "within a trunk"
        dict incr result within
      }
      if {$class ne "within a trunk"} {
        dict incr result trunk
        dict set result named [lsort -unique [concat [dict get $result named] $trunks]]
      }
    }
    dict incr result total
    dict update result classes classes {
      dict incr classes "$class, $layer"
    }
  }
  if {[dict get $result total] != $count} {
    error "$::trunk_stage: $count markers in $file_name, [dict get $result total] read"
  }
  return $result
}

# Log a check's markers by class and layer
proc note_check {label result} {
  note "$label: [dict get $result total] markers, [dict get $result trunk] that only a trunk can clear"
  dict for {class count} [dict get $result classes] {
    note "  $class: $count"
  }
}

# Stop when a net of a list has no wire
# The checker reads only the wires that are there, so a net that the router
# left without one would pass it.
proc check_wires {nets} {
  set missing {}
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "$::trunk_stage: [llength $missing] nets without a wire: [lrange $missing 0 9]"
  }
}
