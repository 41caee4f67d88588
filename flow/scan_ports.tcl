# Scan port buffers

# Buffer every scan port
# The chains reach the scan ports only after placement, when the flow's own
# port buffers are in place, so each scan port gets a buffer here, placed at
# its pin. A port that already meets a single buffer keeps it.
set ports_block [ord::get_db_block]
set ports_dbu [$ports_block getDbUnitsPerMicron]
set ports_master [[ord::get_db] findMaster sg13g2_buf_4]
set ports_count 0
foreach bterm [$ports_block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_in*" $name] && ![string match "scan_out*" $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan ports: $name has no net"
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match "sg13g2_buf_*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set core [$ports_block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$ports_master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$ports_master getHeight], [$box yMin]))}]
  set buffer_name "scan_port_buffer_$ports_count"
  set buffer [odb::dbInst_create $ports_block $ports_master $buffer_name]
  set inner_net [odb::dbNet_create $ports_block "scan_port_net_$ports_count"]

  # Put the buffer between the port and the logic
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
  } else {
    $bterm disconnect
    $bterm connect $inner_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan ports: $name gets $buffer_name"
  incr ports_count
}
puts "scan ports: $ports_count scan ports buffered"
