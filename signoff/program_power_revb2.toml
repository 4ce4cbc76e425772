# The program window of the B2 workload run, for the own IR check's
# second load. Only its power check is run; everything else is judged by
# satipo_revb2.toml.
include = "signoff/satipo.limits.toml"
design = "build/revb2/design.json"
patience = 4

[vars]
flow = "build/revb2/flow"

[files]
synth = "$flow/orfs/results/ihp-sg13g2/satipo/revb2/1_2_yosys.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# corners: the kit's three, with the pad ring's Liberty
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes, as the plan's mode table
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "extest"
sdc = ["constraints/extest.sdc"]

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[power]
workload = "test=workload"
from_ns = "program_start_ns"
to_ns = "program_end_ns"
