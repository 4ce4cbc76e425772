# Satipo-DSP revision C sign-off limits: the 122.88 MHz speed grade,
# from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of 31,000 synthesized cells
cells = 62000

[limits]
# 2% per rail at 1.25 times the heavier load; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
# one core period bounds every crossing and asynchronous pin
max_delay_ns = 8.138

# core clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist", "extest"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.26]

# TDM bit clock
[[timing.clock]]
name = "bclk"
modes = ["func", "bist", "extest"]
period_ns = 40.69
uncertainty_ns = [0.05, 0.26]

# JTAG
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist", "extest"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.26]

# scan data on the TDM pads
[[timing.port]]
name = "tdm_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tdm_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# TDM audio
[[timing.port]]
name = "tdm_in*"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "tdm_fsync"
modes = ["func"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "tdm_out*"
modes = ["func"]
output_ns = [0.0, 16.0]

# TAP
[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist", "extest"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist", "extest"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "bist", "extest"]
output_ns = [0.0, 35.0]

# boundary register in EXTEST, at the TAP's own budgets
[[timing.port]]
name = "tdm_in*"
modes = ["extest"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "tdm_fsync"
modes = ["extest"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "spi_*"
modes = ["extest"]
input_ns = [0.0, 40.0]

[[timing.port]]
name = "irq_n"
modes = ["extest"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 35.0]

[[timing.port]]
name = "tdm_out*"
modes = ["extest"]
output_ns = [0.0, 35.0]

[[timing.port]]
name = "spi_miso"
modes = ["extest"]
output_ns = [0.0, 35.0]

# board loads on every output pad: 10 pF at the pad pin, as far as the
# kit's pad tables reach; a pad that can release its line (spi_miso, irq_n,
# tdo) adds up to 0.3 pF of its own, so the board gets 9.7 pF there
[[timing.port]]
name = "tdm_out*"
load_ff = 10000

[[timing.port]]
name = "spi_miso"
load_ff = 9700

[[timing.port]]
name = "irq_n"
load_ff = 9700

[[timing.port]]
name = "tdo"
load_ff = 9700

# board drivers on every input pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# throughput: one MAC per core cycle; the program still fits the 2,400-cycle
# frame of 115.2 MHz, so the part runs at either clock
[[goal]]
figure = "bench_macs_per_frame"
min = 2048

[[goal]]
figure = "bench_program_cycles"
max = 2400

# outline: the earlier parts' die, kept for the same package and bond
# diagram (52% core utilization at 1.830 mm2 of cells and macros)
[[goal]]
figure = "die_area_um2"
max = 6780000
