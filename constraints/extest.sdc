# Satipo-DSP, boundary-scan EXTEST at 10 MHz

create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name bclk -period 40.69 [get_ports tdm_bclk]
create_clock -name tck -period 100.0 [get_ports tck]

# EXTEST hands the output pads to the boundary update registers, and the
# core runs on in operation with port A of each audio buffer on bclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]
set_case_analysis 0 [get_pins {u_core/u_ain/u_port_a_clock/u_combine/B u_core/u_aout/u_port_a_clock/u_combine/B}]

source constraints/board.sdc

# Boundary data pads at the TAP's own budgets. Inputs are captured on the
# rising tck edge, outputs updated on the falling one.
set boundary_inputs [get_ports {tdm_in* tdm_fsync spi_sclk spi_cs_n spi_mosi spi_miso irq_n}]
set boundary_outputs [get_ports {tdm_out* spi_miso irq_n}]
set_input_delay -clock tck -max 40.0 $boundary_inputs
set_input_delay -clock tck -min 0.0 $boundary_inputs
set_output_delay -clock tck -max 35.0 $boundary_outputs
set_output_delay -clock tck -min 0.0 $boundary_outputs

# rst_n is released through reset synchronizers, out of phase with every
# clock, so it is bounded from its pin with hold left out.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

source constraints/jtag.sdc
source constraints/crossings.sdc
