# Closure ECO on the routed database

set eco_report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
source [file join [file dirname [info script]] eco_load.tcl]

# Judge the routed database
# A clean database is passed on as a copy of the trunk stage's file. Otherwise
# the repair runs in a session of its own on a fresh read of that file.
extract_corners 5_4_eco_before
lassign [misses "before"] setup hold slews loads
set verdict [open $::env(RESULTS_DIR)/5_4_eco_verdict.txt w]
puts $verdict [list $setup $hold $slews $loads]
close $verdict
if {$setup >= 0 && $hold >= $eco_hold_target && $slews == 0 && $loads == 0} {
  note "nothing to repair, the routed database is passed on as it is"
  file copy -force $::env(RESULTS_DIR)/5_trunk.odb $::env(RESULTS_DIR)/5_4_eco.odb
} else {
  note "repair needed, see the repair session"
}
close $eco_report
