# Revision B: the clip indication as an ECO on the final database of
# release 1.0.1, judged with the same limits and settings
include = ["signoff/satipo.limits.toml", "signoff/satipo.common.toml"]
name = "satipo_revb"
design = "build/revb/design.json"
patience = 4

[vars]
flow = "build/revb/flow"
start = "build/flow"

# the resynthesized patched RTL, and the ECO's final views
[files]
synth = "$flow/orfs/results/ihp-sg13g2/satipo/revb/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "revision B is a functional ECO on the routed database of release 1.0.1: new cells go into free sites, and no cell of 1.0.1 moves or goes"

# The change synthesizes to 177 cells in the modules whose RTL it touches
# (sequencer +111, write-back +44, host registers +19, MAC +2, round +1;
# the TAP and the core are rewired only), so the ECO may add at most half
# as much again for its clock leaves, lockups and repair buffers.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 265

[[allow]]
what = "latch"
names = ["revb_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) that the ECO puts at the chain steps between clock branches where the new flops join the chains; they feed only scan inputs"
