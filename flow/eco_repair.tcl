# Repair on the routed database

set eco_report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
source [file join [file dirname [info script]] eco_load.tcl]
set verdict [open $::env(RESULTS_DIR)/5_4_eco_verdict.txt]
lassign [read $verdict] setup hold slews loads
close $verdict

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
# Hold is repaired to 0.02 ns, since the ECO's timing read the fast corner's
# hold 8 ps apart from sign-off's on run 009. Only new and resized cells may
# move. The placed cells are locked around legalization and released after it.
remove_fillers
global_route -start_incremental
if {$slews > 0 || $loads > 0} {
  repair_design -slew_margin 0 -cap_margin 0 -verbose
}
if {$setup < 0 || $hold < 0} {
  repair_timing -setup -hold -setup_margin 0 -hold_margin 0.02 -skip_buffer_removal -verbose
}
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
global_route -end_incremental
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
set ::release_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
source $eco_dir/route_release.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the repaired database, then judge it
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract_corners 5_4_eco_after
misses "after"
close $eco_report
