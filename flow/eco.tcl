# ECO on the routed database: repair in every mode at both corners on extracted parasitics, then incremental routing

set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(NUM_CORES)
foreach file [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $file
}
# One pass from the routed database, and a second one from the first's
# result once it is extracted again
set pass $::env(ECO_PASS)
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Scenes
# Each mode's own constraints at the slow corner with the maximum RC and
# the fast corner with the minimum, as sign-off times them. Sign-off's
# extraction scales only the capacitance unit of one nominal SPEF.
set ::clock_tree_built 1
set modes {func shift capture bist extest}
# A clock made propagated outside read_sdc stays ideal in all but one
# mode, so each mode's constraints are read through a file that ends with
# the propagation and the kit's fanout limit.
file mkdir $flow_dir/eco/sdc
foreach mode $modes {
    set handle [open $flow_dir/eco/sdc/$mode.sdc w]
    puts $handle "source constraints/$mode.sdc"
    puts $handle "set_propagated_clock \[all_clocks\]"
    puts $handle "set_max_fanout 8 \[current_design\]"
    close $handle
    read_sdc -mode $mode $flow_dir/eco/sdc/$mode.sdc
}
set nominal $::env(ECO_SPEF)
foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $flow_dir/eco/${pass}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $nominal > $spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -name $corner $spef
    sta::set_path_divider /
}
foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef fast
}

proc endpoint_slacks {scene side margin {count 1000}} {
    set file [file join $::flow_dir eco report.txt]
    report_checks -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1 \
        -slack_max $margin -format end > $file
    set found {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
            lappend found $pin $slack
        }
    }
    close $handle
    return $found
}

proc setup_room {pin mode} {
    set room 1e9
    foreach scene [list ${mode}_slow ${mode}_fast] {
        set paths [endpoint_slacks_to $scene $pin]
        if {$paths ne ""} {
            set room [expr {min($room, $paths)}]
        }
    }
    return $room
}

proc endpoint_slacks_to {scene pin} {
    set file [file join $::flow_dir eco report.txt]
    report_checks -path_delay max -scenes $scene -to [sta::find_pin $pin] -format end > $file
    set handle [open $file]
    set slack ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> value]} {
            set slack $value
        }
    }
    close $handle
    return $slack
}

# Where a new cell goes for one load pin: beside the pin on a macro, at
# the cell otherwise
proc load_location {pin name} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
        lassign [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getAvgXY] found x y
    }
    return [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
}

