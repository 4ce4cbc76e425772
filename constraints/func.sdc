# Satipo-DSP, functional mode

create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name bclk -period 40.69 [get_ports tdm_bclk]
create_clock -name tck -period 100.0 [get_ports tck]

# Operation: no test mode, and no TAP instruction that takes the pins or
# the memories. Port A of each audio buffer then runs on bclk, so its clock
# mux is held with the clk side off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]
set_case_analysis 0 [get_pins {u_core/u_ain/u_port_a_clock/u_combine/B u_core/u_aout/u_port_a_clock/u_combine/B}]

# The boundary register captures pins in operation only under SAMPLE, where
# every pin moves on its own clock and the capture is asynchronous by
# nature. The same pin-to-capture paths are timed in extest against the
# TAP's own budgets, so here the capture enable is held low and the pads'
# paths into the boundary register are cut.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/capture_boundary*] -filter "direction == output"]

source constraints/board.sdc

# TDM lanes, launched and sampled on the rising bclk edge
set_input_delay -clock bclk -max 18.0 [get_ports {tdm_in* tdm_fsync}]
set_input_delay -clock bclk -min 0.0 [get_ports {tdm_in* tdm_fsync}]
set_output_delay -clock bclk -max 16.0 [get_ports tdm_out*]
set_output_delay -clock bclk -min 0.0 [get_ports tdm_out*]

source constraints/jtag.sdc
source constraints/host.sdc

source constraints/crossings.sdc
