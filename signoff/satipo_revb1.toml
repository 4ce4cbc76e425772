# Stepping B1: the end-of-program interrupt as a metal-only change of B0,
# wired from its spare cells, judged with the same limits and settings
include = ["signoff/satipo.limits.toml", "signoff/satipo.common.toml"]
name = "satipo_revb1"
design = "build/revb1/design.json"
patience = 4

[vars]
flow = "build/revb1/flow"
start = "build/revb0/flow"

# the resynthesized B1 copy, and the ECO's final views
[files]
synth = "$flow/orfs/results/ihp-sg13g2/satipo/revb1/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "B1 changes only the metal and via layers of B0: spare cells already in place are wired, and no cell is added, removed, moved or resized"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[allow]]
what = "latch"
names = ["revb_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) that revision B's ECO put at the chain steps between clock branches where its new flops joined the chains; they feed only scan inputs"

[[allow]]
what = "latch"
names = ["spare_*_latch"]
reason = "spare lockup latches (sg13g2_dllrq_1), one in each cluster of B0, for a later metal-only change; their inputs are tied (reset high, gate and data low) and their outputs are open"
