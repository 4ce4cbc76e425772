# Liberty timing model of satipo_chip at one corner
# Only this corner's libraries are loaded. With several corners in one
# session the fast model gets the slow corner's clock-to-output delays.

set corner $::env(VIEWS_CORNER)
foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEWS_DB)

# The SDC leaves the board's drivers, edges and loads to the model's user.
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)
set_propagated_clock [all_clocks]
report_parasitic_annotation

write_timing_model -library_name satipo_chip_$corner -cell_name satipo_chip $::env(VIEWS_LIB)
puts "views: $::env(VIEWS_LIB) from [file tail $::env(VIEWS_SDC)] and [file tail $::env(VIEWS_SPEF)]"
