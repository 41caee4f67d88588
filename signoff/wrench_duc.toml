# Wrench-DUC sign-off

include = ["signoff/wrench_duc.limits.toml", "signoff/wrench_duc.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/wrench_duc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/wrench_duc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/wrench_duc/base/6_final.gds"

# Design review R5: a latency change in mid-run must turn the bench red
[[fault]]
patch = "tests/faults/r5_drop_stage.patch"
fails = "bench"
