# Flat netlist of a synthesized satipo_chip, with the instance names that the layout has

foreach file [concat $::env(SLOW_LIB_FILES)] {
    read_liberty $file
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
}
read_verilog $::env(FLATTEN_INPUT)
link_design $::env(DESIGN_NAME)
write_verilog $::env(FLATTEN_OUTPUT)
