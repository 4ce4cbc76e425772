# TAP pins, the same in every mode

set_input_delay -clock tck -max 40.0 [get_ports {tdi tms}]
set_input_delay -clock tck -min 0.0 [get_ports {tdi tms}]
set_output_delay -clock tck -max 35.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# trst_n resets the TAP at any time and is released with tck stopped, so it
# is bounded like the other asynchronous pins and its hold is not checked.
set_input_delay -clock tck 0.0 [get_ports trst_n]
set_max_delay 8.68 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
