# Trunk nets in routing violations

# Find the trunk nets that the router left in violations
# A fixed trunk via stack can sit where a neighbouring pin needs its only
# access, which leaves a short that no iteration can mend (run 010). Those
# trunk nets are released and the router runs once more.
set release_block [ord::get_db_block]
set release_rule [$release_block findNonDefaultRule clock_trunk]
set release_file $::env(REPORTS_DIR)/5_route_drc.rpt
if {[info exists ::release_report]} {
  set release_file $::release_report
}
set released {}
if {[file exists $release_file]} {
  set handle [open $release_file]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set net [$release_block findNet $name]
      if {$net ne "NULL" && [$net getNonDefaultRule] eq $release_rule && $net ni $released} {
        lappend released $net
      }
    }
  }
  close $handle
}
puts "route_release: [llength $released] trunk nets in routing violations"

# Route the released nets again
# Their wires stay as the starting point, so the router only moves them where
# a violation is.
source [file join [file dirname [info script]] fix_wire.tcl]
if {[llength $released] > 0} {
  foreach net $released {
    puts "route_release: [$net getName]"
    fix_wire $net ROUTED
  }
  detailed_route {*}$::all_args
}

# Write the trunks back as ordinary wires
# The antenna checker cannot read a FIXED wire (ANT-0016), and the later
# stages need none.
foreach net [$release_block getNets] {
  if {[$net getNonDefaultRule] eq $release_rule && [$net getWire] ne "NULL"} {
    fix_wire $net ROUTED
  }
}

# Repair antennas
# The flow's own repair after detailed routing runs ahead of this hook, where
# the trunks are still fixed, so it is skipped and repeated here.
set antenna_limit 5
if {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_DRT)] && $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) ne ""} {
  set antenna_limit $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $antenna_limit} {
  repair_antennas
  detailed_route {*}$::all_args
  incr antenna_rounds
}
puts "route_release: $antenna_rounds rounds of antenna repair"
