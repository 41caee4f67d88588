# Wrench-DUC release 1.3 sign-off

include = ["signoff/wrench_duc.limits.toml", "signoff/wrench_duc.common.toml"]
name = "wrench_duc-r13"
design = "build/eco13/src/design.json"
patience = 4

# The synthesized netlist of the changed RTL, so that equiv and rtl prove the
# patch, and the layout that the ECO made from release 1.2's
[files]
synth = "build/flow/results/ihp-sg13g2/wrench_duc/r13/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wrench_duc/r13/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wrench_duc/r13/6_final.gds"

# Release 1.2's final layout is the start
[frozen]
start = "build/flow/results/ihp-sg13g2/wrench_duc/r12/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_rx_release/ready_previous*",
  # The release's cells that the ECO swept as dead logic, from its
  # swept_cells.txt; scripts/frozen_except.py writes the lines below
  # swept cells: begin
  "u_config_sync/_1100_", "u_config_sync/_1101_", "u_config_sync/_1102_", "u_config_sync/_1103_",
  "u_config_sync/_1104_", "u_config_sync/_1105_", "u_config_sync/_1106_", "u_config_sync/_1107_",
  "u_config_sync/_1576_", "u_config_sync/_1577_", "u_config_sync/place8095", "u_lmfc/_090_",
  "u_lmfc/_098_", "u_lmfc/_099_", "u_lmfc/_100_", "u_lmfc/_101_",
  "u_lmfc/_102_", "u_lmfc/_103_", "u_lmfc/_104_", "u_lmfc/_105_",
  "u_lmfc/_106_", "u_lmfc/_107_", "u_lmfc/_108_", "u_lmfc/_109_",
  "u_lmfc/wire11872", "u_mixer1/hold11547", "u_rx_lane0/_900_", "u_rx_lane0/_901_",
  "u_rx_lane0/_961_", "u_rx_lane0/_962_", "u_rx_lane0/_963_", "u_rx_lane0/_964_",
  "u_rx_lane0/_965_", "u_rx_lane0/_966_", "u_rx_lane0/_967_", "u_rx_lane0/_968_",
  "u_rx_lane0/_969_", "u_rx_lane0/_971_", "u_rx_lane0/_972_", "u_rx_lane0/place7694",
  "u_rx_lane0/place7695", "u_rx_lane0/place8901", "u_rx_lane0/place8902", "u_rx_lane0/place8907",
  "u_rx_lane1/_0953_", "u_rx_lane1/_0954_", "u_rx_lane1/_1014_", "u_rx_lane1/_1015_",
  "u_rx_lane1/_1016_", "u_rx_lane1/_1017_", "u_rx_lane1/_1018_", "u_rx_lane1/_1019_",
  "u_rx_lane1/_1020_", "u_rx_lane1/_1021_", "u_rx_lane1/_1022_", "u_rx_lane1/_1023_",
  "u_rx_lane1/_1024_", "u_rx_lane1/_1025_", "u_rx_lane1/_1026_", "u_rx_lane1/_1027_",
  "u_rx_lane1/_1028_", "u_rx_lane1/_1029_", "u_rx_lane1/_1032_", "u_rx_lane1/place7687",
  "u_rx_lane1/place8874", "u_rx_lane1/place8879", "u_rx_lane1/place8880", "u_rx_release/_444_",
  "u_rx_release/_453_", "u_rx_release/_454_", "u_rx_release/_784_", "u_rx_release/_785_",
  "u_rx_release/_786_", "u_rx_release/place7921", "u_tx_lane0/_287_", "u_tx_lane0/_288_",
  "u_tx_lane0/_291_", "u_tx_lane0/_292_", "u_tx_lane0/_294_", "u_tx_lane0/_295_",
  "u_tx_lane0/_296_", "u_tx_lane0/_297_", "u_tx_lane0/_298_", "u_tx_lane0/_299_",
  "u_tx_lane0/_300_", "u_tx_lane0/_302_", "u_tx_lane0/_303_", "u_tx_lane0/_304_",
  "u_tx_lane0/_305_", "u_tx_lane0/_306_", "u_tx_lane0/_307_", "u_tx_lane0/_308_",
  "u_tx_lane0/_309_", "u_tx_lane0/_311_", "u_tx_lane0/_312_", "u_tx_lane0/_314_",
  "u_tx_lane0/_316_", "u_tx_lane0/_318_", "u_tx_lane0/_319_", "u_tx_lane0/_320_",
  "u_tx_lane0/_321_", "u_tx_lane0/_323_", "u_tx_lane0/_324_", "u_tx_lane0/_325_",
  "u_tx_lane0/_326_", "u_tx_lane0/_327_", "u_tx_lane0/_328_", "u_tx_lane0/_331_",
  "u_tx_lane0/_332_", "u_tx_lane0/_333_", "u_tx_lane0/_334_", "u_tx_lane0/_335_",
  "u_tx_lane0/_338_", "u_tx_lane0/_339_", "u_tx_lane0/_340_", "u_tx_lane0/_341_",
  "u_tx_lane0/_342_", "u_tx_lane0/_343_", "u_tx_lane0/_344_", "u_tx_lane0/_345_",
  "u_tx_lane0/_346_", "u_tx_lane0/_347_", "u_tx_lane0/_348_", "u_tx_lane0/_558_",
  "u_tx_lane0/_559_", "u_tx_lane0/_560_", "u_tx_lane0/_561_", "u_tx_lane0/_562_",
  "u_tx_lane0/_563_", "u_tx_lane0/eco_hold_1012014", "u_tx_lane0/eco_hold_3012034", "u_tx_lane0/hold11396",
  "u_tx_lane0/hold11484", "u_tx_lane0/hold11490", "u_tx_lane0/hold11966", "u_tx_lane1/_276_",
  "u_tx_lane1/_281_", "u_tx_lane1/_282_", "u_tx_lane1/_284_", "u_tx_lane1/_286_",
  "u_tx_lane1/_287_", "u_tx_lane1/_288_", "u_tx_lane1/_289_", "u_tx_lane1/_290_",
  "u_tx_lane1/_291_", "u_tx_lane1/_292_", "u_tx_lane1/_293_", "u_tx_lane1/_295_",
  "u_tx_lane1/_296_", "u_tx_lane1/_297_", "u_tx_lane1/_298_", "u_tx_lane1/_299_",
  "u_tx_lane1/_300_", "u_tx_lane1/_301_", "u_tx_lane1/_303_", "u_tx_lane1/_304_",
  "u_tx_lane1/_305_", "u_tx_lane1/_306_", "u_tx_lane1/_307_", "u_tx_lane1/_308_",
  "u_tx_lane1/_309_", "u_tx_lane1/_310_", "u_tx_lane1/_311_", "u_tx_lane1/_312_",
  "u_tx_lane1/_313_", "u_tx_lane1/_316_", "u_tx_lane1/_317_", "u_tx_lane1/_318_",
  "u_tx_lane1/_319_", "u_tx_lane1/_322_", "u_tx_lane1/_325_", "u_tx_lane1/_327_",
  "u_tx_lane1/_328_", "u_tx_lane1/_329_", "u_tx_lane1/_330_", "u_tx_lane1/_331_",
  "u_tx_lane1/_332_", "u_tx_lane1/_334_", "u_tx_lane1/_545_", "u_tx_lane1/_547_",
  "u_tx_lane1/_548_", "u_tx_lane1/_549_", "u_tx_lane1/_550_", "u_tx_lane1/hold11607",
  "u_tx_lane1/hold11978", "u_tx_lane1/place7747", "u_tx_lane1/place7755", "u_tx_lane1/place7756",
  "u_tx_lane1/place7757", "u_tx_lane1/place7770", "u_tx_lane2/_282_", "u_tx_lane2/_283_",
  "u_tx_lane2/_284_", "u_tx_lane2/_285_", "u_tx_lane2/_287_", "u_tx_lane2/_288_",
  "u_tx_lane2/_290_", "u_tx_lane2/_291_", "u_tx_lane2/_292_", "u_tx_lane2/_293_",
  "u_tx_lane2/_296_", "u_tx_lane2/_297_", "u_tx_lane2/_298_", "u_tx_lane2/_299_",
  "u_tx_lane2/_300_", "u_tx_lane2/_301_", "u_tx_lane2/_303_", "u_tx_lane2/_304_",
  "u_tx_lane2/_305_", "u_tx_lane2/_306_", "u_tx_lane2/_307_", "u_tx_lane2/_308_",
  "u_tx_lane2/_310_", "u_tx_lane2/_311_", "u_tx_lane2/_312_", "u_tx_lane2/_313_",
  "u_tx_lane2/_316_", "u_tx_lane2/_317_", "u_tx_lane2/_318_", "u_tx_lane2/_319_",
  "u_tx_lane2/_320_", "u_tx_lane2/_321_", "u_tx_lane2/_322_", "u_tx_lane2/_323_",
  "u_tx_lane2/_324_", "u_tx_lane2/_325_", "u_tx_lane2/_328_", "u_tx_lane2/_329_",
  "u_tx_lane2/_330_", "u_tx_lane2/_331_", "u_tx_lane2/_334_", "u_tx_lane2/_545_",
  "u_tx_lane2/_547_", "u_tx_lane2/_548_", "u_tx_lane2/_549_", "u_tx_lane2/_550_",
  "u_tx_lane2/hold11499", "u_tx_lane2/hold11563", "u_tx_lane2/hold11972", "u_tx_lane2/place8346",
  "u_tx_lane3/_276_", "u_tx_lane3/_281_", "u_tx_lane3/_282_", "u_tx_lane3/_284_",
  "u_tx_lane3/_286_", "u_tx_lane3/_287_", "u_tx_lane3/_288_", "u_tx_lane3/_289_",
  "u_tx_lane3/_290_", "u_tx_lane3/_291_", "u_tx_lane3/_292_", "u_tx_lane3/_293_",
  "u_tx_lane3/_295_", "u_tx_lane3/_296_", "u_tx_lane3/_297_", "u_tx_lane3/_298_",
  "u_tx_lane3/_299_", "u_tx_lane3/_300_", "u_tx_lane3/_301_", "u_tx_lane3/_303_",
  "u_tx_lane3/_304_", "u_tx_lane3/_305_", "u_tx_lane3/_306_", "u_tx_lane3/_307_",
  "u_tx_lane3/_308_", "u_tx_lane3/_309_", "u_tx_lane3/_310_", "u_tx_lane3/_311_",
  "u_tx_lane3/_312_", "u_tx_lane3/_313_", "u_tx_lane3/_316_", "u_tx_lane3/_317_",
  "u_tx_lane3/_318_", "u_tx_lane3/_319_", "u_tx_lane3/_322_", "u_tx_lane3/_325_",
  "u_tx_lane3/_327_", "u_tx_lane3/_328_", "u_tx_lane3/_329_", "u_tx_lane3/_330_",
  "u_tx_lane3/_331_", "u_tx_lane3/_332_", "u_tx_lane3/_334_", "u_tx_lane3/_545_",
  "u_tx_lane3/_546_", "u_tx_lane3/_547_", "u_tx_lane3/_548_", "u_tx_lane3/_549_",
  "u_tx_lane3/_550_", "u_tx_lane3/hold11531", "u_tx_lane3/hold11587", "u_tx_lane3/hold11626",
  "u_tx_lane3/place7746",
  # swept cells: end
]
reason = "the receive release's copy of the lanes' ready of the cycle before is a new register and a new sink of the clock tree; the swept cells are the release's cones that the copied ones replace (the transmit lanes' octet 3 decision, the K shadow, LMFC valid and the drift report) and the receive reset's buffers of the lane buffers' write registers, which nothing reads any more. Cells that the ECO adds (eco13_*) and the fill, which is removed and placed again around them, are not changes of [frozen] placement"

# Design review R5: a latency change in mid-run must turn the bench red
[[fault]]
patch = "tests/faults/r5_drop_stage.patch"
build = "make eco13-source"
fails = "bench"

# Release 1.2's inversion: -32768 must not wrap, and each channel has its own bit
[[fault]]
patch = "tests/faults/r12_inversion_wrap.patch"
build = "make eco13-source"
fails = "bench"

[[fault]]
patch = "tests/faults/r12_inversion_channel.patch"
build = "make eco13-source"
fails = "bench"

# Release 1.3's link fixes: the SCR = 0 alignment character, the K change in
# the load cycle and the skew report at exactly 192 frames turn the bench red
[[fault]]
patch = "tests/faults/r13_scr0_alignment.patch"
build = "make eco13-source"
fails = "bench"

[[fault]]
patch = "tests/faults/r13_k_change.patch"
build = "make eco13-source"
fails = "bench"

[[fault]]
patch = "tests/faults/r13_skew_192.patch"
build = "make eco13-source"
fails = "bench"

# The lane buffers' write port from registers with an asynchronous clear
[[fault]]
name = "buffer_reset"
patch = "tests/faults/r13_buffer_reset.patch"
command = "make --no-print-directory buffer-write-check"
says = "and its RESET_B comes from"
