# ECO on the routed database: repair in every mode at both corners on extracted parasitics, then incremental routing

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_CORES)
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $file
}
read_db $flow_dir/route.odb
set block [ord::get_db_block]

# Scenes
# Each mode's own constraints at the slow corner with the maximum RC and
# the fast corner with the minimum, as sign-off times them. Sign-off's
# extraction scales only the capacitance unit of one nominal SPEF.
set ::clock_tree_built 1
set modes {func shift capture bist extest}
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
set nominal $flow_dir/eco/route.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $flow_dir/eco/route_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -name $corner $spef
    sta::set_path_divider /
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_max_fanout 8 [current_design]
}

proc report_scenes {label} {
    foreach mode $::modes {
        foreach corner {slow fast} {
            set scene [sta::find_scene ${mode}_$corner]
            puts [format "eco: %s %-14s setup %8.3f hold %8.3f" $label ${mode}_$corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
        }
    }
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_scenes before

# Cells before the repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
# New nets are estimated from their global routes. The margins stand for
# the gap between the extraction and the rerouted wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalization of the new and resized cells only
set touched {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    } else {
        lappend touched $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $touched] cells new or resized"

# Nets on those cells lose their wires and are routed again
set rerouted 0
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
global_connect

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route -output_drc $flow_dir/eco_drc.rpt -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $flow_dir/eco_antennas.rpt

write_db $flow_dir/eco.odb
report_scenes "after (global-route estimates on new nets)"
report_design_area
