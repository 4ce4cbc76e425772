# Sign-off settings that release 1.0.1 and revision B share: corners, modes,
# pad loads, macros, power, scan and crossings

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
reason = "the specification puts 10 pF in all on every output pad pin (9.7 pF of board and the pad's own pin on spi_miso, irq_n and tdo, 10 pF of board on the output-only TDM pads); the pads' Liberty caps the outside pin below that (2.1 to 2.2 pF at the slow corner, 4.2 at the typical, 6.5 at the fast, with the library's 1.2 ns default slew) while their delay tables reach 10 pF (three-state and bidirectional pads) or 15 pF (output pads), and no pad of the kit is rated for the load, so these pins are held to the tables' range"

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

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "The TAP and boundary registers take trst_n directly. With tms high at the release, each of them already loads its reset value in Test-Logic-Reset (u_tap.u_sync_done sees done low, because start is cleared with the TAP), so a release near a tck edge moves none of them."

# boundary capture of clock and reset pins
[[crossing]]
scheme = "other"
from = ["clk", "tdm_bclk", "rst_n"]
to = ["u_boundary.u_cell_clk.capture_shift", "u_boundary.u_cell_tdm_bclk.capture_shift", "u_boundary.u_cell_rst_n.capture_shift"]
modes = ["extest"]
reason = "These observe-only cells sample their pins at Capture-DR like every other pin, and the pins move on their own. The captured bit has half a tck period to settle before tdo_data or the next cell takes it, and it means something only while the board holds the pin."

# host pins
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["func", "capture", "bist"]
reason = "the SPI pins are oversampled by the core clock through two-flop synchronizers, and EXTEST holds them idle at the core"

# events and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.ready_toggle", "u_core.u_tx.turn_toggle"]
reason = "the input-ready and transmitter-turn events cross into clk as toggles, which change once a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.halt_request", "u_core.u_rx.halted"]
reason = "the TDM halt request and its acknowledge are the two levels of a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ain.u_port_a_clock.active0", "u_core.u_ain.u_port_a_clock.request0", "u_core.u_aout.u_port_a_clock.active0", "u_core.u_aout.u_port_a_clock.request0"]
reason = "handshake levels of the port A clock muxes, where each side opens its gate only after the other side reports its own gate closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_selected", "u_tap.start", "u_core.u_mbist.done"]
reason = "mbist_selected and start are levels that change only at Update-IR or Update-DR, and done is a level that answers start, so each holds for many periods of the clock that takes it"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx.ready_half"]
to = ["u_core.u_rx.input_half"]
reason = "ready_half is loaded on the same bclk edge as ready_toggle and changes next a frame later, so it is stable when the synchronized toggle enables input_half"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail"]
to = ["u_tap.bist_register"]
reason = "Capture-DR takes the fail flags only behind the synchronized done. On B2 the flags are cleared only when READY starts a run, and done stays low from the 0 to 1 change of start that asks for the run until that run has drained, so done is never high while the flags change. On the parts before B2 a change of start in a run's last cycles starts the next run with done still high (interface specification, JTAG), and a capture then reads that run's flags so far."

# port A of the audio buffers
[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.op_read", "u_core.u_mbist.op_write", "u_core.u_mbist.op_address", "u_core.u_mbist.op_data"]
to = ["u_core.u_ain.u_macro.A_BIST_*", "u_core.u_aout.u_macro.A_BIST_*"]
modes = ["func", "extest"]
reason = "the BIST operation registers change only in the RUN state, which MBIST reaches after the synchronized request0 has closed the bclk gate of each port A clock mux"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tx.aout_read", "u_core.u_tx.aout_address", "u_core.u_rx.busy", "u_core.u_rx.lane", "u_core.u_rx.slot", "u_core.u_rx.write_half", "u_core.u_rx.g_lane[*].shift"]
to = ["u_core.u_ain.u_macro.A_*", "u_core.u_aout.u_macro.A_*"]
modes = ["bist"]
reason = "The clk gate of port A opens only after the halt acknowledge and the synchronized active0 report that the bclk gate is closed. The halted TDM side keeps A_MEN low from then on, so the macro ignores the address and data that still move on bclk."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_aout.u_macro.A_DOUT"]
to = ["u_core.u_aout.a_capture"]
modes = ["bist"]
reason = "the synchronized halt holds aout_capture low, so the bclk capture register keeps its word while port A reads on clk"

# flagged data
[[crossing]]
scheme = "other"
from = ["u_core.u_aout.g_compare_a.bist_capture"]
to = ["u_core.u_mbist.ones_seen", "u_core.u_mbist.zeros_seen"]
modes = ["func", "extest"]
reason = "In operation bist_capture follows port A reads on bclk, and these two flags may sample it as it changes. The fail flags take them only through check, which stays low outside a BIST run, and a run starts only after port A has moved to clk."

# TDM pins outside operation
[[crossing]]
scheme = "static"
from = ["tdm_in", "tdm_fsync"]
modes = ["capture"]
reason = "the tester neither changes nor strobes the TDM pins between capture pulses"

[[crossing]]
scheme = "other"
from = ["tdm_in", "tdm_fsync"]
modes = ["bist"]
reason = "While MBIST holds the TDM side halted, framed stays low and busy is cleared, so nothing that these pins load reaches the input buffer or clk. Framing restarts at the first frame sync after the halt falls."
