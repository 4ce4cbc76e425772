# Timing session of the own checks: one corner, one mode, the layout and its parasitics

proc fail_to_run {check reason} {
    puts "FAIL $check: $reason"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set check_name [setting CHECK_NAME check]
set database [setting CHECK_DB]
set corner [setting CHECK_CORNER slow_1p08V_125C]
set mode [setting CHECK_MODE func]
set spef [setting CHECK_SPEF]
set sdc [setting CHECK_SDC constraints/$mode.sdc]

if {$database eq "" || ![file exists $database]} {
    fail_to_run $check_name "no database ($database)"
}
if {![file exists $sdc]} {
    fail_to_run $check_name "no constraints for mode $mode ($sdc)"
}

# Liberty of the corner
# The fast SRAM views are characterized at -55 C, the cells at -40 C.
set corner_views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
    fail_to_run $check_name "unknown corner $corner (one of [dict keys $corner_views])"
}
lassign [dict get $corner_views $corner] cell_view io_view sram_view
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_$cell_view.lib $platform/lib/sg13g2_io_$io_view.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend libraries $sram_lib/${macro}_$sram_view.lib
}
foreach library $libraries {
    if {![file exists $library]} {
        fail_to_run $check_name "no Liberty $library"
    }
    read_liberty $library
}

read_db $database

# Constraints and parasitics
# The SDC sets the board loads, and a load set after the SPEF is timed
# wrongly, so the parasitics are read after it.
read_sdc $sdc
if {$spef ne ""} {
    if {![file exists $spef]} {
        fail_to_run $check_name "no parasitics $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "ESTIMATE from placement, no SPEF given"
}
set_propagated_clock [all_clocks]
puts "session: [file tail $database], mode $mode, corner $corner, parasitics $parasitics"
