# Functional ECO on a released layout

package require json
source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/fix_wire.tcl
set trunk_stage eco_patch
set trunk_report [open $::env(REPORTS_DIR)/eco_patch.rpt w]
source $flow_dir/trunk_log.tcl
source [file join [file dirname [info script]] route_scope.tcl]

# Name the cells and nets that this ECO adds apart from an earlier ECO's
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]

# Read the release database
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
note "start: [llength [$block getInsts]] cells, [llength [$block getNets]] nets"

# Record every net's pins
set start_pins [record_pins $block]
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Hold the trunks
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $trunk_rule && [$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set trunk_shapes {}
foreach net $trunk_nets {
  fix_wire $net FIXED
  dict set trunk_shapes [$net getName] [wire_ops $net]
}
note "[llength $trunk_nets] trunk nets held and recorded"

remove_fillers
global_route -start_incremental

# Load the patch
set handle [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $handle]]
close $handle

# Find a cell or net by its synthesized name
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_patch: no cell $name in the database"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_patch: no net $name in the database"
  }
  return $net
}
proc find_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "eco_patch: no master $name"
  }
  return $master
}

# Make the nets that the patch adds
set new_nets {}
set net_count 0
# The net on the core side of a port's buffer
# The synthesized netlist reads an input port and drives an output port
# directly; in the database each has a buffer, and new logic must sit behind
# it, as sign-off's port buffer check wants.
proc core_side {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set buffers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [$iterm getInst]
        }
      }
      if {[llength $buffers] != 1} {
        error "eco_patch: the input port [$bterm getName] has [llength $buffers] buffers"
      }
      foreach iterm [[lindex $buffers 0] getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
            error "eco_patch: the output port [$bterm getName] has no buffer"
          }
          foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              return [$input getNet]
            }
          }
        }
      }
      error "eco_patch: no driver on the output port [$bterm getName]"
    }
  }
  return $net
}

proc patch_net {reference} {
  if {[dict exists $reference net]} {
    return [core_side [find_net [dict get $reference net]]]
  }
  if {[dict exists $reference pin]} {
    set iterm [[find_inst [dict get $reference pin]] findITerm [dict get $reference terminal]]
    if {[$iterm getNet] eq "NULL"} {
      error "eco_patch: [dict get $reference pin] [dict get $reference terminal] drives no net"
    }
    return [$iterm getNet]
  }
  if {[dict exists $reference port]} {
    set bterm [$::block findBTerm [dict get $reference port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco_patch: no net on the port [dict get $reference port]"
    }
    return [core_side [$bterm getNet]]
  }
  if {[dict exists $reference tie]} {
    incr ::tie_count
    set value [dict get $reference tie]
    set master [find_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $::block $master ${::prefix}_tie_$::tie_count]
    set net [odb::dbNet_create $::block ${::prefix}_tie_net_$::tie_count]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    lappend ::tie_cells $tie
    return $net
  }
  set key [dict get $reference new]
  if {![dict exists $::new_nets $key]} {
    incr ::net_count
    dict set ::new_nets $key [odb::dbNet_create $::block ${::prefix}_net_$::net_count]
  }
  return [dict get $::new_nets $key]
}
set tie_count 0
set tie_cells {}

# Add the new registers as scan flops
set new_registers {}
set clock_pins {}
foreach entry [dict get $patch new_registers] {
  set master_name [regsub {^sg13g2_dfrbp} [dict get $entry master] sg13g2_sdfrbp]
  set inst [odb::dbInst_create $block [find_master $master_name] [dict get $entry name]]
  dict for {pin reference} [dict get $entry pins] {
    if {[dict exists $reference clock]} {
      dict set clock_pins $inst [dict get $reference source]
      continue
    }
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend new_registers $inst
}
note "[llength $new_registers] registers added: [lmap inst $new_registers {$inst getName}]"

# Copy the changed cones
set patch_cells {}
set cell_count 0
foreach entry [dict get $patch cells] {
  incr cell_count
  set inst [odb::dbInst_create $block [find_master [dict get $entry master]] ${prefix}_cell_$cell_count]
  dict for {pin reference} [dict get $entry pins] {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend patch_cells $inst
}
note "[llength $patch_cells] cells copied from the changed netlist, [llength $tie_cells] tie cells"

# Feed the release's cones from the new nets
# Each load of a paired register's output that the release had moves onto
# the new net, so that the laid-out cone stays as it is. The scan input of
# the next flop of the chain and antenna diodes stay on the register's
# output; a buffer between the register and a scan input stops the patch,
# since moving it would put the new net into the chain.
proc feeds_scan {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
        return 1
      }
    }
  }
  return 0
}
set transferred 0
foreach entry [dict get $patch transfers] {
  set inst [find_inst [dict get $entry cell]]
  set source_net [[$inst findITerm [dict get $entry terminal]] getNet]
  if {$source_net eq "NULL"} {
    error "eco_patch: [dict get $entry cell] drives no net"
  }
  set target_net [patch_net [dict get $entry to]]
  foreach iterm [$source_net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $start_cells [$load getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match sg13g2_antenna* [[$load getMaster] getName]]} {
      continue
    }
    if {[feeds_scan $load]} {
      error "eco_patch: [$load getName] feeds a scan input from [dict get $entry cell]"
    }
    $iterm disconnect
    $iterm connect $target_net
    incr transferred
  }
}
note "[llength [dict get $patch transfers]] register outputs feed their loads through new nets: $transferred pins moved"

