# Stepping B0: revision B with spare cell clusters in free sites of its
# routed database, judged with the same limits and settings
include = ["signoff/satipo.limits.toml", "signoff/satipo.common.toml"]
name = "satipo_revb0"
design = "build/revb/design.json"
patience = 4

[vars]
flow = "build/revb0/flow"
start = "build/revb/flow"

# revision B's synthesized netlist, since the spares drive nothing, and the
# final views of the spare insertion
[files]
synth = "$start/orfs/results/ihp-sg13g2/satipo/revb/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "B0 puts spare cells into free sites of revision B's routed database and moves no cell of it; signoff counts every register and latch as a clock-tree sink by its cell, whatever drives its clock pin, so the spare flops and latches, whose clock pins are tied low, would read as added sinks"

# The plan derives 64 clusters of 22 cells from the grid and the pin
# channels. signoff leaves antenna diodes out of cells_added, so the spares
# count 64 x 21 = 1,344 there.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1408

[[allow]]
what = "latch"
names = ["revb_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) that revision B's ECO put at the chain steps between clock branches where its new flops joined the chains; they feed only scan inputs"

[[allow]]
what = "latch"
names = ["spare_*_latch"]
reason = "spare lockup latches (sg13g2_dllrq_1), one in each cluster, for a later metal-only change; in B0 their inputs are tied (reset high, gate and data low) and their outputs are open"
