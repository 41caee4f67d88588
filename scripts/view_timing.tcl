# Time the hand-off views in one corner and mode
#
# Reads the views' netlist, the corner's SPEF and the mode's SDC with the
# cells' Liberty of the platform (the copy that the flow and sign-off read)
# or of the kit (its later revision), as a chip session would load them, and
# reports the worst setup and hold slack and the count of endpoints that miss.

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set source $::env(VIEW_LIBERTY)
array set cells {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
array set memories {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
switch $source {
  platform {
    set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  }
  kit {
    set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  }
  default {
    error "view_timing: VIEW_LIBERTY is platform or kit, not $source"
  }
}
set cell_lib $cell_dir/$cells($corner).lib
set handle [open $cell_lib]
set text [read $handle 4000]
close $handle
if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $text -> revision]} {
  error "view_timing: no revision line in $cell_lib"
}
read_liberty $cell_lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories($corner).lib
read_verilog $views/wrench_duc.v
link_design wrench_duc
read_spef $views/wrench_duc_$corner.spef
read_sdc $views/wrench_duc_$mode.sdc

# Find the worst path and count the endpoints that miss
proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "view_timing: no $delay path"
  }
  # A later search frees these paths, so their figures are read first.
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set pin [get_full_name [get_property $path endpoint]]
  set count 0
  foreach miss [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max -1e-6] {
    incr count
  }
  return [list $slack $pin $count]
}

lassign [worst max] setup setup_pin setup_misses
lassign [worst min] hold hold_pin hold_misses
puts [format "view_timing: %s Liberty %s, %s corner, mode %s: setup %+.4f ns at %s (%d misses), hold %+.4f ns at %s (%d misses)" \
  $source $revision $corner $mode $setup $setup_pin $setup_misses $hold $hold_pin $hold_misses]
if {$setup_misses > 0 || $hold_misses > 0} {
  exit 1
}
