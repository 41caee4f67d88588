# Lane buffer write port check

set project_dir [file normalize [file join [file dirname [info script]] ..]]
cd $project_dir
set macros {u_rx_buf0/u_macro u_rx_buf1/u_macro}
set pin_groups {A_MEN 1 A_WEN 1 A_ADDR 8 A_DIN 32 A_BM 32}
set async_pins {RESET_B SET_B}
set problems {}

# Stop with a verdict
proc finish {problems} {
  if {[llength $problems] == 0} {
    puts "buffer_write_check: PASS, every register that drives a lane buffer's write port has its asynchronous reset and set tied off"
    exit 0
  }
  foreach problem $problems {
    puts "buffer_write_check: FAIL  $problem"
  }
  puts "buffer_write_check: FAIL, [llength $problems] problems"
  exit 1
}

# Sort a cell for the walk
# Hold delay cells pass a value as buffers do. A cell without signal inputs
# is a tie cell. Registers and latches are told by the sequential flag or a
# clock pin, which come from the Liberty.
proc cell_kind {master} {
  set name [$master getName]
  if {[regexp {^sg13g2_buf_[0-9]+$} $name] || [regexp {^sg13g2_dlygate} $name]} {
    return buffer
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $name]} {
    return inverter
  }
  set inputs 0
  set clocked 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
    }
  }
  if {$inputs == 0} {
    return tie
  }
  if {[$master isSequential] || $clocked} {
    return register
  }
  return logic
}

# Name a pin of an instance
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk back from a net to what drives it
# Returns the kind (tied, register, port, logic, open or multiple), a value
# (the level of a tie, the instance of a register), a description and the
# cells passed. The walk passes buffers, inverters and hold delay cells.
proc trace_back {net} {
  set inverted 0
  set passed {}
  while {1} {
    if {$net eq "NULL"} {
      return [list open "" "no net" $passed]
    }
    set signal [$net getSigType]
    if {$signal eq "POWER" || $signal eq "GROUND"} {
      set level [expr {($signal eq "POWER") ^ $inverted}]
      return [list tied $level "the supply net [$net getName]" $passed]
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend ports [$bterm getName]
      }
    }
    if {[llength $drivers] + [llength $ports] > 1} {
      return [list multiple "" "the net [$net getName] with [expr {[llength $drivers] + [llength $ports]}] drivers" $passed]
    }
    if {[llength $ports] == 1} {
      return [list port "" "the port [lindex $ports 0]" $passed]
    }
    if {[llength $drivers] == 0} {
      return [list open "" "the undriven net [$net getName]" $passed]
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set master [$inst getMaster]
    switch [cell_kind $master] {
      tie {
        set name [$master getName]
        if {[regexp {tiehi} $name]} {
          set level [expr {1 ^ $inverted}]
        } elseif {[regexp {tielo} $name]} {
          set level [expr {0 ^ $inverted}]
        } else {
          return [list logic "" "the cell [$inst getName] ([$master getName]) without inputs" $passed]
        }
        return [list tied $level "the tie cell [$inst getName] ([$master getName])" $passed]
      }
      buffer - inverter {
        if {[cell_kind $master] eq "inverter"} {
          set inverted [expr {!$inverted}]
        }
        lappend passed [$master getName]
        set next ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set next $iterm
          }
        }
        if {$next eq ""} {
          return [list logic "" "the cell [$inst getName] ([$master getName]) without an input" $passed]
        }
        set net [$next getNet]
      }
      register {
        return [list register $inst "the register [$inst getName] ([$master getName])" $passed]
      }
      default {
        return [list logic "" "the logic cell [$inst getName] ([$master getName])" $passed]
      }
    }
  }
}

