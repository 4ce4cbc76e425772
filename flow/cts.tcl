# Clock tree: own trunk and H-tree for clk, tree synthesis below the taps, then timing repair

source flow/open.tcl
read_db $::env(PLACE_ODB)
read_sdc constraints/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_buffer [[ord::get_db] findMaster sg13g2_buf_16]

proc um {value} {
    return [expr {round($value * $::micron)}]
}

proc pad_net {port pin} {
    foreach iterm [[$::block findNet $port] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "pad" && [$inst findITerm $pin] ne "NULL"} {
            return [list $inst [[$inst findITerm $pin] getNet]]
        }
    }
    error "cts: no pad on port $port"
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# A buffer at (x, y) in DBU driving a new net, input left open. The net
# must not share the buffer's name, or the SPEF reader takes the net's inner
# nodes for pins of the instance and leaves the net unannotated.
proc add_buffer {name x y} {
    set inst [odb::dbInst_create $::block $::trunk_buffer $name]
    $inst setLocation [expr {$x - [$::trunk_buffer getWidth] / 2}] [expr {$y - [$::trunk_buffer getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}

proc feed {inst net} {
    [$inst findITerm A] connect $net
}

# Buffers spread evenly from a start over a bend to an end, at most a step
# apart, each driving the next. Returns the last one.
proc buffered_line {prefix net from_x from_y bend_x bend_y to_x to_y step} {
    set length [expr {abs($bend_x - $from_x) + abs($bend_y - $from_y) + abs($to_x - $bend_x) + abs($to_y - $bend_y)}]
    set count [expr {int(ceil($length / double($step)))}]
    set inst ""
    for {set i 1} {$i <= $count} {incr i} {
        set along [expr {$length * $i / double($count)}]
        set first [expr {abs($bend_x - $from_x) + abs($bend_y - $from_y)}]
        if {$along <= $first} {
            set fraction [expr {$first > 0 ? $along / $first : 1.0}]
            set x [expr {round($from_x + ($bend_x - $from_x) * $fraction)}]
            set y [expr {round($from_y + ($bend_y - $from_y) * $fraction)}]
        } else {
            set fraction [expr {($along - $first) / ($length - $first)}]
            set x [expr {round($bend_x + ($to_x - $bend_x) * $fraction)}]
            set y [expr {round($bend_y + ($to_y - $bend_y) * $fraction)}]
        }
        set inst [add_buffer ${prefix}_$i $x $y]
        feed $inst $net
        set net [[$inst findITerm X] getNet]
    }
    return $inst
}

proc macro_at {x y} {
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] - [um 10] && $x <= [$box xMax] + [um 10] && $y >= [$box yMin] - [um 10] && $y <= [$box yMax] + [um 10]} {
            return [$inst getName]
        }
    }
    return ""
}

# Clock corridor
# The south macro row leaves a corridor at the west edge of the core. Its
# middle carries both trunks north to the centre line, where they turn east.
set corridor_east [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin]} {
        set corridor_east [expr {min($corridor_east, [[$inst getBBox] xMin])}]
    }
}
set corridor_x [expr {([$core xMin] + $corridor_east) / 2}]
foreach {x y} [list $corridor_x $centre_y $centre_x $centre_y] {
    if {[macro_at $x $y] ne ""} {
        error "cts: the trunk path meets [macro_at $x $y] at ([expr {$x / $micron}], [expr {$y / $micron}])"
    }
}

