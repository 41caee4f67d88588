# Release rule window at the ports

set project_dir [file normalize [file join [file dirname [info script]] ..]]
cd $project_dir
set odb_file build/flow/results/ihp-sg13g2/wrench_duc/r13/6_final.odb
if {[info exists ::env(REPORT_ODB)]} {
  set odb_file $::env(REPORT_ODB)
}
set corner slow_1p08V_125C
if {[info exists ::env(REPORT_CORNER)]} {
  set corner $::env(REPORT_CORNER)
}
set sdc_file constraints/wrench_duc_func.sdc
set lanes {0 1}
set problems {}

# Stop with a verdict
proc finish {problems} {
  if {[llength $problems] == 0} {
    puts "release_window: PASS at $::corner, every core edge outside the planned window gives the release rule's outcome"
    exit 0
  }
  foreach problem $problems {
    puts "release_window: FAIL  $problem"
  }
  puts "release_window: FAIL at $::corner, [llength $problems] problems"
  exit 1
}

# Format seconds in ns
proc ns {value} {
  return [format "%.3f" [expr {$value * 1e9}]]
}

# Find the one register that a pattern names
proc find_register {pattern name_rule what} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp $name_rule [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells match $what ($pattern)"
  }
  return [lindex $found 0]
}

# Find a pin of a cell by its Liberty name
proc cell_pin {cell port_name} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port_name} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $port_name"
}

# Read the arrivals of one clock edge at a pin
# Returns the earliest arrival of the early search, the latest of the late
# one and the latest for each transition of the pin, in seconds after the
# clock's rising edge at its port. A clock pin is read for its own rising
# transition, a data pin for both.
proc arrivals {pin clock_name clock_pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock $clock_name] time rise]
  set found {}
  set latest {}
  foreach side {min max} {
    foreach transition {rise fall} {
      if {$clock_pin && $transition eq "fall"} {
        continue
      }
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^])(.*)$} [$path tag] -> clock mark rest]} {
          continue
        }
        if {$clock ne $clock_name || $mark ne "^"} {
          continue
        }
        if {$clock_pin && ![string match "*(clock prop)*" $rest]} {
          continue
        }
        set time [expr {[$path arrival] - $edge_time}]
        if {$side eq "max" && (![dict exists $latest $transition] || $time > [dict get $latest $transition])} {
          dict set latest $transition $time
        }
        if {![dict exists $found $side]} {
          dict set found $side $time
        } else {
          dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
        }
      }
      $paths finish
    }
  }
  foreach side {min max} {
    if {![dict exists $found $side]} {
      error "[get_full_name $pin] has no $side arrival from the rising edge of $clock_name[expr {$clock_pin ? " through a propagated tree" : ""}]"
    }
  }
  return [list [dict get $found min] [dict get $found max] $latest]
}

# Read the setup and hold times of a register's data pin
# The larger value of rise and fall data is taken for each.
proc check_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set role [$edge role]
    if {$role ni {setup hold}} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      foreach value [$edge arc_delays $arc] {
        if {![dict exists $found $role] || $value > [dict get $found $role]} {
          dict set found $role $value
        }
      }
    }
  }
  $edges finish
  foreach role {setup hold} {
    if {![dict exists $found $role]} {
      error "[get_full_name $pin] has no $role check"
    }
  }
  return [list [dict get $found setup] [dict get $found hold]]
}

