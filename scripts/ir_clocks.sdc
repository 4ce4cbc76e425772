# Clocks alone, for the IR check, which sets every instance's power itself.
# Under the mode constraints OpenROAD's activity propagation stops with
# signal 11 in sta::Power::findActivity while analyze_power_grid runs.
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name bclk -period 40.69 [get_ports tdm_bclk]
create_clock -name tck -period 100.0 [get_ports tck]
