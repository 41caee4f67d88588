# Hand-off views of one corner

set project_dir [file normalize [file join [file dirname [info script]] ..]]
cd $project_dir
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set results build/flow/results/ihp-sg13g2/wrench_duc/base
set spef $::env(VIEW_SPEF)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Load one corner only
# With several corners in one session a view can take another corner's
# delays, which hides hold misses at the chip.
set libraries {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib}
  typ {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
foreach library [dict get $libraries $corner] {
  read_liberty $kit/$library
}
puts "write_views: $corner corner, mode $mode"

# Read the routed block and its sign-off parasitics
read_db $results/6_final.odb
read_spef $spef

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/wrench_duc_$mode.sdc

# Take the driving cell off the clock ports
# The chip's own tree drives them, and a driving cell here would count its
# delay into every arc of the view.
set_drive 0 [get_ports {core_clk rx_clk apb_pclk}]
set_clock_latency -source 0 [all_clocks]

# Write the views
if {$mode eq "func"} {
  write_timing_model $views_dir/wrench_duc_$corner.lib
  puts "write_views: wrote $views_dir/wrench_duc_$corner.lib"
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views_dir/wrench_duc_$mode.sdc
  puts "write_views: wrote $views_dir/wrench_duc_$mode.sdc"
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/wrench_duc.lef
  write_verilog $views_dir/wrench_duc.v
  puts "write_views: wrote $views_dir/wrench_duc.lef and wrench_duc.v"
}