# Fail on any error
# A tool error below ends the check with a failing verdict.
if {[catch {
  # Load a database or a netlist
  # A netlist is read with the platform's LEF and slow Liberty, so that the
  # same walk runs on synthesis output without a layout.
  if {[info exists ::env(REPORT_ODB)]} {
    set source $::env(REPORT_ODB)
    if {![file exists $source]} {
      finish [list "$source is missing"]
    }
    puts "buffer_write_check: reading $source"
    read_db $source
  } elseif {[info exists ::env(REPORT_NETLIST)]} {
    set source $::env(REPORT_NETLIST)
    foreach variable {FLOW_HOME PDK_ROOT} {
      if {![info exists ::env($variable)]} {
        finish [list "$variable is not set"]
      }
    }
    set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
      $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
    set libraries [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
    foreach input [concat $lefs $libraries [list $source]] {
      if {![file exists $input]} {
        lappend problems "$input is missing"
      }
    }
    if {[llength $problems] > 0} {
      finish $problems
    }
    puts "buffer_write_check: reading $source with the platform's LEF and slow Liberty"
    foreach lef $lefs {
      read_lef $lef
    }
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog $source
    link_design wrench_duc
  } else {
    finish [list "set REPORT_ODB to a database or REPORT_NETLIST to a Verilog netlist"]
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    finish [list "$source holds no design"]
  }

  # Walk back from each write port pin
  set pin_count 0
  set registers {}
  foreach macro_name $macros {
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} {
      lappend problems "the lane buffer $macro_name is missing"
      continue
    }
    set found {}
    set tied 0
    set passed_cells {}
    set macro_registers {}
    foreach iterm [$macro getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![regexp {^(A_MEN|A_WEN|A_ADDR|A_DIN|A_BM)(\[[0-9]+\])?$} $name -> group]} {
        continue
      }
      dict incr found $group
      incr pin_count
      lassign [trace_back [$iterm getNet]] kind value text passed
      foreach cell $passed {
        dict incr passed_cells $cell
      }
      switch $kind {
        tied {
          incr tied
        }
        register {
          set register_name [$value getName]
          dict lappend registers $register_name "$macro_name/$name"
          dict set macro_registers $register_name 1
        }
        default {
          lappend problems "$macro_name/$name is driven by $text, which is no register and no constant"
        }
      }
    }

    # Check that every pin group is there
    dict for {group count} $pin_groups {
      set seen [expr {[dict exists $found $group] ? [dict get $found $group] : 0}]
      if {$seen != $count} {
        lappend problems "$macro_name has $seen pins of $group, $count expected"
      }
    }
    set through {}
    dict for {cell count} $passed_cells {
      lappend through "$count $cell"
    }
    set pins_here [::tcl::mathop::+ 0 {*}[dict values $found]]
    puts "buffer_write_check: $macro_name ([[$macro getMaster] getName]): $pins_here write port pins, $tied tied, [dict size $macro_registers] driving registers[expr {[llength $through] > 0 ? ", through [join $through {, }]" : ""}]"
  }

  # Check the reset and set of each register
  set cleared 0
  foreach register_name [lsort -dictionary [dict keys $registers]] {
    set pins [dict get $registers $register_name]
    set inst [$block findInst $register_name]
    set master [$inst getMaster]
    set offences {}
    foreach async_name $async_pins {
      set iterm [$inst findITerm $async_name]
      if {$iterm eq "NULL"} {
        continue
      }
      lassign [trace_back [$iterm getNet]] kind value text passed
      if {$kind eq "tied"} {
        if {$value != 1} {
          lappend offences "$async_name is tied low by $text, so the register is held"
        }
        continue
      }
      set net [$iterm getNet]
      lappend offences "$async_name comes from $text[expr {$net eq "NULL" ? "" : " on the net [$net getName]"}]"
    }
    if {[llength $offences] > 0} {
      incr cleared
      set shown [lrange $pins 0 1]
      if {[llength $pins] > 2} {
        lappend shown "[expr {[llength $pins] - 2}] more"
      }
      lappend problems "$register_name ([$master getName]) drives [join $shown {, }], and its [join $offences {, and }]"
    }
  }
  puts "buffer_write_check: $pin_count pins, [dict size $registers] registers, $cleared with an asynchronous clear"
  finish $problems
} message]} {
  finish [list "the check stopped on an error: $message"]
}
