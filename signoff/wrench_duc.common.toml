# Wrench-DUC sign-off: modes, macros, crossings and power of every release

[[mode]]
name = "func"
sdc = ["constraints/wrench_duc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wrench_duc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# Receive side crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.ready", "u_rx_lane1.ready", "u_rx_lane0.cgs", "u_rx_lane1.cgs"]
reason = "lane ready and code group sync are levels that cross from rx_clk to core_clk through duc_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0.write_pointer_gray", "u_rx_lane1.write_pointer_gray"]
reason = "each lane's write pointer crosses to core_clk in Gray code, so one bit changes per write"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_release.lane_enable"]
reason = "the lane enables are levels that cross from core_clk to rx_clk through duc_sync"

# Configuration and status crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.config_request", "u_config_sync.config_acknowledge"]
reason = "four-phase request and acknowledge of the shadow load between apb_pclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "four-phase request and acknowledge of the status sample between core_clk and apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.event_toggles", "u_config_sync.core_active"]
reason = "each event toggles its own bit once, and the active flag is a level held for 16 core cycles"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl", "u_apb_regs.k_minus_1", "u_apb_regs.rbd", "u_apb_regs.ftw0", "u_apb_regs.poff0", "u_apb_regs.ftw1", "u_apb_regs.poff1", "u_apb_regs.delay0", "u_apb_regs.delay1"]
to = ["u_config_sync.held_*"]
reason = "the staging words are held while the request is high and are captured only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_sample"]
to = ["u_config_sync.status_held"]
reason = "the status sample is held while the request is high and is captured only once the synchronized request is seen"

# Link synchronization input
[[crossing]]
scheme = "synchroniser"
from = ["tx_sync_n"]
reason = "SYNC~ from each DAC is asynchronous to core_clk"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through duc_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset pin directly and holds it inactive while it shifts"