proc worst_slack {scene side} {
    set worst 1e9
    foreach {pin slack} [endpoint_slacks $scene $side 1e9 1] {
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}

proc report_scenes {label} {
    foreach mode $::modes {
        set_mode $mode
        foreach corner {slow fast} {
            puts [format "eco: %s %-14s setup %8.3f hold %8.3f" $label ${mode}_$corner \
                [worst_slack ${mode}_$corner max] [worst_slack ${mode}_$corner min]]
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

# Routes of the routed nets
# A session that starts from a routed database has no global routes in the
# router, and global_route routes none of the nets that have wires. Once
# repair_timing finds no unrouted net, it has the resizer build its trees
# from those routes, and repair_design stops on the first net whose driver
# shares a gcell with only some of its loads (RSZ-0074). grt::have_routes
# loads the database's guides into the router, and fails without them.
if {![grt::have_routes]} {
    error "eco: no global route guides in $::env(ECO_INPUT)"
}

# Clock pins with slow edges
# A few leaf nets of the tree span a capture row or a stretch of the pad
# ring, and their far sinks see up to 0.25 ns of slew at the typical corner,
# against 0.15 ns. Each such sink gets a buffer of its own beside it. The
# threshold is taken at the slow corner. On these wire-bound nets the slow
# slew came out only a few percent above the typical one, so it keeps
# 20 ps of margin.
set clock_slew_limit 0.13
set clock_buffers 0
foreach pin [concat [get_pins -hier */CLK] [get_pins -hier */GATE_N] [get_pins -hier */*_CLK]] {
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name ${pass}_clock_$clock_buffers -net_name ${pass}_clock_${clock_buffers}_net
    puts [format "eco: clock pin %s at %.3f ns gets %s_clock_%d" [get_full_name $pin] $slew $pass $clock_buffers]
    incr clock_buffers
}

# Clock skew
# On extracted parasitics the south quadrants' leaves end about 0.25 ns
# after the north ones at the slow corner, and the gated words, the macro
# pins and the port A branch that BIST switches to clk come early. The
# tree is walked from the clk pad in every mode in which clk reaches the
# sinks, and each early branch gets a buffer in front of it, as high up as
# the branch's latest sink allows, until no sink is more than 0.5 ns ahead
# of the latest one. The own check allows 0.6 ns, and the rest is left for
# the rerouted nets.
set skew_window 0.5
set skew_step 0.14
set skew_modes {func capture bist extest}
set clock_pad ""
foreach iterm [[$block findNet clk] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
        set clock_pad [[$iterm getInst] getName]
    }
}
if {$clock_pad eq ""} {
    error "eco: no pad on the clk port"
}

# Earliest and latest clk sink below each pin of the tree, over the modes
proc walk_tree {driver} {
    global sink_arrival subtree children
    set low 1e9
    set high -1e9
    set driver_name [get_full_name $driver]
    # the tree's dummy loads drive nothing
    if {[$driver net] eq "NULL"} {
        return [list $low $high]
    }
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set name [get_full_name $load]
        if {![sta::is_clock $load]} continue
        set range {1e9 -1e9}
        if {[dict exists $sink_arrival $name]} {
            set arrival [dict get $sink_arrival $name]
            set range [list $arrival $arrival]
        }
        # clock gates are sinks and tree nodes at once
        foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
            if {![sta::is_clock $output]} continue
            lassign [walk_tree $output] below_low below_high
            set range [list [expr {min([lindex $range 0], $below_low)}] [expr {max([lindex $range 1], $below_high)}]]
        }
        if {[dict exists $subtree $name]} {
            lassign [dict get $subtree $name] old_low old_high
            set range [list [expr {min($old_low, [lindex $range 0])}] [expr {max($old_high, [lindex $range 1])}]]
        }
        dict set subtree $name $range
        dict lappend children $driver_name $name
        set low [expr {min($low, [lindex $range 0])}]
        set high [expr {max($high, [lindex $range 1])}]
    }
    return [list $low $high]
}

# Late arrival of the rising clk edge at a pin in one scene, or nothing.
# Pin properties merge every scene of the session, which hides that BIST
# switches port A of the audio buffers from bclk to clk, so the search's
# own paths are read by their tags.
proc clk_arrival {pin scene} {
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock]} continue
            if {$path_scene ne $scene || $clock ne "clk"} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
        $paths finish
    }
    return $latest
}

proc skew_survey {} {
    global sink_arrival subtree children skew_modes clock_pad latest earliest
    set subtree {}
    set children {}
    set latest -1e9
    set earliest 1e9
    set sinks [all_registers -clock_pins]
    # a full search, so that the paths below are up to date
    report_checks -path_delay max -format end -group_path_count 1 > [file join $::flow_dir eco report.txt]
    foreach mode $skew_modes {
        set sink_arrival {}
        foreach pin $sinks {
            set arrival [clk_arrival $pin ${mode}_slow]
            if {$arrival eq ""} continue
            dict set sink_arrival [get_full_name $pin] $arrival
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
        walk_tree [get_pins $clock_pad/p2c]
    }
}

# The highest pins below which every sink is early and stays under the
# latest one when delayed by a step
proc early_branches {driver target} {
    global subtree children latest skew_step
    set found {}
    if {![dict exists $children $driver]} {
        return {}
    }
    foreach name [lsort -unique [dict get $children $driver]] {
        lassign [dict get $subtree $name] low high
        if {$low >= $target} continue
        if {$high + $skew_step <= $latest} {
            lappend found $name
            continue
        }
        set pin [sta::find_pin $name]
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            lappend found {*}[early_branches [get_full_name $output] $target]
        }
    }
    return $found
}

set skew_buffers 0
for {set round 1} {$round <= 4} {incr round} {
    skew_survey
    set target [expr {$latest - $skew_window}]
    puts [format "eco: clk sinks from %.3f to %.3f ns at the slow corner, skew %.3f ns" $earliest $latest \
        [expr {$latest - $earliest}]]
    set branches [lsort -unique [early_branches $clock_pad/p2c $target]]
    puts "eco: skew round $round, [llength $branches] early branches"
    if {![llength $branches]} break
    foreach name $branches {
        set pin [sta::find_pin $name]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [load_location $pin $name] \
            -buffer_name ${pass}_skew_$skew_buffers -net_name ${pass}_skew_${skew_buffers}_net
        puts [format "eco: %s_skew_%d ahead of %s, sinks from %.3f to %.3f ns" $pass $skew_buffers $name {*}[dict get $subtree $name]]
        incr skew_buffers
    }
}
puts "eco: $skew_buffers skew buffers"

# Repair, mode by mode
# Each mode is made current in turn for its hold repair, and func comes
# last with the setup repair. Endpoints that repair_timing leaves under
# the pass's hold margin (the scan chain heads behind the TDM input pads
# need about 2 ns at the slow corner) then get delay cells in front of
# them, round after round, while their setup slack in the mode stays above
# 1 ns. The first pass keeps 0.15 ns, since its new clock buffers are timed
# on estimated wires; the second, on extracted ones, keeps 0.05 ns.
set delay_cells 0
foreach mode {shift capture bist extest func} {
    set_mode $mode
    if {$mode eq "func" && $pass eq "eco1"} {
        repair_design -slew_margin 10 -cap_margin 10
        repair_timing -setup -setup_margin 0.05 -repair_tns 100
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    for {set round 1} {$round <= 6} {incr round} {
        set inserted 0
        set done {}
        foreach scene [list ${mode}_slow ${mode}_fast] {
            foreach {name slack} [endpoint_slacks $scene min $::env(ECO_HOLD_MARGIN)] {
                if {[dict exists $done $name]} continue
                dict set done $name 1
                set pin [sta::find_pin $name]
                if {$pin eq "NULL" || $pin eq ""} continue
                set room [setup_room $name $mode]
                if {$room < 1.0} {
                    puts "eco: hold $name $slack ns in $scene left, setup room $room ns"
                    continue
                }
                insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                    -location [load_location $pin $name] \
                    -buffer_name ${pass}_hold_$delay_cells -net_name ${pass}_hold_${delay_cells}_net
                incr delay_cells
                incr inserted
            }
        }
        puts "eco: $mode hold round $round, $inserted delay cells"
        if {$inserted == 0} break
    }
}

# Slew and load again, after the delay cells
repair_design -slew_margin 10 -cap_margin 10

# Fanout
# repair_design leaves the pads' core-side outputs alone. A net with more
# than eight loads gets a buffer for all loads past the seventh.
set split 0
set diode [[ord::get_db] findMaster sg13g2_antennanp]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq $diode} continue
        lappend loads [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    if {$driver eq "" || [llength $loads] <= 8} continue
    insert_buffer -buffer_cell sg13g2_buf_4 -net [sta::find_net [$net getName]] -load_pins [lrange $loads 7 end] \
        -buffer_name ${pass}_fanout_$split -net_name ${pass}_fanout_${split}_net
    incr split
}
puts "eco: $split nets split for fanout"

# Slew and load by hand
# With extracted parasitics loaded and new nets unrouted, repair_design
# works from wire-load models (EST-0027) and passes over long routed nets, such as a hold
# delay cell that drives a macro input across the pin channel. A load pin
# whose slew is over its limit gets a buffer beside it, and a driver over
# its load limit the next stronger cell of its kind. Pads keep their own.
proc violators {check} {
    set file [file join $::flow_dir eco report.txt]
    report_check_types $check -violators -scenes func_slow > $file
    set found {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend found $pin
        }
    }
    close $handle
    return [lsort -unique $found]
}

proc stronger {master} {
    if {![regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
        return ""
    }
    foreach next {2 4 8 16} {
        if {$next > $size && [[ord::get_db] findMaster ${stem}_$next] ne "NULL"} {
            return ${stem}_$next
        }
    }
    return ""
}

set_mode func
set electrical 0
foreach name [concat [violators -max_slew] [violators -max_capacitance]] {
    if {[string match u_pad_* $name] || [string first / $name] < 0} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[get_property $pin direction] eq "output"} {
        set master [stronger [[$inst getMaster] getName]]
        if {$master eq ""} {
            puts "eco: no stronger cell for $name"
            continue
        }
        replace_cell [$pin instance] $master
        puts "eco: $name now on $master"
    } else {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins [list $pin] \
            -location [load_location $pin $name] \
            -buffer_name ${pass}_slew_$electrical -net_name ${pass}_slew_${electrical}_net
        puts "eco: $name gets ${pass}_slew_$electrical"
    }
    incr electrical
}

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

# Trunk nets
# The clock trunk's nets (double width and spacing) are routed again in
# full. Left in place, the router reworked some of them around the new
# cells and one to three came out open at a buffer input, short of Metal2
# minimum area, while it reported no marker. Dropping only their rule left
# one open. Routed from scratch, as in the routing stage, they close.
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr trunk_nets
    }
}
puts "eco: $trunk_nets trunk nets to route again"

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
global_route -end_incremental -congestion_report_file $flow_dir/${pass}_congestion.rpt
global_connect

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/${pass}_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route -output_drc $flow_dir/${pass}_drc.rpt -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $flow_dir/${pass}_antennas.rpt

write_db $::env(ECO_OUTPUT)
report_scenes "after (global-route estimates on new nets)"
report_design_area
