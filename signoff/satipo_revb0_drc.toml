# The kit's full DRC deck, extra rules included, on the B0 layout. Only its
# drc check is run (make drc-revb0); everything else is judged by
# satipo_revb0.toml, whose shared settings leave the extra rules out.
include = "signoff/satipo.limits.toml"
name = "satipo_revb0_drc"
design = "build/revb/design.json"
patience = 4

[vars]
flow = "build/revb0/flow"

[files]
synth = "build/revb/flow/orfs/results/ihp-sg13g2/satipo/revb/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[decks]
extra_rules = true

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
