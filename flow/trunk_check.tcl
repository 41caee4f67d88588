# Check the trunk stage's database with no net fixed
#
# The router's own count in the second session cannot see a marker between two
# fixed nets (run 016). This session reads the stage's database afresh, makes
# sure that no wire is fixed, and runs the detailed router's checker over the
# whole block. The stage fails on any marker. The checker reads the trunks'
# full width from their patches (fix_wire.tcl); without them it missed the 27
# Metal4 spacing errors at double-width trunk wires that failed sign-off in
# run 020, and it found markers within single trunk nets at short jogs that
# the layout does not have (run 022). A routing pass would not serve as this
# check: from a finished routing it routes every region again in its first
# iteration (318 markers where the checker finds 70, on the database of run
# 016).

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
# Every wide segment must already have its patch: one added here would
# mean that a router session ran beside a trunk that it read too narrow.
set patched 0
foreach name [dict keys $trunk_names] {
  incr patched [patch_wide [$trunk_block findNet $name]]
}
if {$patched > 0} {
  error "trunk_check: $patched wide trunk segments had no patch"
}
set check [check_block $::env(REPORTS_DIR)/5_trunk_check.rpt $trunk_names]
note_check "check with no net fixed" $check
if {[dict get $check total] > 0} {
  error "trunk_check: [dict get $check total] markers with no net fixed, see $::env(REPORTS_DIR)/5_trunk_check.rpt"
}
orfs_write_db $::env(RESULTS_DIR)/5_trunk.odb
close $trunk_report