# Move each changed input onto its new cone
set old_nets {}
foreach entry [dict get $patch reconnect] {
  set cell [dict get $entry cell]
  if {$cell eq "PORT"} {
    error "eco_patch: output port [dict get $entry pin] changed, which the patch does not handle"
  }
  set iterm [[find_inst $cell] findITerm [dict get $entry pin]]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [dict get $entry to]]
}
foreach name [dict get $patch removed_registers] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
      lappend old_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
note "[llength [dict get $patch reconnect]] pins moved to new cones, [llength [dict get $patch removed_registers]] registers removed"

# Keep every net that the patch loads within the fanout limit of 8
# The synthesized netlist has no buffers; the flow's repair adds them. Here
# the loads that a net over the limit gained move to buffers of their own,
# eight at most each, before the release's loads, until the driver has eight.
set fanout_count 0
proc signal_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads [signal_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  # A load is new if the net did not have it at the start
  set start_list {}
  if {[dict exists $start_pins [$net getName]]} {
    set start_list [dict get $start_pins [$net getName]]
  }
  set new_loads {}
  set old_loads {}
  foreach iterm $loads {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $start_list} {
      lappend old_loads $iterm
    } else {
      lappend new_loads $iterm
    }
  }
  if {[llength $new_loads] == 0} {
    continue
  }
  set queue [concat [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $new_loads] $old_loads]
  set count [llength $loads]
  if {$count > 64} {
    error "eco_patch: [$net getName] has $count loads, [llength $new_loads] of them new, more than one level of buffers can serve"
  }
  while {$count > 8} {
    set group [lrange $queue 0 7]
    set queue [lrange $queue 8 end]
    incr fanout_count
    set buffer [odb::dbInst_create $block [find_master sg13g2_buf_2] ${prefix}_fanout_$fanout_count]
    set buffer_net [odb::dbNet_create $block ${prefix}_fanout_net_$fanout_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffer_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    lappend patch_cells $buffer
    set count [expr {$count - [llength $group] + 1}]
  }
}
note "$fanout_count buffers keep the patched nets within a fanout of 8"

# Sweep the logic that nothing reads any more
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}
set swept 0
set swept_masters {}
set swept_names {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[has_loads $net] || [$net isSpecial]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  dict incr swept_masters [[$driver getMaster] getName]
  lappend swept_names [$driver getName]
  odb::dbInst_destroy $driver
  incr swept
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
note "$swept dead cells swept: $swept_masters"

# Trace a register's clock to its gate or port
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "PORT:[$bterm getName]"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match "*lgcp*" [[$driver getMaster] getName]]} {
      return "GATE:[$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Place a new cell at the middle of the cells it connects to
# Nets with more than 12 pins are left out, so that a select or an enable
# with many loads does not pull every cell of a cone to one place.
proc connected_centre {inst {placed_only 1}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > 12} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
        continue
      }
      if {$placed_only && [dict exists $::new_cells $neighbour]} {
        continue
      }
      set location [$neighbour getLocation]
      set sum_x [expr {$sum_x + [lindex $location 0]}]
      set sum_y [expr {$sum_y + [lindex $location 1]}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}
set new_cells {}
foreach inst [concat $new_registers $patch_cells $tie_cells] {
  dict set new_cells $inst 1
}

