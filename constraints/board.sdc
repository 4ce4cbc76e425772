# Board and margins, common to every mode. Sourced after clocks and case analysis.

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set shared_lines {spi_miso irq_n}
set board_driven {}
foreach port [all_inputs] {
    if {[get_name $port] ni $shared_lines} {
        lappend board_driven $port
    }
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $board_driven

# Shared host lines
# Up to sixteen chips share spi_miso and irq_n on a console board, so what
# drives them from outside is another chip's sg13g2_IOPadInOut16mA through
# the 10 pF of the board, not a buf_4. The edge is that pad's transition at
# 10 pF from its Liberty (pin pad, arc from c2p, slowest input edge), taken
# at the corner being timed. Flow steps that name no corner use the slow one.
set host_line_transitions {
    slow    {3.760 3.548}
    typical {2.455 2.266}
    fast    {1.736 1.615}
}
set host_line_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set host_line_role $::env(SIGNOFF_ROLE)
}
lassign [dict get $host_line_transitions $host_line_role] rise fall
set_input_transition -rise $rise [get_ports $shared_lines]
set_input_transition -fall $fall [get_ports $shared_lines]

# Board loads
# The board's capacitance is counted at the chip's pin. The pads that can
# release a line add up to 0.3 pF of their own, and their tables end at
# 10 pF, so the board gets 9.7 pF there and 10 pF on the TDM outputs.
set_load 10.0 [get_ports tdm_out*]
set_load 9.7 [get_ports {spi_miso irq_n tdo}]

# Every port is a pad, so its budget counts from the edge at the clock pin,
# not from the mean arrival at the registers. Inputs then need hold delay
# equal to the tree's insertion, which repair adds.
