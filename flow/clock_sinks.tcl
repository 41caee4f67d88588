# Clock sinks on inner tree nets

# Give each register on an inner tree net a buffer of its own
# The tree builder leaves a few registers on nets that also drive leaf buffers
# up to 260 um away. Their clock pins then see the slew of the long net (360 ps
# at the typical corner in the first routed run, against 150 ps). A buffer of
# the same cell as the net's leaf buffers, placed at the register, gives it
# the latency and the slew of a leaf. Dummy loads, whose outputs are open, are
# not leaf buffers.
set sinks_block [ord::get_db_block]
set sinks_nets {}
foreach net [$sinks_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set tree_master ""
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set tree_master [$master getName]
        }
      }
    } elseif {[$master isBlock] || [regexp {^sg13g2_s?lgcp_} [$master getName]]} {
      continue
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {$tree_master ne "" && [llength $registers] > 0} {
    lappend sinks_nets [list $net $tree_master $registers]
  }
}

set sinks_count 0
foreach entry $sinks_nets {
  lassign $entry net tree_master registers
  foreach iterm $registers {
    set inst [$iterm getInst]
    set buffer [odb::dbInst_create $sinks_block [[ord::get_db] findMaster $tree_master] "clkbuf_sink_$sinks_count"]
    set sink_net [odb::dbNet_create $sinks_block "clknet_sink_$sinks_count"]
    $sink_net setSigType CLOCK
    $iterm disconnect
    $iterm connect $sink_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sink_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock sinks: [$inst getName] on [$net getName] gets $tree_master clkbuf_sink_$sinks_count"
    incr sinks_count
  }
}
puts "clock sinks: $sinks_count registers on inner tree nets buffered"
