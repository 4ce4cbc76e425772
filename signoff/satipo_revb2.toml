# Stepping B2: three RTL faults of every release mended as a metal-only
# change of B1, wired from B0's spare cells, judged with the same limits and
# settings
include = ["signoff/satipo.limits.toml", "signoff/satipo.common.toml"]
name = "satipo_revb2"
design = "build/revb2/design.json"
patience = 4

[vars]
flow = "build/revb2/flow"
start = "build/revb1/flow"

# the resynthesized B2 copy, and the ECO's final views
[files]
synth = "$flow/orfs/results/ihp-sg13g2/satipo/revb2/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "B2 changes only the metal and via layers of B1: spare cells already in place are wired, start pins are connected again, and no cell is added, removed, moved or resized"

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
