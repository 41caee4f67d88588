# Other nets routed around the fixed trunks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_trunk_pass.odb 5_1_grt.sdc
source [file join [file dirname [info script]] fix_wire.tcl]
set trunk_block [ord::get_db_block]
set trunk_report [open $::env(REPORTS_DIR)/5_trunk.rpt a]
set trunk_stage trunk_others
source [file join [file dirname [info script]] trunk_log.tcl]

# Fix the trunks and clear the other wires
# Every trunk wire is written again as FIXED, so that the router reads it as
# fixed. Any other signal wire is removed, and the router routes those nets
# from their guides. Routing them from their guides converged where repairing
# them in place around the trunks stopped at 141 markers (run 015).
set rule [$trunk_block findNonDefaultRule clock_trunk]
set trunk_nets {}
set cleared 0
foreach net [$trunk_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getNonDefaultRule] eq $rule} {
    if {[$net getWire] eq "NULL"} {
      error "trunk_others: the trunk net [$net getName] has no wire"
    }
    fix_wire $net FIXED
    lappend trunk_nets $net
  } else {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    # The trunk pass marked these nets FIXED, which the antenna checker
    # refuses (ANT-0016) once the router has given them new wires.
    $net setWireType ROUTED
  }
}
note "[llength $trunk_nets] trunk nets fixed, $cleared other wires cleared"

# Route the other nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set route_args [list -no_pin_access -or_seed $::env(OR_SEED) -verbose 1 -droute_end_iter 64 \
  -output_drc $::env(REPORTS_DIR)/5_trunk_drc.rpt]
detailed_route {*}$route_args
note "other nets: [markers $::env(REPORTS_DIR)/5_trunk_drc.rpt] markers"

# Repair antennas
# The antenna checker cannot read a FIXED wire (ANT-0016), so the trunks are
# ordinary wires while it runs.
foreach net $trunk_nets {
  fix_wire $net ROUTED
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  # The diodes need guides, which the global router adds in its incremental
  # mode on the guides of the database.
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  foreach net $trunk_nets {
    fix_wire $net FIXED
  }
  # The diodes need pin access, so the router finds it again this time.
  detailed_route {*}[lsearch -all -inline -not -exact $route_args -no_pin_access]
  foreach net $trunk_nets {
    fix_wire $net ROUTED
  }
  incr antenna_rounds
  note "antenna round $antenna_rounds: [markers $::env(REPORTS_DIR)/5_trunk_drc.rpt] markers"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_trunk_antennas.log

# Stop on any marker or open net
set left [markers $::env(REPORTS_DIR)/5_trunk_drc.rpt]
if {$left > 0} {
  error "trunk_others: $left routing markers remain, see $::env(REPORTS_DIR)/5_trunk_drc.rpt"
}
if {![design_is_routed]} {
  error "trunk_others: the design has unrouted nets"
}

# Place the fill
filler_placement $::env(FILL_CELLS)
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_trunk_routed.odb
close $trunk_report
