# Clock trunks moved onto Metal4 and Metal5 on the routed database
#
# The detailed router keeps no layer range for one net, so it joins
# neighbouring trunk buffers by Metal2 and Metal3 runs (run 009). Routing the
# trunks first and fixing them left shorts at via stacks that the router could
# not clear (run 010). This stage starts from the finished routing instead.
# Here, every trunk net is routed again on Metal4 and Metal5 alone, around
# every other wire held fixed, so that the trunk via stacks avoid the pin
# access of the routed neighbours. In a second session (flow/trunk_others.tcl),
# the trunks are fixed and every other net is routed again from its guides
# around them (run 015).
#
# All trunks are routed together (run 022). Holding the trunks that already
# lay on Metal4 and Metal5 and routing only the others left markers between
# a routed trunk and a held one, which only a further session could clear:
# 24, then 2, after two sessions, the second of which took 35 minutes in the
# router's stubborn-tile iterations.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source [file join [file dirname [info script]] fix_wire.tcl]
set trunk_block [ord::get_db_block]
set trunk_tech [ord::get_db_tech]
set trunk_report [open $::env(REPORTS_DIR)/5_trunk.rpt a]
set trunk_stage trunk_reroute
source [file join [file dirname [info script]] trunk_log.tcl]

# Tell whether a net has wire below Metal4 away from its pins
# Pin access is a via, or a segment with both ends within one row of one pin
# of the net, as the trunk report counts it. Any other segment on Metal1 to
# Metal3 is wire that the trunk rule wants on Metal4 or Metal5.
proc low_wire {net lowest_level window} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
          [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      set next_x [$point getX]
      set next_y [$point getY]
      if {![[$shape cget -shape] isVia] && [[$shape cget -layer] getRoutingLevel] < $lowest_level
          && ($next_x != $x || $next_y != $y)} {
        set access 0
        foreach box $boxes {
          lassign $box left bottom right top
          if {min($x, $next_x) >= $left && max($x, $next_x) <= $right
              && min($y, $next_y) >= $bottom && max($y, $next_y) <= $top} {
            set access 1
            break
          }
        }
        if {!$access} {
          return 1
        }
      }
      set x $next_x
      set y $next_y
    }
  }
  return 0
}

# Write every routed wire of a list again as FIXED or ROUTED
proc set_wires {nets type} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      fix_wire $net $type
    }
  }
}

# Sort the nets
set rule [$trunk_block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "trunk_reroute: the clock_trunk rule is missing"
}
set lowest_level [[$trunk_tech findLayer Metal4] getRoutingLevel]
set window [[[lindex [$trunk_block getRows] 0] getSite] getHeight]
set trunk_nets {}
set low 0
set other_nets {}
foreach net [$trunk_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] eq $rule} {
    lappend trunk_nets $net
    incr low [low_wire $net $lowest_level $window]
  } else {
    lappend other_nets $net
  }
}
note "[llength $trunk_nets] trunk nets, $low with wire below Metal4, [llength $other_nets] other routed nets"
if {[llength $trunk_nets] == 0} {
  error "trunk_reroute: no routed net carries the clock_trunk rule"
}

# Route every trunk on Metal4 and Metal5
# Every other wire is held as FIXED, so that the router moves only the
# trunks. With Metal4 and Metal5 as the only routing layers, each trunk pin is
# reached by a via stack. The run takes the pin access points of the routing
# stage. The router stops after its iteration 6: most markers that remain lie
# against wires that the second session removes, and iteration 7 is the
# router's first on stubborn tiles, which had reached 30% after 13 minutes
# when it was stopped (run 018).
set_wires $other_nets FIXED
foreach net $trunk_nets {
  odb::dbWire_destroy [$net getWire]
}
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
set route_args [list -no_pin_access -or_seed $::env(OR_SEED) -droute_end_iter 6 -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_trunk_pass_drc.rpt]
detailed_route {*}$route_args
note "trunk pass: [markers $::env(REPORTS_DIR)/5_trunk_pass_drc.rpt] markers after iteration 6"
check_wires $trunk_nets

# Give the wide trunk segments their patches
# From here on, every router and checker session reads the trunks' full
# width (fix_wire.tcl).
set patched 0
foreach net $trunk_nets {
  incr patched [patch_wide $net]
}
note "$patched patches on the wide segments of [llength $trunk_nets] trunk nets"

# Check for markers that only a trunk can clear
# The second session fixes every trunk, and the router does not report a
# marker between two fixed nets (run 016). So this session must end with no
# marker between trunk nets, or between a trunk and a cell or the grid. The
# checker reads the whole block. Markers against other nets are left to the
# second session, which routes those nets again.
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}
set check [check_block $::env(REPORTS_DIR)/5_trunk_pass_check.rpt $trunk_names]
note_check "trunk pass check" $check
if {[dict get $check trunk] > 0} {
  error "trunk_reroute: [dict get $check trunk] markers that only a trunk can clear, see $::env(REPORTS_DIR)/5_trunk_pass_check.rpt"
}

# Write the trunk pass
# The second session reads this database. Repairing the other nets in place
# around the fixed trunks, in this session, stopped at 141 markers (run 015).
orfs_write_db $::env(RESULTS_DIR)/5_trunk_pass.odb
close $trunk_report
exit
