# Timing repair of the patched layout

set eco_report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
source [file join [file dirname [info script]] .. flow eco_load.tcl]
set verdict [open $::env(RESULTS_DIR)/5_4_eco_verdict.txt]
lassign [read $verdict] setup hold slews loads
close $verdict

# Time with the judgement's extraction
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before_fast.spef

# Record the pins of every net, and hold the trunks
source [file join [file dirname [info script]] route_scope.tcl]
set start_pins [record_pins $eco_block]
set trunk_rule [$eco_block findNonDefaultRule clock_trunk]
set trunk_nets {}
set trunk_shapes {}
foreach net [$eco_block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule && [$net getWire] ne "NULL"} {
    fix_wire $net
    lappend trunk_nets $net
    dict set trunk_shapes [$net getName] [wire_ops $net]
  }
}
note "[llength $trunk_nets] trunk nets held as FIXED wires"
remove_fillers
set placed {}
set start_cells {}
foreach inst [$eco_block getInsts] {
  dict set placed [$inst getId] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set start_cells [$inst getName] 1
}

# Repair what sign-off would name
# Setup is repaired to the release's margin without new buffers, since
# rebuffering builds its trees from global routes, which the nets that the
# patch routed lack (RSZ-0074 in the ECO's trials, also after a global route
# of every net).
global_route -start_incremental

# Hold the release's cells at their size, and its nets unbuffered
# A resized release cell can move in legalization, and [frozen] placement
# allows no release cell to move, so only the ECO's own cells are sized and
# only the nets that they drive are buffered. The release's nets keep the
# fanout that sign-off passed, scan enables included.
set setup_target 0.12
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set held_cells {}
set held_nets {}
if {$slews > 0 || $loads > 0 || $setup < 0.1} {
  foreach inst [$eco_block getInsts] {
    if {![string match $prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  foreach net [$eco_block getNets] {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {($driver eq "NULL" || ![string match $prefix* [$driver getName]]) && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  note "[llength $held_cells] release cells held at their size, [llength $held_nets] release nets unbuffered"
}
if {$slews > 0 || $loads > 0} {
  repair_design -slew_margin 0 -cap_margin 0 -verbose
}
if {$setup < 0.1} {
  repair_timing -setup -setup_margin $setup_target -skip_buffer_removal -skip_buffering -verbose
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Give every endpoint the hold target
# As in the release's ECO, a delay cell goes in front of each endpoint
# under the target, beside its cell, for up to three rounds.
set hold_cell sg13g2_dlygate4sd1_1
set hold_prefix [expr {[info exists ::env(ECO_PREFIX)] ? "$::env(ECO_PREFIX)_hold" : "eco12_hold"}]
set hold_added 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [expr {$eco_hold_target - 1e-6}]] {
    set pin [get_property $path endpoint]
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
      continue
    }
    lappend short $pin
  }
  if {[llength $short] == 0} {
    break
  }
  note "hold round $round: [llength $short] endpoints under [format %.3f $eco_hold_target] ns"
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    incr hold_added
    note "  hold cell ${hold_prefix}_$hold_added at [get_full_name $pin]"
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name ${hold_prefix}_$hold_added -net_name ${hold_prefix}_net_$hold_added
  }
}
note "$hold_added delay cells added for hold"
set locked {}
foreach inst [$eco_block getInsts] {
  set id [$inst getId]
  if {[dict exists $placed $id] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $placed $id] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changed cells
set added 0
set changed 0
foreach inst [$eco_block getInsts] {
  set id [$inst getId]
  if {![dict exists $placed $id]} {
    incr added
  } elseif {[dict get $placed $id] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  }
}
note "$added cells added, $changed cells resized or moved"

# Route only the nets whose pins changed
# Every other net is held, apart from those whose wires cross a new cell.
global_route -end_incremental -verbose
set rerouted {}
foreach net [changed_nets $eco_block $start_pins] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    error "eco: the repair changed the pins of the trunk net [$net getName]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
note "[llength $rerouted] nets routed again"
select_held $eco_block $rerouted
set crossing [release_crossing $eco_block $start_cells $trunk_rule]
note "[llength $crossing] nets released, their wires on Metal1 and Metal2 cross a new cell"
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
hold_nets
detailed_route {*}$::all_args
release_nets
set trunk_stage eco
set trunk_report $eco_report
source $eco_dir/trunk_log.tcl
note "router: [markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt] markers"

# Repair antennas with the trunks held
foreach net $trunk_nets {
  fix_wire $net ROUTED
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  foreach net [changed_nets $eco_block $start_pins] {
    if {[$net getNonDefaultRule] eq $trunk_rule} {
      error "eco: the antenna repair changed the pins of the trunk net [$net getName]"
    }
    dict unset held $net
  }
  foreach net $trunk_nets {
    fix_wire $net FIXED
  }
  hold_nets
  detailed_route {*}$::all_args
  release_nets
  foreach net $trunk_nets {
    fix_wire $net ROUTED
  }
  incr antenna_rounds
  note "antenna round $antenna_rounds: [markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt] markers"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Stop on any marker, open net or moved trunk
set left [markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {$left > 0} {
  error "eco: $left routing markers remain, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}
check_wires $trunk_nets
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
set moved 0
foreach net $trunk_nets {
  if {[wire_ops $net] ne [dict get $trunk_shapes [$net getName]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco: $moved trunk nets changed their wires"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database, then judge it
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract_corners 5_4_eco_after
lassign [misses "after"] setup hold slews loads
if {$setup < 0.1 || $hold < $eco_hold_target} {
  note [format "under the release's margins after the repair: setup %.3f ns against 0.100, hold %.3f ns against %.3f" \
    $setup $hold $eco_hold_target]
}
close $eco_report
if {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0} {
  file delete $::env(RESULTS_DIR)/5_4_eco.odb
  error "eco: misses remain after the repair"
}
