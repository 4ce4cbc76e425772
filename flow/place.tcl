# Placement: global placement, electrical repair and legalization, then the figures at the slow corner

source flow/open.tcl
read_db $flow_dir/pdn.odb
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Routing resources
# A flat 0.3 reduction while placing. The heavier per-layer reductions that
# routing at this size needs are set only for the congestion figures below,
# since the placer would inflate cells by them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# Capture logic at the SRAM pins
# Each SRAM output may drive only 0.064 pF, and the placer pulls a capture
# register towards its readers, across or around its macro. So every cell
# that an output reaches inside its wrapper, up to and including the
# register, is placed in rows right beyond the pin halo, in pin order, and
# held there through global placement. The first rows take the gates next
# to the pins and the registers come last.
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $micron)}]
set site_width [expr {round(0.48 * $micron)}]
set pin_halo [expr {round(5.0 * $micron)}]
set captured {}

proc output_loads {block prefix net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string first $prefix [$inst getName]] == 0} {
            lappend loads $inst
        }
    }
    return $loads
}

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set prefix [string range [$macro getName] 0 [string last / [$macro getName]]]
    set box [$macro getBBox]
    set facing_north [expr {[$macro getOrient] eq "MX"}]

    # cone of each output pin, by depth
    set seen {}
    set groups {}
    foreach iterm [$macro getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set front [list [$iterm getNet]]
        for {set depth 0} {$depth < 6 && [llength $front] > 0} {incr depth} {
            set next {}
            foreach net $front {
                foreach inst [output_loads $block $prefix $net] {
                    if {[dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    if {[[$inst getMaster] isSequential]} {
                        dict lappend groups flops [list $pin_x $inst]
                        continue
                    }
                    dict lappend groups $depth [list $pin_x $inst]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                }
            }
            set front $next
        }
    }

    # rows outward from the pin edge
    if {$facing_north} {
        set row [expr {([$box yMax] + $pin_halo - [$core yMin] + $row_height - 1) / $row_height}]
        set step 1
    } else {
        set row [expr {([$box yMin] - $pin_halo - [$core yMin]) / $row_height - 1}]
        set step -1
    }
    set span [expr {[$box getDX] * 0.7}]
    foreach group [lsort -dictionary [dict keys $groups]] {
        set cells [lsort -real -index 0 [dict get $groups $group]]
        set width 0
        foreach cell $cells {
            incr width [[[lindex $cell 1] getMaster] getWidth]
        }
        set rows [expr {int(ceil($width / $span))}]
        for {set offset 0} {$offset < $rows} {incr offset} {
            set y [expr {[$core yMin] + ($row + $step * $offset) * $row_height}]
            set cursor [$core xMin]
            for {set index $offset} {$index < [llength $cells]} {incr index $rows} {
                lassign [lindex $cells $index] pin_x inst
                set cell_width [[$inst getMaster] getWidth]
                set x [expr {max($cursor, $pin_x - $cell_width / 2)}]
                set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
                set x [expr {min($x, [$core xMax] - $cell_width)}]
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend captured $inst
                set cursor [expr {$x + $cell_width}]
            }
        }
        set row [expr {$row + $step * $rows}]
    }
}
puts "capture cells held at the SRAM pins: [llength $captured]"

# Operand channel
# Left free, the placer pulls half of the multiplier into the pin channel
# under u_tap0 and u_tap1, and its inner nets then cross the macro row
# through the gap between them (0.2 to 0.3 pF each, the worst setup paths
# of the first routes). So the channel between the two macros' capture rows
# and those of the south row is blocked for global placement, and opened
# again before repair and legalization so that new buffers may go there.
set tap_west [[$block findInst u_core/u_tap0/u_macro] getBBox]
set tap_east [[$block findInst u_core/u_tap1/u_macro] getBBox]
set channel_top [$tap_west yMin]
set channel_bottom [[[$block findInst u_core/u_state/u_macro] getBBox] yMax]
foreach inst $captured {
    set box [$inst getBBox]
    if {[string match u_core/u_tap* [$inst getName]]} {
        set channel_top [expr {min($channel_top, [$box yMin])}]
    } elseif {[regexp {^u_core/u_(state|coef)} [$inst getName]]} {
        set channel_bottom [expr {max($channel_bottom, [$box yMax])}]
    }
}
set channel_margin [expr {2 * $row_height}]
set operand_channel [odb::dbBlockage_create $block [$tap_west xMin] [expr {$channel_bottom + $channel_margin}] \
    [$tap_east xMax] [expr {$channel_top - $channel_margin}]]
puts [format "operand channel blocked: %.1f um high" \
    [expr {double($channel_top - $channel_bottom - 2 * $channel_margin) / $micron}]]

# Global placement
set placer_mode {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placer_mode -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) -routability_driven {*}$placer_mode
foreach inst $captured {
    $inst setPlacementStatus PLACED
}
odb::dbBlockage_destroy $operand_channel

# Scan chains
source flow/scan_stitch.tcl

# Electrical repair
# Repair skips nets that case analysis holds, so test_mode and the TAP's
# extest select are freed while it runs. Both nets cross the die.
set held [list [get_ports test_mode] [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]]
estimate_parasitics -placement
foreach pins $held {
    unset_case_analysis $pins
}
repair_design
foreach pins $held {
    set_case_analysis 0 $pins
}

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $flow_dir/place.odb

# Figures
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay max -corner slow -to [get_clocks clk] -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Each SRAM output may drive only 0.064 pF at the slow corner.
set slow [sta::find_scene slow]
set worst_dout 0.0
set worst_pin ""
foreach pin [get_pins -hier */u_macro/*DOUT*] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set load [sta::capacitance_sta_ui [$net capacitance $slow max]]
    if {$load > $worst_dout} {
        set worst_dout $load
        set worst_pin [get_full_name $pin]
    }
}
puts [format "dout_load_pf %.4f at %s" $worst_dout $worst_pin]

set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -verbose -allow_congestion -congestion_report_file $flow_dir/place_congestion.rpt
