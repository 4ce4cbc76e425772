# Satipo-DSP, scan shift at 25 MHz on the core clock pad

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]

# Test mode feeds every scanned register from clk, through the bclk mux and
# the clk side of each port A mux. The TAP is held in Test-Logic-Reset, so
# no instruction takes the pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]
set_case_analysis 0 [get_pins {u_core/u_ain/u_port_a_clock/u_combine/A u_core/u_aout/u_port_a_clock/u_combine/A}]

# The TAP holds neither SAMPLE nor EXTEST here, so the boundary register
# never captures and the pads' paths into it are cut.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/capture_boundary*] -filter "direction == output"]

source constraints/board.sdc

# Scan data on the TDM lanes
set_input_delay -clock clk -max 16.0 [get_ports tdm_in*]
set_input_delay -clock clk -min 0.0 [get_ports tdm_in*]
set_output_delay -clock clk -max 16.0 [get_ports tdm_out*]
set_output_delay -clock clk -min 0.0 [get_ports tdm_out*]

# The tester holds tdm_fsync during shift. It reaches only the idle
# receiver, so it is bounded from its pin. tdm_bclk reaches nothing while
# test_mode selects clk and the boundary register is idle.
set_input_delay -clock clk 0.0 [get_ports tdm_fsync]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports tdm_fsync]
set_false_path -hold -from [get_ports tdm_fsync]

source constraints/jtag.sdc
source constraints/host.sdc
source constraints/crossings.sdc
