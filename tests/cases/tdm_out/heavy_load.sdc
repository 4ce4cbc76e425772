# The functional constraints with 200 pF on every TDM output, far past the pads' tables
source constraints/func.sdc
set_load 200 [get_ports tdm_out*]
