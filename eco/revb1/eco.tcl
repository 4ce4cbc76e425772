# Revision B1 on the final database of B0: the patch wired from spare cells,
# the new flops clocked and stitched, and the changed nets routed again.
# No cell is added, removed, moved or resized.

source flow/open.tcl
read_db $::env(REVB1_START)
source $::env(REVB1_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
source $::env(PLATFORM_DIR)/setRC.tcl

proc um {value} {
    return [expr {round($value * $::micron)}]
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {one other} {
    return [expr {abs([lindex $one 0] - [lindex $other 0]) + abs([lindex $one 1] - [lindex $other 1])}]
}

proc net_inputs {net} {
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    return $inputs
}

# Start cells and places, to prove at the end that none changed
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Routing session
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
if {![grt::have_routes]} {
    error "revb1: no global route guides in $::env(REVB1_START)"
}

# Spares
# A spare leaves its ties: every input is disconnected and then joined to
# the patch's net, as is its output. dont_touch comes off the spare and its
# tie nets while they are rewired and goes back on, so that no later repair
# resizes them.
set touched_nets {}
set used {}
proc free_spare {inst} {
    global touched_nets
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched_nets [$net getName] $net
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm disconnect
        $net setDoNotTouch $held
    }
}

foreach item $spare_wiring {
    lassign $item name master patch_name gap pins
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "revb1: no spare $name of $master"
    }
    free_spare $inst
    dict for {pin net_name} $pins {
        set net [net_named $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] $net
    }
    dict set used $name "B1 [string map {\\ {}} $patch_name]"
}
foreach item $spare_reconnect {
    lassign $item name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    set net [net_named $net_name]
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}
puts "revb1: [llength $spare_wiring] spares wired, [llength $spare_reconnect] start pins reconnected"
puts "revb1: [llength $spare_dead] start gates left without loads stay in place"

# Clock branches
# A net's branch is found by walking up through buffers and inverters: a
# quadrant tap of the H-tree, a clock gate, or any other cell.
proc clock_branch {net} {
    global branches
    set name [$net getName]
    if {[info exists branches($name)]} {
        return $branches($name)
    }
    set driver [driver_of $net]
    set branch other
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^clk_tap_(..)$} [$inst getName] -> quadrant]} {
            set branch $quadrant
        } elseif {[string match sg13g2_slgcp* $master]} {
            set branch gated
        } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
            set branch [clock_branch [[$inst findITerm A] getNet]]
        }
    }
    set branches($name) $branch
    return $branch
}

# Ungated leaves of the core clock: nets of the tree that drive flops and
# no buffer, below a quadrant tap
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            incr flops
        } elseif {[string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    set branch [clock_branch $net]
    if {$flops > 0 && $buffers == 0 && [string length $branch] == 2} {
        dict set leaves [$net getName] [list $net $branch [centre_of [$driver getInst]]]
    }
}
puts "revb1: [dict size $leaves] ungated leaves"

# Clock of each new flop: the nearest ungated leaf with room for one more load
set fanout 8
set flop_branch {}
foreach item $spare_flops {
    lassign $item name register
    set inst [$block findInst $name]
    set where [centre_of $inst]
    set best ""
    dict for {leaf_name leaf} $leaves {
        lassign $leaf net branch point
        if {[net_inputs $net] + 1 > $fanout} continue
        set gap [distance $where $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $leaf_name $gap]
        }
    }
    if {$best eq ""} {
        error "revb1: no leaf with room for $name"
    }
    lassign [dict get $leaves [lindex $best 0]] net branch point
    set loads [net_inputs $net]
    [$inst findITerm CLK] connect $net
    dict set touched_nets [$net getName] $net
    dict set flop_branch $name $branch
    puts [format "revb1: %s (%s) on leaf %s of branch %s, %.0f um from its driver, %d loads before" \
        $name $register [lindex $best 0] $branch [expr {[lindex $best 1] / double($micron)}] $loads]
}

# Scan chains in the start
# Each scan flop's SCD is followed back through buffers, delay cells and
# lockup latches to the flop that launches into it, or to a chain head.
proc scan_source {inst} {
    set latches {}
    set net [[$inst findITerm SCD] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list "" $latches]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_dllrq* $master]} {
            lappend latches $cell
            set net [[$cell findITerm D] getNet]
        } else {
            return [list $cell $latches]
        }
    }
    return [list "" $latches]
}

