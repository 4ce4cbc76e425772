# Host lines and chip reset, in every mode but extest

# The SPI pins are oversampled through synchronizers and rst_n is released
# through reset synchronizers, so none is in phase with a clock. One core
# period bounds each from its pin, with hold left out.
set host_inputs [get_ports {spi_sclk spi_cs_n spi_mosi rst_n}]
set_input_delay -clock clk 0.0 $host_inputs
set_max_delay 8.68 -ignore_clock_latency -from $host_inputs
set_false_path -hold -from $host_inputs

# spi_miso and irq_n are bus lines of every chip on the board, sampled by the
# host at its own pace. The core's drive is bounded like the inputs.
set host_lines [get_ports {spi_miso irq_n}]
set_output_delay -clock clk 0.0 $host_lines
set_max_delay 8.68 -ignore_clock_latency -to $host_lines
set_false_path -hold -to $host_lines
