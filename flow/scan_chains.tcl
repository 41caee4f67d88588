# Scan chain stitching

set chain_block [ord::get_db_block]
set chain_dbu [$chain_block getDbUnitsPerMicron]

# Trace a register's clock back to its port
# Clock gates and buffers pass the clock on from their clock input.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

# Find the net on a port, making one if the port is unread
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Find the pins that a net reaches, through buffers
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Sort the scan flops by domain
set domain_of {}
set scan_flops {}
foreach inst [$chain_block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    dict set domain_of $inst [clock_port $inst]
  }
}

# Keep each synchronizer's first stage ahead of its second
# A first stage takes its data from a port, a tie cell or a register of
# another domain and feeds only the next register of its own domain, on
# either side through any buffers that placement has added. Its output must
# reach nothing else, so the chain goes straight on to that register and
# never ends on the first stage.
set follower {}
set led {}
foreach inst $scan_flops {
  set output_net [[$inst findITerm Q] getNet]
  if {$output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    continue
  }
  set loads {}
  foreach iterm [loads_through_buffers $output_net] {
    if {[[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    continue
  }
  set next [[lindex $loads 0] getInst]
  if {![dict exists $domain_of $next] || [dict get $domain_of $next] ne [dict get $domain_of $inst]} {
    continue
  }
  set source_net [[$inst findITerm D] getNet]
  set foreign 0
  for {set depth 0} {$depth < 8 && $source_net ne "NULL"} {incr depth} {
    if {[llength [$source_net getBTerms]] > 0} {
      set foreign 1
      break
    }
    set source "NULL"
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      break
    }
    set source_master [[$source getMaster] getName]
    if {[string match "*tie*" $source_master]} {
      set foreign 1
    } elseif {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} {
      set foreign 1
    }
    if {![string match "sg13g2_buf_*" $source_master]} {
      break
    }
    set source_net [[$source findITerm A] getNet]
  }
  if {$foreign && ![dict exists $led $next]} {
    dict set follower $inst $next
    dict set led $next $inst
  }
}

# Group the flops into units that stay together
# A unit is a register alone or a synchronizer's stages in order, placed
# where its first register is.
set units {}
foreach inst $scan_flops {
  if {[dict exists $led $inst]} {
    continue
  }
  set members [list $inst]
  set current $inst
  while {[dict exists $follower $current]} {
    set current [dict get $follower $current]
    lappend members $current
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $chain_dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $chain_dbu}]
  dict lappend units [dict get $domain_of $inst] [list $x $y $members]
}
puts "scan: [dict size $follower] synchronizer stages kept in order"

# Split each domain into chains by location
# core_clk gets six chains side by side from west to east. Each chain runs
# north through the west half of its strip and back south through the east
# half, in bands of 40 um that alternate direction, so that both ends come
# near the scan pins on the south edge.
set chain_domains {core_clk {0 1 2 3 4 5} rx_clk {6} apb_pclk {7}}
set band 40.0
set test_mode_net [port_net $chain_block test_mode]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set chain_report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach {domain chains} $chain_domains {
  if {![dict exists $units $domain]} {
    error "scan: no scan flops in $domain"
  }
  set domain_units [lsort -real -index 0 [dict get $units $domain]]
  set total 0
  foreach unit $domain_units {
    incr total [llength [lindex $unit 2]]
  }
  set per_chain [expr {double($total) / [llength $chains]}]
  set strips {}
  set strip {}
  set count 0
  set strip_index 0
  foreach unit $domain_units {
    lappend strip $unit
    incr count [llength [lindex $unit 2]]
    if {$count >= ($strip_index + 1) * $per_chain && $strip_index < [llength $chains] - 1} {
      lappend strips $strip
      set strip {}
      incr strip_index
    }
  }
  lappend strips $strip

  foreach chain $chains strip $strips {
    # Order the strip as a loop from the south edge and back
    set strip_x [lsort -real [lmap unit $strip {lindex $unit 0}]]
    set middle [lindex $strip_x [expr {[llength $strip_x] / 2}]]
    set going {}
    set coming {}
    foreach unit $strip {
      lassign $unit x y
      set row [expr {int($y / $band)}]
      if {$x < $middle} {
        lappend going [list [expr {$row % 2 ? -$x : $x}] $row $unit]
      } else {
        lappend coming [list [expr {$row % 2 ? $x : -$x}] $row $unit]
      }
    }
    set going [lsort -integer -index 1 [lsort -real -index 0 $going]]
    set coming [lsort -integer -decreasing -index 1 [lsort -real -index 0 $coming]]
    set ordered {}
    foreach entry [concat $going $coming] {
      lappend ordered {*}[lindex $entry 2 2]
    }

    # Stitch from scan_in through every flop
    set net [port_net $chain_block "scan_in\[$chain\]"]
    foreach inst $ordered {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      puts $chain_report "$chain [$inst getName]"
      set net [[$inst findITerm Q] getNet]
    }

    # Gate scan_out with test_mode
    # scan_out then stays low in functional mode instead of following the
    # last register of its chain.
    set out_port [$chain_block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    set out_net [odb::dbNet_create $chain_block "scan_chain_out_$chain"]
    $out_port connect $out_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[llength [$old_net getITerms]] == 1 && [string match "*tie*" [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set gate [odb::dbInst_create $chain_block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm X] connect $out_net
    set pin_box [$out_port getBBox]
    set core [$chain_block getCoreArea]
    set gate_x [expr {max([$core xMin], min([$core xMax] - [$and_master getWidth], [$pin_box xMin]))}]
    $gate setLocation $gate_x [$core yMin]
    $gate setPlacementStatus PLACED
    puts "scan: chain $chain in $domain, [llength $ordered] flops"
  }
}
close $chain_report

# Buffer the scan ports
source [file join [file dirname [info script]] scan_ports.tcl]