proc read_chains {} {
    set next {}
    set heads {}
    set lockups {}
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} continue
        set head [driver_of [[$inst findITerm SCD] getNet]]
        if {$head ne "" && [string match sg13g2_tie* [[[$head getInst] getMaster] getName]]} continue
        lassign [scan_source $inst] source latches
        if {$source eq ""} continue
        if {[regexp {^scan_head_(\d+)$} [$source getName] -> chain]} {
            dict set heads $chain $inst
        } else {
            dict set next [$source getName] $inst
        }
        dict set lockups [$inst getName] [llength $latches]
    }
    set chains {}
    foreach chain [lsort -integer [dict keys $heads]] {
        set order {}
        set inst [dict get $heads $chain]
        while {1} {
            lappend order $inst
            if {![dict exists $next [$inst getName]]} break
            set inst [dict get $next [$inst getName]]
        }
        dict set chains $chain $order
    }
    return [list $chains $lockups]
}

lassign [read_chains] chains step_lockups
set lengths [lmap {chain order} $chains {llength $order}]
puts "revb1: start chains of [join $lengths { }] flops"

# Stitch
# Each new flop goes into the step that costs the least wire among steps
# without a lockup whose two flops hang on its own branch, so that no
# lockup is needed. At most one new flop a chain keeps the spread within 2%.
set taken_chains {}
foreach item $spare_flops {
    lassign $item name register
    set inst [$block findInst $name]
    set where [centre_of $inst]
    set branch [dict get $flop_branch $name]
    set best ""
    dict for {chain order} $chains {
        if {[dict exists $taken_chains $chain]} continue
        foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
            if {[dict get $step_lockups [$capture getName]]} continue
            if {[clock_branch [[$launch findITerm CLK] getNet]] ne $branch} continue
            if {[clock_branch [[$capture findITerm CLK] getNet]] ne $branch} continue
            set from [centre_of $launch]
            set to [centre_of $capture]
            set cost [expr {[distance $from $where] + [distance $where $to] - [distance $from $to]}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $chain $launch $capture]
            }
        }
    }
    if {$best eq ""} {
        error "revb1: no chain step on branch $branch for $name"
    }
    lassign $best cost chain launch capture
    dict set taken_chains $chain 1

    # The old step's net now feeds the new flop, whose output feeds the
    # capturing flop. The enable comes from the nearest scan-enable net
    # with room.
    set step_net [[$capture findITerm SCD] getNet]
    [$capture findITerm SCD] disconnect
    [$inst findITerm SCD] connect $step_net
    set output [[$inst findITerm Q] getNet]
    [$capture findITerm SCD] connect $output
    foreach net [list $step_net $output] {
        dict set touched_nets [$net getName] $net
    }
    set enable_best ""
    foreach net [$block getNets] {
        set loads 0
        set enables 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[[$iterm getMTerm] getName] eq "SCE"} {
                incr enables
            }
        }
        if {$enables == 0 || $loads + 1 > $fanout} continue
        set driver [driver_of $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set gap [distance $where [centre_of [$driver getInst]]]
        if {$enable_best eq "" || $gap < [lindex $enable_best 1]} {
            set enable_best [list $net $gap $loads]
        }
    }
    if {$enable_best eq ""} {
        error "revb1: no scan-enable net with room for $name"
    }
    lassign $enable_best enable gap loads
    [$inst findITerm SCE] connect $enable
    dict set touched_nets [$enable getName] $enable
    puts [format "revb1: %s into chain %d between %s and %s, %.1f um more wire; enable from %s (%d loads before), %.0f um away" \
        $name $chain [$launch getName] [$capture getName] [expr {$cost / double($micron)}] [$enable getName] $loads \
        [expr {$gap / double($micron)}]]
}

foreach item $spare_wiring {
    [$block findInst [lindex $item 0]] setDoNotTouch 1
}