# Start each new cell at its placed neighbours, then relax
# A cell that meets only new cells starts where its first placed neighbour
# cone does. Ten rounds of moving every new cell to the middle of all its
# neighbours spread a cone between its inputs and its loads.
set unplaced [dict keys $new_cells]
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set waiting {}
  foreach inst $unplaced {
    set centre [connected_centre $inst [expr {$round == 0}]]
    if {$centre eq {}} {
      lappend waiting $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    error "eco_patch: [llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}
for {set round 0} {$round < 10} {incr round} {
  set moves {}
  foreach inst [dict keys $new_cells] {
    set centre [connected_centre $inst 0]
    if {$centre ne {}} {
      lappend moves $inst $centre
    }
  }
  foreach {inst centre} $moves {
    $inst setLocation {*}$centre
  }
}

# Move each new register beside the nearest register of its clock
# Its clock pin then joins a leaf net that already runs there, and the tree
# keeps its skew.
foreach inst $new_registers {
  set source [dict get $clock_pins $inst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach other [$block getInsts] {
    if {[$other findITerm CLK] eq "NULL" || ![[$other getMaster] isSequential] || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[lsearch -exact $new_registers $other] >= 0} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance && [clock_source $other] eq $source} {
      set best_distance $distance
      set best $other
    }
  }
  if {$best eq ""} {
    error "eco_patch: no register of [$inst getName]'s clock $source"
  }
  $inst setLocation {*}[$best getLocation]
  note "place: [$inst getName] beside [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um from its connections"
}

# Stitch each new register into the chain of its nearest register
# The register goes after a flop of its own clock domain whose chain
# successor is not its functional successor, so that no synchronizer's
# stages are split, and never at a chain's end.
set chains {}
set chain_order {}
set handle [open $::env(ECO_CHAINS)]
foreach line [split [string trim [read $handle]] "\n"] {
  set fields [split $line " "]
  dict lappend chains [lindex $fields 0] [lindex $fields 1]
}
close $handle
set successor {}
set chain_of {}
dict for {chain names} $chains {
  foreach name [lrange $names 0 end-1] next [lrange $names 1 end] {
    dict set successor $name $next
    dict set chain_of $name $chain
  }
}
foreach inst $new_registers {
  set source [dict get $clock_pins $inst]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  dict for {name next} $successor {
    set candidate [$block findInst $name]
    set follower [$block findInst $next]
    if {$candidate eq "NULL" || $follower eq "NULL" || [clock_source $candidate] ne $source} {
      continue
    }
    if {[[$follower findITerm D] getNet] eq [[$candidate findITerm Q] getNet]} {
      continue
    }
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $name
    }
  }
  if {$best eq ""} {
    error "eco_patch: no chain position for [$inst getName] in $source"
  }
  set candidate [$block findInst $best]
  set next [dict get $successor $best]
  set follower [$block findInst $next]
  set scan_data [$follower findITerm SCD]
  lappend old_nets [$scan_data getNet]
  $scan_data disconnect
  $scan_data connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect [[$candidate findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$candidate findITerm SCE] getNet]
  set chain [dict get $chain_of $best]
  set names [dict get $chains $chain]
  set position [lsearch -exact $names $best]
  dict set chains $chain [linsert $names [expr {$position + 1}] [$inst getName]]
  dict set successor $best [$inst getName]
  dict set successor [$inst getName] $next
  dict set chain_of [$inst getName] $chain
  note "scan: [$inst getName] after $best in chain $chain"
}
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain names} $chains {
  foreach name $names {
    puts $handle "$chain $name"
  }
  note "scan: chain $chain holds [llength $names] flops"
}
close $handle

# Sweep what the restitched chains left unread
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[catch {$net getName}] || [has_loads $net] || [$net isSpecial]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  dict incr swept_masters [[$driver getMaster] getName]
  lappend swept_names [$driver getName]
  odb::dbInst_destroy $driver
  incr swept
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
  lappend queue {*}$inputs
}
note "[llength $swept_names] cells swept in all, listed in swept_cells.txt"
set handle [open $::env(RESULTS_DIR)/swept_cells.txt w]
foreach name [lsort $swept_names] {
  puts $handle $name
}
close $handle

# Place the spare cell groups
# Each group holds the cells that a small metal-only fix needs, inputs tied
# low through a tie cell of its own and outputs free, on a regular grid over
# the rows.
set spare_masters {inverter sg13g2_inv_1 buffer sg13g2_buf_1 nand sg13g2_nand2_1 nor sg13g2_nor2_1
  xor sg13g2_xor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1 mux sg13g2_mux2_1 flop sg13g2_sdfrbpq_1}
set spare_columns $::env(ECO_SPARE_COLUMNS)
set spare_rows $::env(ECO_SPARE_ROWS)
set core [$block getCoreArea]
set spare_cells {}