# Static IR drop
# The chip feeds the block where its TopMetal2 straps, one of each net every
# 100 um, cross the block's TopMetal1 pins of the same net.
[power]
sources.VDD = [
  ["TopMetal1", 67.88, 50.0], ["TopMetal1", 67.88, 150.0], ["TopMetal1", 67.88, 250.0], ["TopMetal1", 67.88, 350.0], ["TopMetal1", 67.88, 450.0], ["TopMetal1", 67.88, 550.0], ["TopMetal1", 67.88, 650.0], ["TopMetal1", 67.88, 750.0], ["TopMetal1", 67.88, 850.0], ["TopMetal1", 67.88, 950.0],
  ["TopMetal1", 143.48, 50.0], ["TopMetal1", 143.48, 150.0], ["TopMetal1", 143.48, 250.0], ["TopMetal1", 143.48, 350.0], ["TopMetal1", 143.48, 450.0], ["TopMetal1", 143.48, 550.0], ["TopMetal1", 143.48, 650.0], ["TopMetal1", 143.48, 750.0], ["TopMetal1", 143.48, 850.0], ["TopMetal1", 143.48, 950.0],
  ["TopMetal1", 219.08, 50.0], ["TopMetal1", 219.08, 150.0], ["TopMetal1", 219.08, 250.0], ["TopMetal1", 219.08, 350.0], ["TopMetal1", 219.08, 450.0], ["TopMetal1", 219.08, 550.0], ["TopMetal1", 219.08, 650.0], ["TopMetal1", 219.08, 750.0], ["TopMetal1", 219.08, 850.0], ["TopMetal1", 219.08, 950.0],
  ["TopMetal1", 294.68, 50.0], ["TopMetal1", 294.68, 150.0], ["TopMetal1", 294.68, 250.0], ["TopMetal1", 294.68, 350.0], ["TopMetal1", 294.68, 450.0], ["TopMetal1", 294.68, 550.0], ["TopMetal1", 294.68, 650.0], ["TopMetal1", 294.68, 750.0], ["TopMetal1", 294.68, 850.0], ["TopMetal1", 294.68, 950.0],
  ["TopMetal1", 370.28, 50.0], ["TopMetal1", 370.28, 150.0], ["TopMetal1", 370.28, 250.0], ["TopMetal1", 370.28, 350.0], ["TopMetal1", 370.28, 450.0], ["TopMetal1", 370.28, 550.0], ["TopMetal1", 370.28, 650.0], ["TopMetal1", 370.28, 750.0], ["TopMetal1", 370.28, 850.0], ["TopMetal1", 370.28, 950.0],
  ["TopMetal1", 445.88, 50.0], ["TopMetal1", 445.88, 150.0], ["TopMetal1", 445.88, 250.0], ["TopMetal1", 445.88, 350.0], ["TopMetal1", 445.88, 450.0], ["TopMetal1", 445.88, 550.0], ["TopMetal1", 445.88, 650.0], ["TopMetal1", 445.88, 750.0], ["TopMetal1", 445.88, 850.0], ["TopMetal1", 445.88, 950.0],
  ["TopMetal1", 521.48, 50.0], ["TopMetal1", 521.48, 150.0], ["TopMetal1", 521.48, 250.0], ["TopMetal1", 521.48, 350.0], ["TopMetal1", 521.48, 450.0], ["TopMetal1", 521.48, 550.0], ["TopMetal1", 521.48, 650.0], ["TopMetal1", 521.48, 750.0], ["TopMetal1", 521.48, 850.0], ["TopMetal1", 521.48, 950.0],
  ["TopMetal1", 597.08, 50.0], ["TopMetal1", 597.08, 150.0], ["TopMetal1", 597.08, 250.0], ["TopMetal1", 597.08, 350.0], ["TopMetal1", 597.08, 450.0], ["TopMetal1", 597.08, 550.0], ["TopMetal1", 597.08, 650.0], ["TopMetal1", 597.08, 750.0], ["TopMetal1", 597.08, 850.0], ["TopMetal1", 597.08, 950.0],
  ["TopMetal1", 672.68, 50.0], ["TopMetal1", 672.68, 150.0], ["TopMetal1", 672.68, 250.0], ["TopMetal1", 672.68, 350.0], ["TopMetal1", 672.68, 450.0], ["TopMetal1", 672.68, 550.0], ["TopMetal1", 672.68, 650.0], ["TopMetal1", 672.68, 750.0], ["TopMetal1", 672.68, 850.0], ["TopMetal1", 672.68, 950.0],
  ["TopMetal1", 748.28, 50.0], ["TopMetal1", 748.28, 150.0], ["TopMetal1", 748.28, 250.0], ["TopMetal1", 748.28, 350.0], ["TopMetal1", 748.28, 450.0], ["TopMetal1", 748.28, 550.0], ["TopMetal1", 748.28, 650.0], ["TopMetal1", 748.28, 750.0], ["TopMetal1", 748.28, 850.0], ["TopMetal1", 748.28, 950.0],
  ["TopMetal1", 823.88, 50.0], ["TopMetal1", 823.88, 150.0], ["TopMetal1", 823.88, 250.0], ["TopMetal1", 823.88, 350.0], ["TopMetal1", 823.88, 450.0], ["TopMetal1", 823.88, 550.0], ["TopMetal1", 823.88, 650.0], ["TopMetal1", 823.88, 750.0], ["TopMetal1", 823.88, 850.0], ["TopMetal1", 823.88, 950.0],
  ["TopMetal1", 899.48, 50.0], ["TopMetal1", 899.48, 150.0], ["TopMetal1", 899.48, 250.0], ["TopMetal1", 899.48, 350.0], ["TopMetal1", 899.48, 450.0], ["TopMetal1", 899.48, 550.0], ["TopMetal1", 899.48, 650.0], ["TopMetal1", 899.48, 750.0], ["TopMetal1", 899.48, 850.0], ["TopMetal1", 899.48, 950.0],
  ["TopMetal1", 975.08, 50.0], ["TopMetal1", 975.08, 150.0], ["TopMetal1", 975.08, 250.0], ["TopMetal1", 975.08, 350.0], ["TopMetal1", 975.08, 450.0], ["TopMetal1", 975.08, 550.0], ["TopMetal1", 975.08, 650.0], ["TopMetal1", 975.08, 750.0], ["TopMetal1", 975.08, 850.0], ["TopMetal1", 975.08, 950.0],
  ["TopMetal1", 1050.68, 50.0], ["TopMetal1", 1050.68, 150.0], ["TopMetal1", 1050.68, 250.0], ["TopMetal1", 1050.68, 350.0], ["TopMetal1", 1050.68, 450.0], ["TopMetal1", 1050.68, 550.0], ["TopMetal1", 1050.68, 650.0], ["TopMetal1", 1050.68, 750.0], ["TopMetal1", 1050.68, 850.0], ["TopMetal1", 1050.68, 950.0],
  ["TopMetal1", 1126.28, 50.0], ["TopMetal1", 1126.28, 150.0], ["TopMetal1", 1126.28, 250.0], ["TopMetal1", 1126.28, 350.0], ["TopMetal1", 1126.28, 450.0], ["TopMetal1", 1126.28, 550.0], ["TopMetal1", 1126.28, 650.0], ["TopMetal1", 1126.28, 750.0], ["TopMetal1", 1126.28, 850.0], ["TopMetal1", 1126.28, 950.0],
  ["TopMetal1", 1201.88, 50.0], ["TopMetal1", 1201.88, 150.0], ["TopMetal1", 1201.88, 250.0], ["TopMetal1", 1201.88, 350.0], ["TopMetal1", 1201.88, 450.0], ["TopMetal1", 1201.88, 550.0], ["TopMetal1", 1201.88, 650.0], ["TopMetal1", 1201.88, 750.0], ["TopMetal1", 1201.88, 850.0], ["TopMetal1", 1201.88, 950.0],
  ["TopMetal1", 1277.48, 50.0], ["TopMetal1", 1277.48, 150.0], ["TopMetal1", 1277.48, 250.0], ["TopMetal1", 1277.48, 350.0], ["TopMetal1", 1277.48, 450.0], ["TopMetal1", 1277.48, 550.0], ["TopMetal1", 1277.48, 650.0], ["TopMetal1", 1277.48, 750.0], ["TopMetal1", 1277.48, 850.0], ["TopMetal1", 1277.48, 950.0],
  ["TopMetal1", 1353.08, 50.0], ["TopMetal1", 1353.08, 150.0], ["TopMetal1", 1353.08, 250.0], ["TopMetal1", 1353.08, 350.0], ["TopMetal1", 1353.08, 450.0], ["TopMetal1", 1353.08, 550.0], ["TopMetal1", 1353.08, 650.0], ["TopMetal1", 1353.08, 750.0], ["TopMetal1", 1353.08, 850.0], ["TopMetal1", 1353.08, 950.0],
  ["TopMetal1", 1428.68, 50.0], ["TopMetal1", 1428.68, 150.0], ["TopMetal1", 1428.68, 250.0], ["TopMetal1", 1428.68, 350.0], ["TopMetal1", 1428.68, 450.0], ["TopMetal1", 1428.68, 550.0], ["TopMetal1", 1428.68, 650.0], ["TopMetal1", 1428.68, 750.0], ["TopMetal1", 1428.68, 850.0], ["TopMetal1", 1428.68, 950.0],
  ["TopMetal1", 1504.28, 50.0], ["TopMetal1", 1504.28, 150.0], ["TopMetal1", 1504.28, 250.0], ["TopMetal1", 1504.28, 350.0], ["TopMetal1", 1504.28, 450.0], ["TopMetal1", 1504.28, 550.0], ["TopMetal1", 1504.28, 650.0], ["TopMetal1", 1504.28, 750.0], ["TopMetal1", 1504.28, 850.0], ["TopMetal1", 1504.28, 950.0],
  ["TopMetal1", 1579.88, 50.0], ["TopMetal1", 1579.88, 150.0], ["TopMetal1", 1579.88, 250.0], ["TopMetal1", 1579.88, 350.0], ["TopMetal1", 1579.88, 450.0], ["TopMetal1", 1579.88, 550.0], ["TopMetal1", 1579.88, 650.0], ["TopMetal1", 1579.88, 750.0], ["TopMetal1", 1579.88, 850.0], ["TopMetal1", 1579.88, 950.0],
  ["TopMetal1", 1655.48, 50.0], ["TopMetal1", 1655.48, 150.0], ["TopMetal1", 1655.48, 250.0], ["TopMetal1", 1655.48, 350.0], ["TopMetal1", 1655.48, 450.0], ["TopMetal1", 1655.48, 550.0], ["TopMetal1", 1655.48, 650.0], ["TopMetal1", 1655.48, 750.0], ["TopMetal1", 1655.48, 850.0], ["TopMetal1", 1655.48, 950.0],
  ["TopMetal1", 1731.08, 50.0], ["TopMetal1", 1731.08, 150.0], ["TopMetal1", 1731.08, 250.0], ["TopMetal1", 1731.08, 350.0], ["TopMetal1", 1731.08, 450.0], ["TopMetal1", 1731.08, 550.0], ["TopMetal1", 1731.08, 650.0], ["TopMetal1", 1731.08, 750.0], ["TopMetal1", 1731.08, 850.0], ["TopMetal1", 1731.08, 950.0],
  ["TopMetal1", 1806.68, 50.0], ["TopMetal1", 1806.68, 150.0], ["TopMetal1", 1806.68, 250.0], ["TopMetal1", 1806.68, 350.0], ["TopMetal1", 1806.68, 450.0], ["TopMetal1", 1806.68, 550.0], ["TopMetal1", 1806.68, 650.0], ["TopMetal1", 1806.68, 750.0], ["TopMetal1", 1806.68, 850.0], ["TopMetal1", 1806.68, 950.0],
  ["TopMetal1", 1882.28, 50.0], ["TopMetal1", 1882.28, 150.0], ["TopMetal1", 1882.28, 250.0], ["TopMetal1", 1882.28, 350.0], ["TopMetal1", 1882.28, 450.0], ["TopMetal1", 1882.28, 550.0], ["TopMetal1", 1882.28, 650.0], ["TopMetal1", 1882.28, 750.0], ["TopMetal1", 1882.28, 850.0], ["TopMetal1", 1882.28, 950.0],
  ["TopMetal1", 1957.88, 50.0], ["TopMetal1", 1957.88, 150.0], ["TopMetal1", 1957.88, 250.0], ["TopMetal1", 1957.88, 350.0], ["TopMetal1", 1957.88, 450.0], ["TopMetal1", 1957.88, 550.0], ["TopMetal1", 1957.88, 650.0], ["TopMetal1", 1957.88, 750.0], ["TopMetal1", 1957.88, 850.0], ["TopMetal1", 1957.88, 950.0],
  ["TopMetal1", 2033.48, 50.0], ["TopMetal1", 2033.48, 150.0], ["TopMetal1", 2033.48, 250.0], ["TopMetal1", 2033.48, 350.0], ["TopMetal1", 2033.48, 450.0], ["TopMetal1", 2033.48, 550.0], ["TopMetal1", 2033.48, 650.0], ["TopMetal1", 2033.48, 750.0], ["TopMetal1", 2033.48, 850.0], ["TopMetal1", 2033.48, 950.0],
]
sources.VSS = [
  ["TopMetal1", 30.08, 50.0], ["TopMetal1", 30.08, 150.0], ["TopMetal1", 30.08, 250.0], ["TopMetal1", 30.08, 350.0], ["TopMetal1", 30.08, 450.0], ["TopMetal1", 30.08, 550.0], ["TopMetal1", 30.08, 650.0], ["TopMetal1", 30.08, 750.0], ["TopMetal1", 30.08, 850.0], ["TopMetal1", 30.08, 950.0],
  ["TopMetal1", 105.68, 50.0], ["TopMetal1", 105.68, 150.0], ["TopMetal1", 105.68, 250.0], ["TopMetal1", 105.68, 350.0], ["TopMetal1", 105.68, 450.0], ["TopMetal1", 105.68, 550.0], ["TopMetal1", 105.68, 650.0], ["TopMetal1", 105.68, 750.0], ["TopMetal1", 105.68, 850.0], ["TopMetal1", 105.68, 950.0],
  ["TopMetal1", 181.28, 50.0], ["TopMetal1", 181.28, 150.0], ["TopMetal1", 181.28, 250.0], ["TopMetal1", 181.28, 350.0], ["TopMetal1", 181.28, 450.0], ["TopMetal1", 181.28, 550.0], ["TopMetal1", 181.28, 650.0], ["TopMetal1", 181.28, 750.0], ["TopMetal1", 181.28, 850.0], ["TopMetal1", 181.28, 950.0],
  ["TopMetal1", 256.88, 50.0], ["TopMetal1", 256.88, 150.0], ["TopMetal1", 256.88, 250.0], ["TopMetal1", 256.88, 350.0], ["TopMetal1", 256.88, 450.0], ["TopMetal1", 256.88, 550.0], ["TopMetal1", 256.88, 650.0], ["TopMetal1", 256.88, 750.0], ["TopMetal1", 256.88, 850.0], ["TopMetal1", 256.88, 950.0],
  ["TopMetal1", 332.48, 50.0], ["TopMetal1", 332.48, 150.0], ["TopMetal1", 332.48, 250.0], ["TopMetal1", 332.48, 350.0], ["TopMetal1", 332.48, 450.0], ["TopMetal1", 332.48, 550.0], ["TopMetal1", 332.48, 650.0], ["TopMetal1", 332.48, 750.0], ["TopMetal1", 332.48, 850.0], ["TopMetal1", 332.48, 950.0],
  ["TopMetal1", 408.08, 50.0], ["TopMetal1", 408.08, 150.0], ["TopMetal1", 408.08, 250.0], ["TopMetal1", 408.08, 350.0], ["TopMetal1", 408.08, 450.0], ["TopMetal1", 408.08, 550.0], ["TopMetal1", 408.08, 650.0], ["TopMetal1", 408.08, 750.0], ["TopMetal1", 408.08, 850.0], ["TopMetal1", 408.08, 950.0],
  ["TopMetal1", 483.68, 50.0], ["TopMetal1", 483.68, 150.0], ["TopMetal1", 483.68, 250.0], ["TopMetal1", 483.68, 350.0], ["TopMetal1", 483.68, 450.0], ["TopMetal1", 483.68, 550.0], ["TopMetal1", 483.68, 650.0], ["TopMetal1", 483.68, 750.0], ["TopMetal1", 483.68, 850.0], ["TopMetal1", 483.68, 950.0],
  ["TopMetal1", 559.28, 50.0], ["TopMetal1", 559.28, 150.0], ["TopMetal1", 559.28, 250.0], ["TopMetal1", 559.28, 350.0], ["TopMetal1", 559.28, 450.0], ["TopMetal1", 559.28, 550.0], ["TopMetal1", 559.28, 650.0], ["TopMetal1", 559.28, 750.0], ["TopMetal1", 559.28, 850.0], ["TopMetal1", 559.28, 950.0],
  ["TopMetal1", 634.88, 50.0], ["TopMetal1", 634.88, 150.0], ["TopMetal1", 634.88, 250.0], ["TopMetal1", 634.88, 350.0], ["TopMetal1", 634.88, 450.0], ["TopMetal1", 634.88, 550.0], ["TopMetal1", 634.88, 650.0], ["TopMetal1", 634.88, 750.0], ["TopMetal1", 634.88, 850.0], ["TopMetal1", 634.88, 950.0],
  ["TopMetal1", 710.48, 50.0], ["TopMetal1", 710.48, 150.0], ["TopMetal1", 710.48, 250.0], ["TopMetal1", 710.48, 350.0], ["TopMetal1", 710.48, 450.0], ["TopMetal1", 710.48, 550.0], ["TopMetal1", 710.48, 650.0], ["TopMetal1", 710.48, 750.0], ["TopMetal1", 710.48, 850.0], ["TopMetal1", 710.48, 950.0],
  ["TopMetal1", 786.08, 50.0], ["TopMetal1", 786.08, 150.0], ["TopMetal1", 786.08, 250.0], ["TopMetal1", 786.08, 350.0], ["TopMetal1", 786.08, 450.0], ["TopMetal1", 786.08, 550.0], ["TopMetal1", 786.08, 650.0], ["TopMetal1", 786.08, 750.0], ["TopMetal1", 786.08, 850.0], ["TopMetal1", 786.08, 950.0],
  ["TopMetal1", 861.68, 50.0], ["TopMetal1", 861.68, 150.0], ["TopMetal1", 861.68, 250.0], ["TopMetal1", 861.68, 350.0], ["TopMetal1", 861.68, 450.0], ["TopMetal1", 861.68, 550.0], ["TopMetal1", 861.68, 650.0], ["TopMetal1", 861.68, 750.0], ["TopMetal1", 861.68, 850.0], ["TopMetal1", 861.68, 950.0],
  ["TopMetal1", 937.28, 50.0], ["TopMetal1", 937.28, 150.0], ["TopMetal1", 937.28, 250.0], ["TopMetal1", 937.28, 350.0], ["TopMetal1", 937.28, 450.0], ["TopMetal1", 937.28, 550.0], ["TopMetal1", 937.28, 650.0], ["TopMetal1", 937.28, 750.0], ["TopMetal1", 937.28, 850.0], ["TopMetal1", 937.28, 950.0],
  ["TopMetal1", 1012.88, 50.0], ["TopMetal1", 1012.88, 150.0], ["TopMetal1", 1012.88, 250.0], ["TopMetal1", 1012.88, 350.0], ["TopMetal1", 1012.88, 450.0], ["TopMetal1", 1012.88, 550.0], ["TopMetal1", 1012.88, 650.0], ["TopMetal1", 1012.88, 750.0], ["TopMetal1", 1012.88, 850.0], ["TopMetal1", 1012.88, 950.0],
  ["TopMetal1", 1088.48, 50.0], ["TopMetal1", 1088.48, 150.0], ["TopMetal1", 1088.48, 250.0], ["TopMetal1", 1088.48, 350.0], ["TopMetal1", 1088.48, 450.0], ["TopMetal1", 1088.48, 550.0], ["TopMetal1", 1088.48, 650.0], ["TopMetal1", 1088.48, 750.0], ["TopMetal1", 1088.48, 850.0], ["TopMetal1", 1088.48, 950.0],
  ["TopMetal1", 1164.08, 50.0], ["TopMetal1", 1164.08, 150.0], ["TopMetal1", 1164.08, 250.0], ["TopMetal1", 1164.08, 350.0], ["TopMetal1", 1164.08, 450.0], ["TopMetal1", 1164.08, 550.0], ["TopMetal1", 1164.08, 650.0], ["TopMetal1", 1164.08, 750.0], ["TopMetal1", 1164.08, 850.0], ["TopMetal1", 1164.08, 950.0],
  ["TopMetal1", 1239.68, 50.0], ["TopMetal1", 1239.68, 150.0], ["TopMetal1", 1239.68, 250.0], ["TopMetal1", 1239.68, 350.0], ["TopMetal1", 1239.68, 450.0], ["TopMetal1", 1239.68, 550.0], ["TopMetal1", 1239.68, 650.0], ["TopMetal1", 1239.68, 750.0], ["TopMetal1", 1239.68, 850.0], ["TopMetal1", 1239.68, 950.0],
  ["TopMetal1", 1315.28, 50.0], ["TopMetal1", 1315.28, 150.0], ["TopMetal1", 1315.28, 250.0], ["TopMetal1", 1315.28, 350.0], ["TopMetal1", 1315.28, 450.0], ["TopMetal1", 1315.28, 550.0], ["TopMetal1", 1315.28, 650.0], ["TopMetal1", 1315.28, 750.0], ["TopMetal1", 1315.28, 850.0], ["TopMetal1", 1315.28, 950.0],
  ["TopMetal1", 1390.88, 50.0], ["TopMetal1", 1390.88, 150.0], ["TopMetal1", 1390.88, 250.0], ["TopMetal1", 1390.88, 350.0], ["TopMetal1", 1390.88, 450.0], ["TopMetal1", 1390.88, 550.0], ["TopMetal1", 1390.88, 650.0], ["TopMetal1", 1390.88, 750.0], ["TopMetal1", 1390.88, 850.0], ["TopMetal1", 1390.88, 950.0],
  ["TopMetal1", 1466.48, 50.0], ["TopMetal1", 1466.48, 150.0], ["TopMetal1", 1466.48, 250.0], ["TopMetal1", 1466.48, 350.0], ["TopMetal1", 1466.48, 450.0], ["TopMetal1", 1466.48, 550.0], ["TopMetal1", 1466.48, 650.0], ["TopMetal1", 1466.48, 750.0], ["TopMetal1", 1466.48, 850.0], ["TopMetal1", 1466.48, 950.0],
  ["TopMetal1", 1542.08, 50.0], ["TopMetal1", 1542.08, 150.0], ["TopMetal1", 1542.08, 250.0], ["TopMetal1", 1542.08, 350.0], ["TopMetal1", 1542.08, 450.0], ["TopMetal1", 1542.08, 550.0], ["TopMetal1", 1542.08, 650.0], ["TopMetal1", 1542.08, 750.0], ["TopMetal1", 1542.08, 850.0], ["TopMetal1", 1542.08, 950.0],
  ["TopMetal1", 1617.68, 50.0], ["TopMetal1", 1617.68, 150.0], ["TopMetal1", 1617.68, 250.0], ["TopMetal1", 1617.68, 350.0], ["TopMetal1", 1617.68, 450.0], ["TopMetal1", 1617.68, 550.0], ["TopMetal1", 1617.68, 650.0], ["TopMetal1", 1617.68, 750.0], ["TopMetal1", 1617.68, 850.0], ["TopMetal1", 1617.68, 950.0],
  ["TopMetal1", 1693.28, 50.0], ["TopMetal1", 1693.28, 150.0], ["TopMetal1", 1693.28, 250.0], ["TopMetal1", 1693.28, 350.0], ["TopMetal1", 1693.28, 450.0], ["TopMetal1", 1693.28, 550.0], ["TopMetal1", 1693.28, 650.0], ["TopMetal1", 1693.28, 750.0], ["TopMetal1", 1693.28, 850.0], ["TopMetal1", 1693.28, 950.0],
  ["TopMetal1", 1768.88, 50.0], ["TopMetal1", 1768.88, 150.0], ["TopMetal1", 1768.88, 250.0], ["TopMetal1", 1768.88, 350.0], ["TopMetal1", 1768.88, 450.0], ["TopMetal1", 1768.88, 550.0], ["TopMetal1", 1768.88, 650.0], ["TopMetal1", 1768.88, 750.0], ["TopMetal1", 1768.88, 850.0], ["TopMetal1", 1768.88, 950.0],
  ["TopMetal1", 1844.48, 50.0], ["TopMetal1", 1844.48, 150.0], ["TopMetal1", 1844.48, 250.0], ["TopMetal1", 1844.48, 350.0], ["TopMetal1", 1844.48, 450.0], ["TopMetal1", 1844.48, 550.0], ["TopMetal1", 1844.48, 650.0], ["TopMetal1", 1844.48, 750.0], ["TopMetal1", 1844.48, 850.0], ["TopMetal1", 1844.48, 950.0],
  ["TopMetal1", 1920.08, 50.0], ["TopMetal1", 1920.08, 150.0], ["TopMetal1", 1920.08, 250.0], ["TopMetal1", 1920.08, 350.0], ["TopMetal1", 1920.08, 450.0], ["TopMetal1", 1920.08, 550.0], ["TopMetal1", 1920.08, 650.0], ["TopMetal1", 1920.08, 750.0], ["TopMetal1", 1920.08, 850.0], ["TopMetal1", 1920.08, 950.0],
  ["TopMetal1", 1995.68, 50.0], ["TopMetal1", 1995.68, 150.0], ["TopMetal1", 1995.68, 250.0], ["TopMetal1", 1995.68, 350.0], ["TopMetal1", 1995.68, 450.0], ["TopMetal1", 1995.68, 550.0], ["TopMetal1", 1995.68, 650.0], ["TopMetal1", 1995.68, 750.0], ["TopMetal1", 1995.68, 850.0], ["TopMetal1", 1995.68, 950.0],
  ["TopMetal1", 2071.28, 50.0], ["TopMetal1", 2071.28, 150.0], ["TopMetal1", 2071.28, 250.0], ["TopMetal1", 2071.28, 350.0], ["TopMetal1", 2071.28, 450.0], ["TopMetal1", 2071.28, 550.0], ["TopMetal1", 2071.28, 650.0], ["TopMetal1", 2071.28, 750.0], ["TopMetal1", 2071.28, 850.0], ["TopMetal1", 2071.28, 950.0],
]
