include = "signoff/satipo.limits.toml"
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

# board loads on the output pads
[[timing.macro_pin]]
name = ["u_pad_e_tdm_out0/pad", "u_pad_e_tdm_out1/pad", "u_pad_e_tdm_out2/pad", "u_pad_e_tdm_out3/pad",
        "u_pad_e_tdm_out4/pad", "u_pad_e_tdm_out5/pad", "u_pad_e_tdm_out6/pad", "u_pad_e_tdm_out7/pad",
        "u_pad_n_spi_miso/pad", "u_pad_n_irq_n/pad", "u_pad_s_tdo/pad"]
reason = "the specification puts 10 pF of board on every output pad; the output pads' Liberty caps the outside pin below that (1.2 to 2.1 pF, 1.2 ns slew) while their delay tables reach 15 pF, and no pad of the kit is rated for the load, so these pins are held to the tables' range"

# The kit's extra DRC rules take over an hour on a die of this size, and a
# release run above 10,000 cells leaves them out too.
[decks]
extra_rules = false

# kit memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# power from the workload run; its MBIST part is expected to be the heavier load
[power]
workload = "test=workload"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"

# scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["tdm_out"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan stage and the chains stitched after global placement; with scan_en low every scan flop takes D, and the chain tails replace the tied scan_out bits on the tdm_out test-mode mux, so tdm_out differs from the RTL only while test_mode is high"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) at chain steps between clock branches and clock-tree quadrants; they feed only scan inputs"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist", "extest"]
reason = "rst_n reaches the clk and bclk domains through their own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the scanned registers' resets from the pin and holds rst_n high while it shifts and captures"
