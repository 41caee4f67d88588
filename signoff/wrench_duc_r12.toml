# Wrench-DUC release 1.2 sign-off

include = ["signoff/wrench_duc.limits.toml", "signoff/wrench_duc.common.toml"]
name = "wrench_duc-r12"
design = "build/eco/src/design.json"
patience = 4

# The synthesized netlist of the changed RTL, so that equiv and rtl prove the
# patch, and the layout that the ECO made from release 1.1's
[files]
synth = "build/flow/results/ihp-sg13g2/wrench_duc/r12/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wrench_duc/r12/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wrench_duc/r12/6_final.gds"

# Release 1.1's final layout is the start
[frozen]
start = "build/flow/results/ihp-sg13g2/wrench_duc/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "spare_*",
  "u_apb_regs/ctrl*", "u_config_sync/held_ctrl*", "u_config_sync/ch_invert*", "lane_invert*",
  # The release's cells that the ECO swept as dead logic, from its
  # swept_cells.txt; scripts/frozen_except.py writes the lines below
  # swept cells: begin
  "u_apb_regs/_1275_", "u_apb_regs/_1276_", "u_apb_regs/_1277_", "u_apb_regs/_1278_",
  "u_apb_regs/_1279_", "u_apb_regs/_1280_", "u_apb_regs/_1281_", "u_apb_regs/_1282_",
  "u_apb_regs/_1283_", "u_apb_regs/_1284_", "u_apb_regs/_1285_", "u_apb_regs/_1286_",
  "u_apb_regs/_1287_", "u_apb_regs/_1288_", "u_apb_regs/_1289_", "u_apb_regs/_1290_",
  "u_apb_regs/_1291_", "u_apb_regs/_1292_", "u_apb_regs/_1293_", "u_apb_regs/_1294_",
  "u_apb_regs/_1295_", "u_apb_regs/_1296_", "u_apb_regs/_1297_", "u_apb_regs/_1298_",
  "u_apb_regs/_1299_", "u_apb_regs/_1300_", "u_apb_regs/_1301_", "u_apb_regs/_1302_",
  "u_apb_regs/_1303_", "u_apb_regs/_1305_", "u_tx_lane1/_363_", "u_tx_lane1/_364_",
  "u_tx_lane1/_365_", "u_tx_lane1/_366_", "u_tx_lane1/_367_", "u_tx_lane1/_368_",
  "u_tx_lane1/_369_", "u_tx_lane1/_370_", "u_tx_lane1/_371_", "u_tx_lane1/_373_",
  "u_tx_lane1/_374_", "u_tx_lane1/_375_", "u_tx_lane1/_377_", "u_tx_lane1/_378_",
  "u_tx_lane1/_379_", "u_tx_lane1/_380_", "u_tx_lane1/_381_", "u_tx_lane1/_382_",
  "u_tx_lane1/_383_", "u_tx_lane1/_384_", "u_tx_lane1/_385_", "u_tx_lane1/_386_",
  "u_tx_lane1/_387_", "u_tx_lane1/_388_", "u_tx_lane1/_389_", "u_tx_lane1/_390_",
  "u_tx_lane1/_392_", "u_tx_lane1/_393_", "u_tx_lane1/_394_", "u_tx_lane1/_395_",
  "u_tx_lane1/_396_", "u_tx_lane1/_397_", "u_tx_lane1/_398_", "u_tx_lane1/_399_",
  "u_tx_lane1/_400_", "u_tx_lane1/_401_", "u_tx_lane1/_402_", "u_tx_lane1/_403_",
  "u_tx_lane1/_404_", "u_tx_lane1/_405_", "u_tx_lane1/_406_", "u_tx_lane1/_407_",
  "u_tx_lane1/_408_", "u_tx_lane1/_409_", "u_tx_lane1/_410_", "u_tx_lane1/_411_",
  "u_tx_lane1/_412_", "u_tx_lane1/_413_", "u_tx_lane1/_414_", "u_tx_lane1/_415_",
  "u_tx_lane1/_416_", "u_tx_lane1/_417_", "u_tx_lane1/_418_", "u_tx_lane1/_419_",
  "u_tx_lane1/_420_", "u_tx_lane1/_421_", "u_tx_lane1/_422_", "u_tx_lane1/_423_",
  "u_tx_lane1/_424_", "u_tx_lane1/_425_", "u_tx_lane1/_426_", "u_tx_lane1/_427_",
  "u_tx_lane1/_428_", "u_tx_lane1/_429_", "u_tx_lane1/_430_", "u_tx_lane1/_431_",
  "u_tx_lane1/_432_", "u_tx_lane1/_433_", "u_tx_lane1/_434_", "u_tx_lane1/_435_",
  "u_tx_lane1/_436_", "u_tx_lane1/_437_", "u_tx_lane1/_438_", "u_tx_lane1/_439_",
  "u_tx_lane1/_440_", "u_tx_lane1/_441_", "u_tx_lane1/_442_", "u_tx_lane1/_443_",
  "u_tx_lane1/_444_", "u_tx_lane1/_445_", "u_tx_lane1/_446_", "u_tx_lane1/_448_",
  "u_tx_lane1/_449_", "u_tx_lane1/_451_", "u_tx_lane1/_452_", "u_tx_lane1/_453_",
  "u_tx_lane1/_454_", "u_tx_lane1/_455_", "u_tx_lane1/_456_", "u_tx_lane1/_458_",
  "u_tx_lane1/_459_", "u_tx_lane1/_460_", "u_tx_lane1/_461_", "u_tx_lane1/_462_",
  "u_tx_lane1/_463_", "u_tx_lane1/_466_", "u_tx_lane1/_467_", "u_tx_lane1/_468_",
  "u_tx_lane1/_469_", "u_tx_lane1/_470_", "u_tx_lane1/_471_", "u_tx_lane1/_472_",
  "u_tx_lane1/_473_", "u_tx_lane1/_474_", "u_tx_lane1/_475_", "u_tx_lane1/_476_",
  "u_tx_lane1/_477_", "u_tx_lane1/_478_", "u_tx_lane1/_479_", "u_tx_lane1/_480_",
  "u_tx_lane1/_481_", "u_tx_lane1/_482_", "u_tx_lane1/_483_", "u_tx_lane1/_484_",
  "u_tx_lane1/_485_", "u_tx_lane1/_486_", "u_tx_lane1/_487_", "u_tx_lane1/_488_",
  "u_tx_lane1/_489_", "u_tx_lane1/_490_", "u_tx_lane1/_491_", "u_tx_lane1/_492_",
  "u_tx_lane1/_493_", "u_tx_lane1/_494_", "u_tx_lane1/_495_", "u_tx_lane1/_496_",
  "u_tx_lane1/_497_", "u_tx_lane1/_499_", "u_tx_lane1/_500_", "u_tx_lane1/_502_",
  "u_tx_lane1/_503_", "u_tx_lane1/_504_", "u_tx_lane1/_505_", "u_tx_lane1/_506_",
  "u_tx_lane1/_507_", "u_tx_lane1/_508_", "u_tx_lane1/_509_", "u_tx_lane1/_510_",
  "u_tx_lane1/_511_", "u_tx_lane1/_512_", "u_tx_lane1/_513_", "u_tx_lane1/_514_",
  "u_tx_lane1/_515_", "u_tx_lane1/_516_", "u_tx_lane1/_517_", "u_tx_lane1/_518_",
  "u_tx_lane1/_519_", "u_tx_lane1/_521_", "u_tx_lane1/_522_", "u_tx_lane1/_524_",
  "u_tx_lane1/_525_", "u_tx_lane1/_526_", "u_tx_lane1/_527_", "u_tx_lane1/_528_",
  "u_tx_lane1/_529_", "u_tx_lane1/_530_", "u_tx_lane1/_531_", "u_tx_lane1/_532_",
  "u_tx_lane1/_533_", "u_tx_lane1/_534_", "u_tx_lane1/_535_", "u_tx_lane1/_536_",
  "u_tx_lane1/_537_", "u_tx_lane1/_538_", "u_tx_lane1/_539_", "u_tx_lane1/_540_",
  "u_tx_lane1/_541_", "u_tx_lane1/_542_", "u_tx_lane1/_543_", "u_tx_lane1/_544_",
  "u_tx_lane1/place8008", "u_tx_lane1/place8770", "u_tx_lane1/place8771", "u_tx_lane1/place8772",
  "u_tx_lane1/place8773", "u_tx_lane1/place8774", "u_tx_lane1/place8775", "u_tx_lane1/place8796",
  "u_tx_lane3/_363_", "u_tx_lane3/_364_", "u_tx_lane3/_365_", "u_tx_lane3/_366_",
  "u_tx_lane3/_367_", "u_tx_lane3/_368_", "u_tx_lane3/_369_", "u_tx_lane3/_370_",
  "u_tx_lane3/_371_", "u_tx_lane3/_373_", "u_tx_lane3/_374_", "u_tx_lane3/_375_",
  "u_tx_lane3/_377_", "u_tx_lane3/_378_", "u_tx_lane3/_379_", "u_tx_lane3/_380_",
  "u_tx_lane3/_381_", "u_tx_lane3/_382_", "u_tx_lane3/_383_", "u_tx_lane3/_384_",
  "u_tx_lane3/_385_", "u_tx_lane3/_386_", "u_tx_lane3/_387_", "u_tx_lane3/_388_",
  "u_tx_lane3/_389_", "u_tx_lane3/_390_", "u_tx_lane3/_392_", "u_tx_lane3/_393_",
  "u_tx_lane3/_394_", "u_tx_lane3/_395_", "u_tx_lane3/_396_", "u_tx_lane3/_397_",
  "u_tx_lane3/_398_", "u_tx_lane3/_399_", "u_tx_lane3/_400_", "u_tx_lane3/_401_",
  "u_tx_lane3/_402_", "u_tx_lane3/_403_", "u_tx_lane3/_404_", "u_tx_lane3/_405_",
  "u_tx_lane3/_406_", "u_tx_lane3/_407_", "u_tx_lane3/_408_", "u_tx_lane3/_409_",
  "u_tx_lane3/_410_", "u_tx_lane3/_411_", "u_tx_lane3/_412_", "u_tx_lane3/_413_",
  "u_tx_lane3/_414_", "u_tx_lane3/_415_", "u_tx_lane3/_416_", "u_tx_lane3/_417_",
  "u_tx_lane3/_418_", "u_tx_lane3/_419_", "u_tx_lane3/_420_", "u_tx_lane3/_421_",
  "u_tx_lane3/_422_", "u_tx_lane3/_423_", "u_tx_lane3/_424_", "u_tx_lane3/_425_",
  "u_tx_lane3/_426_", "u_tx_lane3/_427_", "u_tx_lane3/_428_", "u_tx_lane3/_429_",
  "u_tx_lane3/_430_", "u_tx_lane3/_431_", "u_tx_lane3/_432_", "u_tx_lane3/_433_",
  "u_tx_lane3/_434_", "u_tx_lane3/_435_", "u_tx_lane3/_436_", "u_tx_lane3/_437_",
  "u_tx_lane3/_438_", "u_tx_lane3/_439_", "u_tx_lane3/_440_", "u_tx_lane3/_441_",
  "u_tx_lane3/_442_", "u_tx_lane3/_443_", "u_tx_lane3/_444_", "u_tx_lane3/_445_",
  "u_tx_lane3/_446_", "u_tx_lane3/_448_", "u_tx_lane3/_449_", "u_tx_lane3/_451_",
  "u_tx_lane3/_452_", "u_tx_lane3/_453_", "u_tx_lane3/_454_", "u_tx_lane3/_455_",
  "u_tx_lane3/_456_", "u_tx_lane3/_458_", "u_tx_lane3/_459_", "u_tx_lane3/_460_",
  "u_tx_lane3/_461_", "u_tx_lane3/_462_", "u_tx_lane3/_463_", "u_tx_lane3/_466_",
  "u_tx_lane3/_467_", "u_tx_lane3/_468_", "u_tx_lane3/_469_", "u_tx_lane3/_470_",
  "u_tx_lane3/_471_", "u_tx_lane3/_472_", "u_tx_lane3/_473_", "u_tx_lane3/_474_",
  "u_tx_lane3/_475_", "u_tx_lane3/_476_", "u_tx_lane3/_477_", "u_tx_lane3/_478_",
  "u_tx_lane3/_479_", "u_tx_lane3/_480_", "u_tx_lane3/_481_", "u_tx_lane3/_482_",
  "u_tx_lane3/_483_", "u_tx_lane3/_484_", "u_tx_lane3/_485_", "u_tx_lane3/_486_",
  "u_tx_lane3/_487_", "u_tx_lane3/_488_", "u_tx_lane3/_489_", "u_tx_lane3/_490_",
  "u_tx_lane3/_491_", "u_tx_lane3/_492_", "u_tx_lane3/_493_", "u_tx_lane3/_494_",
  "u_tx_lane3/_495_", "u_tx_lane3/_496_", "u_tx_lane3/_497_", "u_tx_lane3/_499_",
  "u_tx_lane3/_500_", "u_tx_lane3/_502_", "u_tx_lane3/_503_", "u_tx_lane3/_504_",
  "u_tx_lane3/_505_", "u_tx_lane3/_506_", "u_tx_lane3/_507_", "u_tx_lane3/_508_",
  "u_tx_lane3/_509_", "u_tx_lane3/_510_", "u_tx_lane3/_511_", "u_tx_lane3/_512_",
  "u_tx_lane3/_513_", "u_tx_lane3/_514_", "u_tx_lane3/_515_", "u_tx_lane3/_516_",
  "u_tx_lane3/_517_", "u_tx_lane3/_518_", "u_tx_lane3/_519_", "u_tx_lane3/_521_",
  "u_tx_lane3/_522_", "u_tx_lane3/_524_", "u_tx_lane3/_525_", "u_tx_lane3/_526_",
  "u_tx_lane3/_527_", "u_tx_lane3/_528_", "u_tx_lane3/_529_", "u_tx_lane3/_530_",
  "u_tx_lane3/_531_", "u_tx_lane3/_532_", "u_tx_lane3/_533_", "u_tx_lane3/_534_",
  "u_tx_lane3/_535_", "u_tx_lane3/_536_", "u_tx_lane3/_537_", "u_tx_lane3/_538_",
  "u_tx_lane3/_539_", "u_tx_lane3/_540_", "u_tx_lane3/_541_", "u_tx_lane3/_542_",
  "u_tx_lane3/_543_", "u_tx_lane3/_544_", "u_tx_lane3/place8006", "u_tx_lane3/place8776",
  "u_tx_lane3/place8777", "u_tx_lane3/place8778", "u_tx_lane3/place8779", "u_tx_lane3/place8780",
  "u_tx_lane3/place8781", "u_tx_lane3/place8782",
  # swept cells: end
]
reason = "spare_* are the spare cell groups for a later metal-only fix, whose scan flops count as clock tree changes though their clock pins are tied low; the new CTRL bits, their held copies, the shadow inversion bits and the lanes' delayed inversion bits are new registers and new sinks of the clock tree; the swept cells are the release's scramblers of the Q lanes and its read multiplexer of PRDATA bits 6 and 7, which the copied cones replace and nothing reads any more. Cells that the ECO adds (eco_*) and the fill, which is removed and placed again around them, are not changes of [frozen] placement"

# Design review R5: a latency change in mid-run must turn the bench red
[[fault]]
patch = "tests/faults/r5_drop_stage.patch"
build = "make eco-source"
fails = "bench"

# Release 1.2's inversion: -32768 must not wrap, and each channel has its own bit
[[fault]]
patch = "tests/faults/r12_inversion_wrap.patch"
build = "make eco-source"
fails = "bench"

[[fault]]
patch = "tests/faults/r12_inversion_channel.patch"
build = "make eco-source"
fails = "bench"