# Clock root
# The clk pad's own net keeps only the root buffer and the boundary cell
# that observes the pin.
lassign [pad_net clk p2c] clk_pad pad_clk
set pad_box [$clk_pad getBBox]
set root_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set root_x [expr {[$core xMin] + [um 5]}]
set clk_loads {}
foreach iterm [$pad_clk getITerms] {
    if {[$iterm isOutputSignal] || [string match u_boundary/* [[$iterm getInst] getName]]} continue
    lappend clk_loads $iterm
}
set root [add_buffer clk_root $root_x $root_y]
feed $root $pad_clk

# Trunk
# Buffers every 500 um or less on double width and spacing. A buffer costs
# about 0.12 ns at the slow corner and the wire between two far less.
set trunk_step [um 500]
set last [buffered_line clk_trunk [[$root findITerm X] getNet] $root_x $root_y \
    $corridor_x $centre_y $centre_x $centre_y $trunk_step]
set centre [add_buffer clk_centre $centre_x $centre_y]
feed $centre [[$last findITerm X] getNet]
set centre_net [[$centre findITerm X] getNet]

# H-tree
# The legs run north and south from the centre through the gap between the
# audio buffers, and the arms run east and west along the free bands above
# and below them. Each arm ends in a tap near the middle of its quadrant.
# The north quadrants reach their pin channel only around the macro rows,
# so their local trees came out about 0.2 ns deeper after extraction. The
# south leg has one buffer more to make up for it.
set arm_x [um 465]
set leg_y [um 359]
set taps {}
foreach {side sign} {north 1 south -1} {
    set y [expr {$centre_y + $sign * $leg_y}]
    set leg_net $centre_net
    if {$side eq "south"} {
        set delay [add_buffer clk_h_south_delay $centre_x [expr {$centre_y + $sign * $leg_y / 2}]]
        feed $delay $leg_net
        set leg_net [[$delay findITerm X] getNet]
    }
    set leg [add_buffer clk_h_$side $centre_x $y]
    feed $leg $leg_net
    foreach {end direction} {west -1 east 1} {
        set x [expr {$centre_x + $direction * $arm_x}]
        if {[macro_at $x $y] ne ""} {
            error "cts: tap $side$end sits on [macro_at $x $y]"
        }
        set tap [add_buffer clk_tap_[string index $side 0][string index $end 0] $x $y]
        feed $tap [[$leg findITerm X] getNet]
        lappend taps $tap
    }
}

# Clock gates
# Every gate on clk hangs on one net that branches off ahead of the centre
# buffer, so that the gate and its own tree below it end about when the
# local trees below the taps do.
set gates [add_buffer clk_gates [expr {$centre_x + [um 20]}] $centre_y]
feed $gates [[$last findITerm X] getNet]
set gates_net [[$gates findITerm X] getNet]

# Sinks to taps
# Each register and macro clock pin moves to the tap of its quadrant, by
# the pin for a macro and by the middle for a cell. A port A clock mux whose
# output also clocks registers (the BIST capture of u_aout) needs a tree
# after its gate and OR gate, so its clk gate hangs on the centre net itself.
proc port_a_registers {gate} {
    set name [$gate getName]
    if {![regexp {^(.*/u_port_a_clock)/} $name -> mux]} {
        return 0
    }
    set count 0
    set output [[[$::block findInst $mux/u_combine] findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

foreach iterm $clk_loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] && [port_a_registers $inst] > 0} {
        $iterm disconnect
        $iterm connect $centre_net
        continue
    }
    if {[string match sg13g2_slgcp* $master]} {
        $iterm disconnect
        $iterm connect $gates_net
        continue
    }
    if {[string match sg13g2_mux2* $master]} continue
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set quadrant [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}]
    set stitched [odb::dbStringProperty_find $inst scan_quadrant]
    if {$stitched ne "NULL"} {
        regexp {^(south|north)(west|east)$} [$stitched getValue] -> north_south east_west
        set quadrant [string index $north_south 0][string index $east_west 0]
    }
    $iterm disconnect
    $iterm connect [$block findNet clk_tap_${quadrant}_out]
}

# Audio buffer port A clocks
# Both gates of each glitch-free mux and their OR gate move beside the port A
# clock pin, so that the switched clock gets a short tree of its own.
foreach buffer {u_ain u_aout} {
    set pin_box [[[$block findInst u_core/$buffer/u_macro] findITerm A_CLK] getBBox]
    set x [expr {[$pin_box xMin] - [um 20]}]
    set y [expr {[$pin_box yMin] - [um 20]}]
    foreach part {u_gate0/u_gate u_gate1/u_gate u_combine} {
        set inst [$block findInst u_core/$buffer/u_port_a_clock/$part]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x - [um 10]}]
    }
}

# Test clock mux
# In test mode the bclk registers shift on clk. Their mux moves to the centre
# and takes clk from the centre buffer, so that their tree starts where the
# H-tree does. bclk reaches it over a trunk of its own beside the clk trunk.
set mux [$block findInst u_bclk_mux/u_mux]
$mux setLocation [expr {$centre_x - [um 20]}] [expr {$centre_y - [um 10]}]
$mux setPlacementStatus PLACED
[$mux findITerm A1] disconnect
[$mux findITerm A1] connect $centre_net

lassign [pad_net tdm_bclk p2c] bclk_pad pad_bclk
set pad_box [$bclk_pad getBBox]
set bclk_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set bclk_root [add_buffer bclk_root $root_x $bclk_y]
feed $bclk_root $pad_bclk
set offset [um 15]
set last [buffered_line bclk_trunk [[$bclk_root findITerm X] getNet] $root_x $bclk_y \
    [expr {$corridor_x + $offset}] [expr {$centre_y - $offset}] [expr {$centre_x - [um 30]}] [expr {$centre_y - $offset}] $trunk_step]
[$mux findITerm A0] disconnect
[$mux findITerm A0] connect [[$last findITerm X] getNet]

