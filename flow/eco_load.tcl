# Routed database for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [info script]]
source $eco_dir/fix_wire.tcl

# Log a line to the console and the report
proc note {text} {
  puts "eco: $text"
  puts $::eco_report $text
  flush $::eco_report
}

# Judge with the sign-off constraints
# The design is read with the functional constraints in place of the ones that
# the flow wrote, so that the memory hold margin of the flow is left out and
# only misses that sign-off would see are repaired.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_trunk.odb
set ::clock_tree_built 1
source $::env(FUNCTIONAL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set eco_block [ord::get_db_block]

# Hold target of the ECO
# The cells' Liberty of the kit's later revision gives up to 0.045 ns less
# fast-corner hold slack than the platform's copy that the flow and sign-off
# read, over every endpoint within 0.08 ns of a miss on the routing of run
# 014 (run 019); six scan inputs then miss, the worst by 0.011 ns. The ECO
# also read hold up to 8 ps below sign-off on run 009. So the ECO repairs
# every endpoint with less than 0.07 ns of hold slack.
set eco_hold_target 0.07

# Extract the routed wires for each corner
# Sign-off takes the platform's nominal rules with the capacitance scaled by
# 1.12 at the slow corner and by 0.88 at the fast one, and so does the ECO.
# Extraction writes the wires again, which cost the routed database its wire
# end extensions (33,375 Metal2 minimum-area errors at sign-off in a trial),
# so no database is written after it.
proc extract_corners {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/${stem}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::env(RESULTS_DIR)/${stem}_fast.spef
  read_spef -corner slow $::env(RESULTS_DIR)/${stem}_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${stem}_fast.spef
}

# Count the misses that the ECO repairs
proc misses {when} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  note [format "%s: worst setup %.3f ns, worst hold %.3f ns, %d slew and %d capacitance misses" \
    $when $setup $hold $slews $loads]
  return [list $setup $hold $slews $loads]
}
