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
  "eco_cell_*", "eco_tie_*", "eco12_hold_*",
  "spare_*",
  "FILLER_*",
  "u_apb_regs/ctrl*", "u_config_sync/held_ctrl*", "u_config_sync/ch_invert*", "lane_invert*",
]
reason = "eco_cell_* and eco_tie_* are the cones copied from the changed netlist and their ties, eco12_hold_* the delay cells of the ECO's hold repair; spare_* are the spare cell groups for a later metal-only fix; the fill is removed and placed again around the new cells; the new CTRL bits, their held copies, the shadow inversion bits and the lanes' delayed inversion bits are new registers and new sinks of the clock tree"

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
