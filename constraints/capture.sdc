# Satipo-DSP, scan capture at the core clock rate

create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name tck -period 100.0 [get_ports tck]

# As in shift, every scanned register runs on clk and the TAP is in
# Test-Logic-Reset. Scan enable is low between the shift phases.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]
set_case_analysis 0 [get_pins {u_core/u_ain/u_port_a_clock/u_combine/A u_core/u_aout/u_port_a_clock/u_combine/A}]

# The TAP holds neither SAMPLE nor EXTEST here, so the boundary register
# never captures and the pads' paths into it are cut.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/capture_boundary*] -filter "direction == output"]

source constraints/board.sdc

# The tester neither changes nor strobes the TDM pads between capture
# pulses, so they are bounded by one core period from the pin, hold left out.
set_input_delay -clock clk 0.0 [get_ports {tdm_in* tdm_fsync}]
set_output_delay -clock clk 0.0 [get_ports tdm_out*]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {tdm_in* tdm_fsync}]
set_false_path -hold -from [get_ports {tdm_in* tdm_fsync}]
set_max_delay 8.68 -ignore_clock_latency -to [get_ports tdm_out*]
set_false_path -hold -to [get_ports tdm_out*]

source constraints/jtag.sdc
source constraints/host.sdc
source constraints/crossings.sdc
