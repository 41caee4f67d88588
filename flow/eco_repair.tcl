# Repair on the routed database

set eco_report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
source [file join [file dirname [info script]] eco_load.tcl]
set verdict [open $::env(RESULTS_DIR)/5_4_eco_verdict.txt]
lassign [read $verdict] setup hold slews loads
close $verdict

# Time with the judgement's extraction
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before_fast.spef

# Hold the trunk wiring
# The trunk wires stay fixed, so that no trunk moves under the repair.
set fixed 0
set trunk_rule [$eco_block findNonDefaultRule clock_trunk]
foreach net [$eco_block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule && [$net getWire] ne "NULL"} {
    fix_wire $net
    incr fixed
  }
}
note "$fixed trunk nets held as FIXED wires"

# Record the placement and the connections
# The fill goes first, since new cells take the numbers of removed ones.
remove_fillers
set placed {}
foreach inst [$eco_block getInsts] {
  dict set placed [$inst getId] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins {}
foreach net [$eco_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getId]
  }
  dict set pins [$net getId] [lsort -integer $terms]
}

# Repair what sign-off would name
# Hold is repaired to the ECO's hold target (eco_load.tcl). Only new and
# resized cells may move. The placed cells are locked around legalization and
# released after it.
global_route -start_incremental
if {$slews > 0 || $loads > 0} {
  repair_design -slew_margin 0 -cap_margin 0 -verbose
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
}

# Give every endpoint the hold target
# repair_timing -hold inserted no buffer on the routing of run 014 (RSZ-0064,
# 158 endpoints under the target, run 019), so a delay cell is put in front
# of each endpoint under the target, beside its cell, and the endpoints are
# timed again, up to three rounds. A pin that gains a delay cell must keep
# its setup slack; the judgement after the route checks that.
set hold_cell sg13g2_dlygate4sd1_1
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
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [list \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
      -buffer_name eco_hold_$hold_added -net_name eco_hold_net_$hold_added
  }
}
note "$hold_added delay cells added for hold"
set locked {}
foreach inst [$eco_block getInsts] {
  if {[dict exists $placed [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Count the changed cells
# A repair that changes a clock net's pins would move an arrival, so it stops
# the ECO.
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
foreach net [$eco_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getId]
  }
  if {[dict get $pins [$net getId]] ne [lsort -integer $terms]} {
    error "eco: the repair changed the pins of the clock net [$net getName]"
  }
}
note "$added cells added, $changed cells resized or moved"

# Route every other net again
# The detailed router does not settle on a routed database that it reads back.
# Trials on run 009 stayed at 216,000 violations with the signal wires kept,
# and at about 600 with the leaf clock wires held fixed as well. Every wire
# but the trunks' is therefore removed, and those nets are routed again from
# their guides. The leaf clock nets move with them, and the timing after the
# ECO is measured on the new wires.
global_route -end_incremental -verbose
set rerouted 0
foreach net [$eco_block getNets] {
  if {[$net getWire] eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] eq $trunk_rule} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
note "$rerouted nets routed again"
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$::all_args
set trunk_stage eco
set trunk_report $eco_report
source $eco_dir/trunk_log.tcl
note "router: [markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt] markers"

# Repair antennas with the trunks held
# The antenna checker cannot read a FIXED wire (ANT-0016), so the trunks are
# ordinary wires while it runs, and fixed again while the router runs. A
# router call after the first one in a session leaves a net that it may
# move, and whose guides are spent, with no wire at all: in release run 020's
# first try this took all 351 trunk nets, which an earlier version of this
# step released for the antenna round.
set trunk_nets {}
foreach net [$eco_block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule && [$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}
foreach net $trunk_nets {
  fix_wire $net ROUTED
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  foreach net $trunk_nets {
    fix_wire $net FIXED
  }
  detailed_route {*}$::all_args
  foreach net $trunk_nets {
    fix_wire $net ROUTED
  }
  incr antenna_rounds
  note "antenna round $antenna_rounds: [markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt] markers"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Stop on any marker or open net
set left [markers $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {$left > 0} {
  error "eco: $left routing markers remain, see $::env(REPORTS_DIR)/5_4_eco_drc.rpt"
}
check_wires $trunk_nets
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database, then judge it
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract_corners 5_4_eco_after
lassign [misses "after"] setup hold slews loads
close $eco_report
if {$setup < 0 || $hold < 0 || $slews > 0 || $loads > 0} {
  file delete $::env(RESULTS_DIR)/5_4_eco.odb
  error "eco: misses remain after the repair"
}