# Chains after the stitch, and the table for the shift simulation
lassign [read_chains] chains step_lockups
set lengths [lmap {chain order} $chains {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "revb1: chains of %s flops, spread %.2f%%" [join $lengths { }] [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest - $shortest > 0.02 * $longest} {
    error "revb1: chain lengths differ by more than 2%"
}
set crossing 0
set handle [open $flow_dir/scan_chains.txt w]
puts $handle "# Generated by eco/revb1/eco.tcl from the revision B1 database"
dict for {chain order} $chains {
    set latches 0
    foreach inst $order {
        incr latches [dict get $step_lockups [$inst getName]]
    }
    puts $handle "chain $chain tdm_in\[$chain\] tdm_out\[$chain\] [llength $order] $latches"
}
dict for {chain order} $chains {
    set position 0
    set previous ""
    foreach inst $order {
        set branch [clock_branch [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && $branch ne $previous && ![dict get $step_lockups [$inst getName]]} {
            incr crossing
        }
        puts $handle "$chain $position flop [$inst getName] $branch"
        set previous $branch
        incr position
    }
}
close $handle
puts "revb1: $crossing chain steps between branches without a lockup"

# Fanout after the change
set over 0
dict for {name net} $touched_nets {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[net_inputs $net] > $fanout} {
        puts "revb1: $name drives [net_inputs $net] loads"
        incr over
    }
}
if {$over} {
    error "revb1: $over nets pass $fanout loads"
}

# Wires of the touched nets
proc reroute {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}
# The clock trunks (nets with a non-default rule) are routed again whole.
# Left to the detailed route, which takes up pieces of them beside the new
# wiring, three came out open with spacing and area markers beside them.
# One pin of each is taken off and put back, which marks the net for the
# incremental global route.
set trunks 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched_nets [$net getName]]} {
        dict set touched_nets [$net getName] $net
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr trunks
    }
}
puts "revb1: $trunks clock nets with a non-default rule to route again"
set rerouted [reroute [dict values $touched_nets]]
puts "revb1: $rerouted routed nets to route again, [dict size $touched_nets] nets touched"
global_route -end_incremental -congestion_report_file $flow_dir/revb1_congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/revb1_drc.rpt -verbose 1

# Antennas
# No diode can be added, so a net that breaks the ratio gets the nearest
# free spare diode of the map, and is routed again.
set free_diodes {}
foreach inst [$block getInsts] {
    if {[string match spare_*_antenna [$inst getName]] && ![dict exists $used [$inst getName]]} {
        lappend free_diodes $inst
    }
}
set antenna_rounds 0
while {[check_antennas -report_file $flow_dir/revb1_antennas.rpt] > 0 && $antenna_rounds < 3} {
    set handle [open $flow_dir/revb1_antennas.rpt]
    set report [read $handle]
    close $handle
    set nets {}
    foreach {line name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $report] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
    }
    if {![llength $nets]} {
        error "revb1: antenna violations, but no net read from $flow_dir/revb1_antennas.rpt"
    }
    global_route -start_incremental
    foreach net $nets {
        set driver [driver_of $net]
        set where [centre_of [[lindex [$net getITerms] 0] getInst]]
        set best ""
        foreach diode $free_diodes {
            set gap [distance $where [centre_of $diode]]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $diode $gap]
            }
        }
        if {$best eq ""} {
            error "revb1: no free spare diode for [$net getName]"
        }
        set diode [lindex $best 0]
        set free_diodes [lsearch -all -inline -not -exact $free_diodes $diode]
        free_spare $diode
        [$diode findITerm A] connect $net
        $diode setDoNotTouch 1
        dict set used [$diode getName] "B1 diode on [string map {\\ {}} [$net getName]]"
        puts [format "revb1: %s on %s, %.0f um away" [$diode getName] [$net getName] [expr {[lindex $best 1] / double($micron)}]]
        reroute [list $net]
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/revb1_drc.rpt -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $flow_dir/revb1_antennas.rpt

# Nothing placed may have changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] ||
        [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [dict size $start_places] != [llength [$block getInsts]]} {
    error "revb1: $changed cells added, moved or resized"
}
puts "revb1: no cell added, removed, moved or resized"

# Spare map with the spares now in use
set input [open $::env(REVB1_MAP_IN)]
set output [open $::env(REVB1_MAP_OUT) w]
puts $output "# Generated by eco/revb1/eco.tcl from the spare map of B0 and the B1 wiring"
while {[gets $input line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line ,]
    set name [lindex $fields 0]
    if {[dict exists $used $name]} {
        lset fields 7 ""
        lset fields 8 [dict get $used $name]
    }
    puts $output [join $fields ,]
}
close $input
close $output
puts "revb1: [dict size $used] spares in use"

write_db $::env(REVB1_OUTPUT)
