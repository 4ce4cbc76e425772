# Final database: filler cells, supply connections, netlist and DEF for streaming

source flow/open.tcl
read_db $flow_dir/eco.odb

# Filler cells
# Plain fill only. The kit's decap cells break its Metal1 spacing (M1.b)
# beside some neighbours.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells $fillers $flow_dir/final.v