# Keep the groups of an earlier ECO, which the start database holds
if {[info exists ::env(ECO_SPARES)]} {
  set handle [open $::env(ECO_SPARES)]
  foreach line [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
      error "eco_patch: no spare cell [lindex $line 0] in the database"
    }
    lappend spare_cells $inst
  }
  close $handle
  note "[llength $spare_cells] spare cells of the start database kept"
}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set pitch_x [expr {([$core xMax] - [$core xMin]) / $spare_columns}]
    set pitch_y [expr {([$core yMax] - [$core yMin]) / $spare_rows}]
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]

    # Keep the group off the memories
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set halo [expr {25 * $dbu}]
      if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        set y [expr {[$box yMax] + $halo}]
      }
    }
    set group spare_${row}_${column}
    set tie [odb::dbInst_create $block [find_master sg13g2_tielo] ${group}_tie]
    set tie_net [odb::dbNet_create $block ${group}_low]
    [$tie findITerm L_LO] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend spare_cells $tie
    foreach {kind master} $spare_masters {
      set inst [odb::dbInst_create $block [find_master $master] ${group}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_cells $inst
    }
  }
}
set handle [open $::env(RESULTS_DIR)/spare_cells.txt w]
foreach inst $spare_cells {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
note "[llength $spare_cells] spare cells in all, [expr {$spare_rows * $spare_columns}] groups added"

# Legalize with every start cell locked
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock each new register from the nearest leaf of its domain
# The leaf must not be a trunk net and must stay within the fanout limit
# of 8, so that the tree above it is not touched.
foreach inst $new_registers {
  set source [dict get $clock_pins $inst]
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance 1e30
  foreach other [$block getInsts] {
    set clock_pin [$other findITerm CLK]
    if {$clock_pin eq "NULL" || $other eq $inst || ![[$other getMaster] isSequential]} {
      continue
    }
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] eq $trunk_rule || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance && [clock_source $other] eq $source} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "eco_patch: no clock leaf for [$inst getName] in $source"
  }
  [$inst findITerm CLK] connect $best
  note "clock: [$inst getName] on [$best getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}

# Keep the spares out of repair
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Count the changes
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
set removed 0
dict for {name value} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "cells: $added added, $removed removed (fill included)"

# Route the nets whose pins changed
global_route -end_incremental -verbose
set rerouted {}
foreach net [changed_nets $block $start_pins] {
  if {[$net getNonDefaultRule] eq $trunk_rule} {
    error "eco_patch: the trunk net [$net getName] changed its pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
note "[llength $rerouted] nets to route: new or with changed pins"

# List the longest of them by the box of their pins
set spans {}
foreach name $rerouted {
  set net [$block findNet $name]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lappend spans [list $span $name [llength $xs]]
  }
}
set total_span 0.0
foreach entry $spans {
  set total_span [expr {$total_span + [lindex $entry 0]}]
}
note "pin boxes of the nets to route: [format %.0f $total_span] um in all, the longest:"
foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 14] {
  lassign $entry span name pins
  note "  $name: [format %.0f $span] um, $pins pins"
}

# Hold every other net, but those that cross a new cell
select_held $block [lmap name $rerouted {$block findNet $name}]
set crossing [release_crossing $block $start_cells $trunk_rule]
note "[llength $crossing] nets released, their wires on Metal1 and Metal2 cross a new cell"
note "[dict size $held] nets held while the router runs"
hold_nets
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
note "router: [markers $::env(REPORTS_DIR)/eco_patch_drc.rpt] markers"
release_nets
orfs_write_db $::env(RESULTS_DIR)/5_eco_patch_routed.odb

# Repair antennas with the trunks held
foreach net $trunk_nets {
  fix_wire $net ROUTED
}
set antenna_rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_patch_antennas_$antenna_rounds.log] && $antenna_rounds < 3} {
  global_route -start_incremental
  repair_antennas
  global_route -end_incremental
  foreach net $trunk_nets {
    if {[dict get $start_pins [$net getName]] ne [net_pins $net]} {
      error "eco_patch: the antenna repair changed the pins of the trunk net [$net getName]"
    }
  }
  foreach net [$block getNets] {
    if {[dict exists $held $net] && [dict exists $start_pins [$net getName]]
        && [dict get $start_pins [$net getName]] ne [net_pins $net]} {
      dict unset held $net
      note "antenna round [expr {$antenna_rounds + 1}]: [$net getName] gains a diode"
    }
  }
  foreach net $trunk_nets {
    fix_wire $net FIXED
  }
  hold_nets
  detailed_route {*}$route_args
  release_nets
  foreach net $trunk_nets {
    fix_wire $net ROUTED
  }
  incr antenna_rounds
  note "antenna round $antenna_rounds: [markers $::env(REPORTS_DIR)/eco_patch_drc.rpt] markers"
}

foreach net $trunk_nets {
  fix_wire $net ROUTED
}

# Stop on any marker, open net or moved trunk
set left [markers $::env(REPORTS_DIR)/eco_patch_drc.rpt]
if {$left > 0} {
  error "eco_patch: $left routing markers remain, see $::env(REPORTS_DIR)/eco_patch_drc.rpt"
}
if {![design_is_routed]} {
  error "eco_patch: the design has unrouted nets"
}
set moved 0
foreach net $trunk_nets {
  if {[wire_ops $net] ne [dict get $trunk_shapes [$net getName]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco_patch: $moved trunk nets changed their wires"
}
note "trunks: [llength $trunk_nets] nets unchanged"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the patched database under the name that the ECO judge reads
orfs_write_db $::env(RESULTS_DIR)/5_trunk.odb
close $trunk_report
