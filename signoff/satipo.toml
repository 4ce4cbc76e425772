include = ["signoff/satipo.limits.toml", "signoff/satipo.common.toml"]
design = "design.json"
patience = 4

# the flow's folder and variant; -D flow=... -D variant=... for a trial build
[vars]
flow = "build/flow"
variant = "base"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/satipo/$variant/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"
