# Worst slack of the revision B layout in every mode at both corners, on its own extraction

set_thread_count $::env(NUM_CORES)
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $file
}
read_db $::env(REVB_DB)

# Scenes as the ECO stage builds them
set ::clock_tree_built 1
set modes {func shift capture bist extest}
set sdc_dir [file join $::env(FLOW_DIR) timing]
file mkdir $sdc_dir
foreach mode $modes {
    set handle [open $sdc_dir/$mode.sdc w]
    puts $handle "source constraints/$mode.sdc"
    puts $handle "set_propagated_clock \[all_clocks\]"
    puts $handle "set_max_fanout 8 \[current_design\]"
    close $handle
    read_sdc -mode $mode $sdc_dir/$mode.sdc
}
foreach {corner file} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef $::env(REVB_SPEF_DIR)/$file.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -name $corner $spef
    sta::set_path_divider /
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
}

proc worst_slack {scene side} {
    set file [file join $::sdc_dir report.txt]
    report_checks -path_delay $side -scenes $scene -group_path_count 1 -endpoint_path_count 1 -format end -digits 3 > $file
    set worst ""
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    close $handle
    return $worst
}

foreach mode $modes {
    set_mode $mode
    foreach corner {slow fast} {
        set scene ${mode}_$corner
        puts [format "revb timing: %-13s setup %8s hold %8s" $scene [worst_slack $scene max] [worst_slack $scene min]]
    }
}
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
