# Satipo-DSP, memory BIST at the core clock rate

create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name bclk -period 40.69 [get_ports tdm_bclk]
create_clock -name tck -period 100.0 [get_ports tck]

# The TAP holds MBIST. Port A of each audio buffer is switched to clk, so the
# bclk side of its clock mux is off, while the halted TDM logic keeps bclk.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]
set_case_analysis 0 [get_pins {u_core/u_ain/u_port_a_clock/u_combine/A u_core/u_aout/u_port_a_clock/u_combine/A}]

# The TAP holds neither SAMPLE nor EXTEST here, so the boundary register
# never captures and the pads' paths into it are cut.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/capture_boundary*] -filter "direction == output"]

source constraints/board.sdc

# The TDM side is halted and its outputs send 0 while BIST runs, so its pads
# are bounded by one core period from the pin, hold left out.
set_input_delay -clock bclk 0.0 [get_ports {tdm_in* tdm_fsync}]
set_output_delay -clock bclk 0.0 [get_ports tdm_out*]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports {tdm_in* tdm_fsync}]
set_false_path -hold -from [get_ports {tdm_in* tdm_fsync}]
set_max_delay 8.68 -ignore_clock_latency -to [get_ports tdm_out*]
set_false_path -hold -to [get_ports tdm_out*]

source constraints/jtag.sdc
source constraints/host.sdc
source constraints/crossings.sdc
