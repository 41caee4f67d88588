# Check the trunk stage's database with no net fixed
#
# The router's own count in the second session cannot see a marker between two
# fixed nets (run 016). This session reads the stage's database afresh, makes
# sure that no wire is fixed, and runs the detailed router's checker over the
# whole block. The stage fails on any marker between two nets, or between a
# net and a cell, a pin or the grid. A marker within one net is counted and
# listed, but passes: the checker reads a wide trunk wire's short jog, as the
# database holds it, as a spacing error within the net, while the layout is
# one shape there (the kit's rule deck finds nothing at such places in run
# 016, and run 014, which signed off, has one). A routing pass would not serve
# as this check: from a finished routing it routes every region again in its
# first iteration (318 markers where the checker finds 70, on the database of
# run 016).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_trunk_routed.odb 5_1_grt.sdc
source [file join [file dirname [info script]] fix_wire.tcl]
set trunk_block [ord::get_db_block]
set trunk_report [open $::env(REPORTS_DIR)/5_trunk.rpt a]
set trunk_stage trunk_check
source [file join [file dirname [info script]] trunk_log.tcl]

set fixed 0
foreach net [$trunk_block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} {
    fix_wire $net ROUTED
    incr fixed
  }
}
note "$fixed fixed wires written again as ordinary ones"
set rule [$trunk_block findNonDefaultRule clock_trunk]
set trunk_names {}
foreach net [$trunk_block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    dict set trunk_names [$net getName] 1
  }
}
set check [check_block $::env(REPORTS_DIR)/5_trunk_check.rpt $trunk_names]
note_check "check with no net fixed" $check
set within [dict get $check within]
set failing [expr {[dict get $check total] - $within}]
note "$failing markers between two nets or a net and a cell or the grid, $within within one net"
if {$failing > 0} {
  error "trunk_check: $failing markers with no net fixed, see $::env(REPORTS_DIR)/5_trunk_check.rpt"
}
orfs_write_db $::env(RESULTS_DIR)/5_trunk.odb
close $trunk_report
