# Satipo-DSP, the flow's own constraints: operation with scan enable left free

create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name bclk -period 40.69 [get_ports tdm_bclk]
create_clock -name tck -period 100.0 [get_ports tck]

# Clocking as in operation. Scan enable stays free, so that repair buffers
# its net and sees the scan paths, which the mode constraints hold constant.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]
set_case_analysis 0 [get_pins {u_core/u_ain/u_port_a_clock/u_combine/B u_core/u_aout/u_port_a_clock/u_combine/B}]

# Boundary capture held off as in the func mode: the pins' paths into the
# boundary register are timed in extest.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/capture_boundary*] -filter "direction == output"]

source constraints/board.sdc

set_input_delay -clock bclk -max 18.0 [get_ports {tdm_in* tdm_fsync}]
set_input_delay -clock bclk -min 0.0 [get_ports {tdm_in* tdm_fsync}]
set_output_delay -clock bclk -max 16.0 [get_ports tdm_out*]
set_output_delay -clock bclk -min 0.0 [get_ports tdm_out*]

# The tester sets scan_en between capture pulses, so one core period
# bounds it from the pin and its hold is not checked.
set_input_delay -clock clk 0.0 [get_ports scan_en]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# tdm_in reaches the chain heads only in shift, where clk runs at 40 ns. The
# chain-head paths get that period here, or repair chases them at the core
# rate against the TDM input delay.
set_max_delay 40.0 -from [get_ports tdm_in*] -to [get_clocks clk]

source constraints/jtag.sdc
source constraints/host.sdc

source constraints/crossings.sdc