# Trunk rule
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths $name [expr {2.0 * [$layer getWidth] / $micron}]
    lappend spacings $name [expr {2.0 * [$layer getSpacing] / $micron}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets {}
foreach net [$block getNets] {
    if {[regexp {^b?clk_(root|trunk_\d+|centre|h_north|h_south|h_south_delay|gates)_out$} [$net getName]]} {
        lappend trunk_nets [$net getName]
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
puts "cts: [llength $trunk_nets] trunk nets on the double rule"

# Own buffers to legal sites
# The trunk and the taps are fixed before tree synthesis, so that the
# trees below start from where the taps really are.
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^b?clk_(root|trunk_\d+|centre|h_north|h_south|h_south_delay|gates|tap_..)$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# Tree synthesis below the taps
# Only listed nets get a tree. That is every tap, the gate net, every gated
# net, the two switched port A clocks, bclk behind its mux, and tck with its
# inverted branches.
set tree_nets [list [$gates_net getName]]
foreach tap $taps {
    lappend tree_nets [[[$tap findITerm X] getNet] getName]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $tree_nets || $name in $trunk_nets || [$net getSigType] in {POWER GROUND}} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GATE_N}} {
            incr sinks
        }
    }
    set source [driver $net]
    if {$sinks > 1 && $source ne ""} {
        lappend tree_nets $name
    }
}
puts "cts: trees on [llength $tree_nets] nets"

set_dont_use $::env(DONT_USE_CELLS)
# The tree builder splits the net list at blanks itself, so the names go in
# as one plain string, or the escaped brackets of generated names get braces.
set cts_args [list -clk_nets [join $tree_nets " "] -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -balance_levels -obstruction_aware -apply_ndr none -repair_clock_nets]
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
detailed_placement

# Constraints against the built tree
set ::clock_tree_built 1
source constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro clock pins
# The tree builder gives the macros a short tree of their own, so they are
# clocked well ahead of the registers. Buffers in front of each macro's
# clock pins bring them to 0.1 ns after the earliest register at the slow
# corner, on placement parasitics. After routing and extraction the macro
# branches, mostly buffers with short wires, come out about 0.15 ns earlier
# against the registers than this estimate puts them.
# Port A of the audio buffers is balanced as BIST clocks it, with the clk
# side of each port A mux switched on, and switched back afterwards.
set port_a_sides [get_pins -hier */u_port_a_clock/u_combine/*]
set clk_sides [lsearch -all -inline -glob [lmap pin $port_a_sides {get_full_name $pin}] */B]
set bclk_sides [lsearch -all -inline -glob [lmap pin $port_a_sides {get_full_name $pin}] */A]
unset_case_analysis [get_pins $clk_sides]
set_case_analysis 0 [get_pins $bclk_sides]

proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

set earliest ""
foreach pin [all_registers -clock_pins] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set arrival [rise_arrival $pin]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
        set earliest $arrival
    }
}
set macro_target [expr {$earliest + 0.1}]
set delay_count 0
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
        set clock_pin [$inst findITerm $name]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$name]
        if {"clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            lappend macro_pins $clock_pin $pin
        }
    }
}
for {set round 0} {$round < 6} {incr round} {
    set added 0
    foreach {clock_pin pin} $macro_pins {
        if {[rise_arrival $pin] >= $macro_target - 0.05} continue
        set box [$clock_pin getBBox]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]] \
            -buffer_name clk_macro_delay -net_name clk_macro_delay_out
        incr added
    }
    if {!$added} break
    incr delay_count $added
    estimate_parasitics -placement
}
foreach {clock_pin pin} $macro_pins {
    puts [format "cts: %s at %.3f ns, registers from %.3f ns" [get_full_name $pin] [rise_arrival $pin] $earliest]
}
puts "cts: $delay_count delay buffers ahead of macro clock pins"
unset_case_analysis [get_pins $bclk_sides]
set_case_analysis 0 [get_pins $clk_sides]
detailed_placement

puts "cts: before repair"
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# Nets held by case analysis
# repair_design leaves a net alone while the SDC holds it constant, so
# test_mode and the EXTEST select reach hundreds of pins unbuffered, at
# several ns of slew. The holds are lifted for this repair and the SDC is
# read again after it. The margins stand for the extracted wire capacitance,
# which came out about twice the placement estimate on nets that leave the
# central band through the gaps between macros.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins -of_objects [get_cells u_tap/extest_selected*] -filter "direction == output"]
# The kit's Liberty limits every pin to a fanout of 8, which repair_design
# heeds only as a design limit.
set_max_fanout 8 [current_design]
repair_design -slew_margin 50 -cap_margin 50
source constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
repair_timing -setup -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect

write_db $flow_dir/cts.odb

# Figures
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    puts "cts: worst slack by group at $corner, setup then hold"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -scenes slow -path_group clk -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