# Fail on any error
# A tool error below ends the report with a failing verdict.
if {[catch {
  # Set the planned window
  # WINDOW_LIMIT_NS can only narrow the 1.5 ns of the specification, so that
  # the check can be seen to fail on a good layout.
  set limit 1.5
  if {[info exists ::env(WINDOW_LIMIT_NS)]} {
    set limit [expr {min($limit, $::env(WINDOW_LIMIT_NS))}]
  }

  # Check the inputs
  if {$corner ni {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}} {
    finish [list "the corner $corner is not a sign-off corner"]
  }
  foreach variable {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($variable)]} {
      finish [list "$variable is not set"]
    }
  }
  set spef [file join [file dirname $odb_file] 6_final.spef]
  if {[info exists ::env(REPORT_SPEF)]} {
    set spef $::env(REPORT_SPEF)
  }
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_[string map {m40C m55C} $corner].lib]
  foreach input [concat $libraries [list $odb_file $spef $sdc_file]] {
    if {![file exists $input]} {
      lappend problems "$input is missing"
    }
  }
  if {[llength $problems] > 0} {
    finish $problems
  }

  # Load one corner
  puts "release_window: reading $odb_file and $spef at $corner"
  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb_file
  read_spef $spef

  # Check that every connected driver is annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set missing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> pin_name] && [[get_pins $pin_name] net] ne "NULL"} {
      incr missing
    }
  }
  if {$missing > 0} {
    lappend problems "$missing connected drivers have no parasitics in $spef"
  }

  # Read the functional constraints as sign-off does
  # The scan pins are held at 0 and the clocks are propagated.
  unset -nocomplain ::env(SCAN_PORTS_FREE)
  set ::clock_tree_built 1
  puts "release_window: reading $sdc_file"
  read_sdc $sdc_file
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Measure each lane
  # The figures are taken with the grade's derates, late for the latest and
  # early for the earliest arrival.
  set candidates [get_cells -quiet u_rx_release/u_ready_sync*stage1*]
  if {[llength $candidates] == 0} {
    finish [list "no first stage of u_rx_release/u_ready_sync is found"]
  }
  set rows {}
  foreach lane $lanes {
    set ready [find_register "u_rx_lane$lane/ready*" "^u_rx_lane$lane/ready(\\\$.*|_reg.*)?\$" "the ready flip-flop of lane $lane"]
    set ready_clock [cell_pin $ready CLK]

    # Find the first stage that samples this ready
    set stage ""
    foreach cell $candidates {
      set data [cell_pin $cell D]
      set starts {}
      foreach start [get_fanin -to $data -startpoints_only -flat] {
        lappend starts [get_full_name $start]
      }
      if {[get_full_name $ready_clock] in $starts} {
        if {$stage ne ""} {
          error "two first stages sample u_rx_lane$lane ready"
        }
        if {[llength $starts] != 1} {
          lappend problems "[get_full_name $data] has [llength $starts] start points, not only [get_full_name $ready_clock]"
        }
        set stage $cell
      }
    }
    if {$stage eq ""} {
      lappend problems "no first stage of u_rx_release/u_ready_sync samples [get_full_name $ready]"
      continue
    }
    set stage_data [cell_pin $stage D]
    set stage_clock [cell_pin $stage CLK]

    # Take the arrivals, path delays and check times
    lassign [arrivals $ready_clock rx_clk 1] rx_early rx_late
    lassign [arrivals $stage_data rx_clk 0] data_early data_late data_by_transition
    lassign [arrivals $stage_clock core_clk 1] core_early core_late
    lassign [check_times $stage_data] setup hold
    set path_short [expr {$data_early - $rx_early}]
    set path_long [expr {$data_late - $rx_late}]

    # Compare the long path with the crossing's bound
    # The bound ignores the clock latency, so its data arrival is the path
    # delay alone. It must match the path measured here for one transition
    # at the data pin, since the bound's worst path need not be the longest.
    set ends [find_timing_paths -from $ready_clock -to $stage_data -path_delay max]
    if {[llength $ends] == 0 || ![[lindex $ends 0] is_path_delay]} {
      lappend problems "no max_delay bound is found from [get_full_name $ready_clock] to [get_full_name $stage_data]"
      set bound_slack ""
    } else {
      set end [lindex $ends 0]
      set bound_slack [$end slack]
      set matched 0
      dict for {transition time} $data_by_transition {
        if {abs([$end data_arrival_time] - ($time - $rx_late)) <= 1e-12} {
          set matched 1
        }
      }
      if {!$matched} {
        lappend problems "lane $lane: the bound's data arrival [ns [$end data_arrival_time]] ns matches no path measured here (longest [ns $path_long] ns)"
      }
    }

    # Derive the window at the ports
    set latest [expr {$rx_late + $path_long + $setup - $core_early}]
    set earliest [expr {$rx_early + $path_short - $core_late - $hold}]
    lappend rows [list $lane [get_full_name $ready] [get_full_name $stage] $rx_early $rx_late $path_short $path_long \
      $core_early $core_late $setup $hold $earliest $latest $bound_slack]
  }
  if {[llength $rows] != [llength $lanes]} {
    finish $problems
  }

  # Report the figures
  puts "release_window: at $corner, ns, from the rising edge of each clock at its port"
  puts [format "  %-4s %-15s %-15s %-15s %-13s %-13s %s" lane "rx_clk at ready" "ready to stage" "core_clk at stage" "setup, hold" "free between" "3.6 ns bound slack"]
  foreach row $rows {
    lassign $row lane ready stage rx_early rx_late path_short path_long core_early core_late setup hold earliest latest bound_slack
    set bound_text -
    if {$bound_slack ne ""} {
      set bound_text [ns $bound_slack]
    }
    puts [format "  %-4s %-15s %-15s %-15s %-13s %-13s %s" $lane "[ns $rx_early] to [ns $rx_late]" "[ns $path_short] to [ns $path_long]" \
      "[ns $core_early] to [ns $core_late]" "[ns $setup], [ns $hold]" "[ns $earliest] to [ns $latest]" $bound_text]
    puts "       $ready to $stage"
  }
  puts "release_window: a core edge x ns after t_R at the ports samples the ready set at t_R + 3 for certain when"
  puts "  x >= rx_clk late + path long + setup - core_clk early, and misses it for certain when"
  puts "  x <= rx_clk early + path short - core_clk late - hold. Between the two the outcome is free."

  # Check the window against the plan
  # An edge outside the planned window must give the rule's outcome: a core
  # edge after t_R sees ready at c_R + 3 and one before it misses ready at
  # c_R + 2. So the latest bound must lie within the plan after t_R, and the
  # earliest within the plan before it.
  set earliest [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 11}]]
  set latest [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 12}]]
  set free_start [expr {min($earliest, 0.0)}]
  set free_end [expr {max($latest, 0.0)}]
  puts "release_window: at $corner the outcome differs from the rule or is free for core edges from [ns $free_start] to [ns $free_end] ns about t_R, planned -[format %.3f $limit] to +[format %.3f $limit] ns"
  puts "release_window: margin [format %.3f [expr {$limit - $free_end * 1e9}]] ns after t_R and [format %.3f [expr {$limit + $free_start * 1e9}]] ns before it"
  if {$latest * 1e9 > $limit} {
    lappend problems "a core edge up to [ns $latest] ns after t_R can miss ready at c_R + 3, beyond the planned [format %.3f $limit] ns"
  }
  if {$earliest * 1e9 < -$limit} {
    lappend problems "a core edge up to [ns [expr {-$earliest}]] ns before t_R can see ready at c_R + 2, beyond the planned [format %.3f $limit] ns"
  }
  finish $problems
} message]} {
  finish [list "the report stopped on an error: $message"]
}
