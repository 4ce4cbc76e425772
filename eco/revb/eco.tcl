# Revision B on the final database of release 1.0.1: netlist patch, scan and clock of the new flops, incremental route

source flow/open.tcl
read_db $::env(REVB_START)
source $::env(REVB_PATCH)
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

# Start cells, which legalization must not move
set start_masters {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Routing session
# The fillers go first so that the new cells find free sites. The guides of
# the routed nets are loaded into the router (see the ECO stage's record).
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
if {![grt::have_routes]} {
    error "revb: no global route guides in $::env(REVB_START)"
}

# Netlist patch
# Cells and connections come from the patch that netlist_patch.py derived
# from the synthesis of the changed RTL. Each cell starts at the mean of the
# start cells that it joins and is legalized below.
set touched_nets {}
set new_cells {}
foreach item $patch_cells {
    lassign $item name master x y pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    dict for {pin net_name} $pins {
        set net [net_named $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched_nets [$net getName] $net
    }
    lappend new_cells $inst
}
foreach item $patch_reconnect {
    lassign $item name pin net_name
    set iterm [[$block findInst $name] findITerm $pin]
    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    set net [net_named $net_name]
    $iterm connect $net
    dict set touched_nets [$net getName] $net
}
global_connect
set new_flops [lmap inst $new_cells {expr {[$inst findITerm SCD] ne "NULL" ? $inst : [continue]}}]
puts "revb: [llength $new_cells] cells added, [llength $new_flops] of them flops, [llength $patch_reconnect] start pins reconnected"
puts "revb: [llength $patch_dead] start gates left without loads stay in place"

# Clock branches
# A net's branch is found by walking up through buffers and inverters: a
# quadrant tap of the H-tree, a clock gate, or any other cell (the bclk and
# port A muxes).
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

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

# Ungated leaves
# Leaf nets drive clock pins of flops and nothing of the tree. A leaf
# counts every input on it, the tree's dummy loads and lockup gates
# included.
set leaves {}
set parents {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
    set flops 0
    set inputs 0
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr inputs
        set name [[$iterm getMTerm] getName]
        if {$name eq "CLK"} {
            incr flops
        } elseif {$name eq "A" && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
            incr buffers
        }
    }
    set branch [clock_branch $net]
    if {[string length $branch] != 2} continue
    set where [centre_of [$driver getInst]]
    if {$flops > 0 && $buffers == 0} {
        dict set leaves [$net getName] [list $net $branch $where $inputs]
    }
}
# A new leaf buffer hangs on a net that already feeds leaves, so that its
# flops see the insertion delay of their neighbours.
dict for {name leaf} $leaves {
    set parent [[[driver_of [lindex $leaf 0]] getInst] findITerm A]
    set net [$parent getNet]
    if {[dict exists $parents [$net getName]]} continue
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    dict set parents [$net getName] [list $net [lindex $leaf 1] [centre_of [[driver_of $net] getInst]] $inputs]
}
puts "revb: [dict size $leaves] ungated leaves, [dict size $parents] nets above them"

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
puts "revb: start chains of [join $lengths { }] flops"

# Chains for the new flops
# Every chain step without a lockup is a place for a new flop, at the cost
# of the wire that it adds. The flop is clocked from its own quadrant, and
# each side of the step whose flop hangs on another branch would get a
# lockup, which costs as much as 50 um of wire. The cheapest places decide
# each flop's chain, at most four new flops a chain so that the chains stay
# within 2% of each other.
set per_chain 4
set lockup_cost [um 50]
set flop_chain {}
set steps {}
dict for {chain order} $chains {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
        if {[dict get $step_lockups [$capture getName]]} continue
        lappend steps [list $chain $launch $capture [clock_branch [[$launch findITerm CLK] getNet]] \
            [clock_branch [[$capture findITerm CLK] getNet]] [centre_of $launch] [centre_of $capture]]
    }
}
set offers {}
foreach inst $new_flops {
    set where [centre_of $inst]
    set quadrant [expr {[lindex $where 1] < $centre_y ? "s" : "n"}][expr {[lindex $where 0] < $centre_x ? "w" : "e"}]
    dict set flop_quadrant [$inst getName] $quadrant
    foreach step $steps {
        lassign $step chain launch capture launch_branch capture_branch from to
        set lockups [expr {($launch_branch ne $quadrant) + ($capture_branch ne $quadrant)}]
        set cost [expr {[distance $from $where] + [distance $where $to] - [distance $from $to] + $lockups * $lockup_cost}]
        lappend offers [list $cost $inst $chain $launch $capture]
    }
}
set taken {}
set chain_flops {}
foreach offer [lsort -integer -index 0 $offers] {
    lassign $offer cost inst chain launch capture
    if {[dict exists $flop_chain [$inst getName]]} continue
    if {[dict exists $taken $chain] && [dict get $taken $chain] >= $per_chain} continue
    dict incr taken $chain
    dict set flop_chain [$inst getName] $chain
    dict lappend chain_flops $chain $inst
}
foreach inst $new_flops {
    if {![dict exists $flop_chain [$inst getName]]} {
        error "revb: no chain for [$inst getName]"
    }
}
puts "revb: new flops a chain: [lmap {chain count} [lsort -stride 2 -integer -index 0 $taken] {format %d:%d $chain $count}]"

# Runs
# The new flops of a chain go in as one run, in the step where the run
# costs least: the flops in nearest-neighbour order from the launching
# flop, and a lockup wherever the branch changes along the run. A lockup
# hangs on its launching flop's clock net, so a step whose launching flop
# sits on a full leaf cannot start a run on another branch.
proc branch_of_flop {inst} {
    global flop_quadrant
    if {[dict exists $flop_quadrant [$inst getName]]} {
        return [dict get $flop_quadrant [$inst getName]]
    }
    return [clock_branch [[$inst findITerm CLK] getNet]]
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

proc run_order {flops from} {
    set order {}
    set point $from
    while {[llength $flops]} {
        set best 0
        for {set i 1} {$i < [llength $flops]} {incr i} {
            if {[distance $point [centre_of [lindex $flops $i]]] < [distance $point [centre_of [lindex $flops $best]]]} {
                set best $i
            }
        }
        lappend order [lindex $flops $best]
        set point [centre_of [lindex $flops $best]]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

set fanout 8
set runs {}
set lockup_loads {}
dict for {chain flops} $chain_flops {
    set best ""
    foreach step $steps {
        lassign $step step_chain launch capture launch_branch capture_branch from to
        if {$step_chain != $chain} continue
        set order [run_order $flops $from]
        set cost [expr {-[distance $from $to]}]
        set point $from
        set branch $launch_branch
        if {[branch_of_flop [lindex $order 0]] ne $launch_branch && [net_inputs [[$launch findITerm CLK] getNet]] >= $fanout} continue
        foreach inst [concat $order [list $capture]] {
            set cost [expr {$cost + [distance $point [centre_of $inst]]}]
            if {[branch_of_flop $inst] ne $branch} {
                set cost [expr {$cost + $lockup_cost}]
            }
            set point [centre_of $inst]
            set branch [branch_of_flop $inst]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $launch $capture $order]
        }
    }
    if {$best eq ""} {
        error "revb: no step for the run of chain $chain"
    }
    dict set runs $chain $best
    # the last flop of a run that ends on another branch launches a lockup
    lassign $best cost launch capture order
    set last [lindex $order end]
    if {[branch_of_flop $last] ne [branch_of_flop $capture]} {
        dict set lockup_loads [$last getName] 1
    }
}

# Clock of each new flop
# The nearest ungated leaf of the flop's quadrant with room for it (at most
# eight inputs), within reach. Flops left over share new leaf buffers, fed
# from the nearest net above the leaves that has room.
set reach [um 80]
set orphans {}
foreach inst $new_flops {
    set where [centre_of $inst]
    set quadrant [dict get $flop_quadrant [$inst getName]]
    set load [expr {1 + [dict exists $lockup_loads [$inst getName]]}]
    set best ""
    dict for {name leaf} $leaves {
        lassign $leaf net branch point inputs
        if {$branch ne $quadrant || $inputs + $load > $fanout} continue
        set gap [distance $where $point]
        if {$gap <= $reach && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $name $gap]
        }
    }
    if {$best eq ""} {
        lappend orphans $inst
        continue
    }
    set leaf [dict get $leaves [lindex $best 0]]
    [$inst findITerm CLK] connect [lindex $leaf 0]
    dict set leaves [lindex $best 0] [lreplace $leaf 3 3 [expr {[lindex $leaf 3] + $load}]]
    dict set touched_nets [lindex $best 0] [lindex $leaf 0]
    puts [format "revb: %s on leaf %s, %.0f um away" [$inst getName] [lindex $best 0] [expr {[lindex $best 1] / double($micron)}]]
}

set leaf_master [$db findMaster sg13g2_buf_8]
set new_leaves 0
while {[llength $orphans]} {
    set first [lindex $orphans 0]
    set quadrant [dict get $flop_quadrant [$first getName]]
    set group [list $first]
    set load [expr {1 + [dict exists $lockup_loads [$first getName]]}]
    set rest {}
    foreach inst [lsort -command {apply {{one other} {
        expr {[distance [centre_of $one] [centre_of $::first]] - [distance [centre_of $other] [centre_of $::first]]}
    }}} [lrange $orphans 1 end]] {
        set more [expr {1 + [dict exists $lockup_loads [$inst getName]]}]
        if {$load + $more <= $fanout && [dict get $flop_quadrant [$inst getName]] eq $quadrant} {
            lappend group $inst
            incr load $more
        } else {
            lappend rest $inst
        }
    }
    set orphans $rest
    set x 0
    set y 0
    foreach inst $group {
        lassign [centre_of $inst] px py
        set x [expr {$x + $px / [llength $group]}]
        set y [expr {$y + $py / [llength $group]}]
    }
    set best ""
    dict for {name parent} $parents {
        lassign $parent net branch point inputs
        if {$branch ne $quadrant || $inputs >= $fanout} continue
        set gap [distance [list $x $y] $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $name $gap]
        }
    }
    if {$best eq ""} {
        error "revb: no clock net with room in quadrant $quadrant"
    }
    set parent [dict get $parents [lindex $best 0]]
    dict set parents [lindex $best 0] [lreplace $parent 3 3 [expr {[lindex $parent 3] + 1}]]
    # The tree's own buffers carry the source type TIMING, which the clock
    # tree check reads as part of the branch above; so must this one.
    set name revb_clock_leaf_$new_leaves
    set buffer [odb::dbInst_create $block $leaf_master $name]
    $buffer setSourceType TIMING
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $parent 0]
    [$buffer findITerm X] connect $net
    foreach inst $group {
        [$inst findITerm CLK] connect $net
    }
    dict set touched_nets [lindex $best 0] [lindex $parent 0]
    dict set touched_nets [$net getName] $net
    lappend new_cells $buffer
    puts [format "revb: %s on %s for %d flops, %.0f um from it" $name [lindex $best 0] [llength $group] \
        [expr {[lindex $best 1] / double($micron)}]]
    incr new_leaves
}
global_connect

# Stitch
# A lockup (sg13g2_dllrq_1, reset tied high) follows the launching flop of
# a step between branches, with its gate on the launching flop's clock.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set lockup_count 0
proc add_lockup {launch net} {
    global block latch_master tie_master lockup_count new_cells touched_nets
    set name revb_lockup_$lockup_count
    incr lockup_count
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    set output [odb::dbNet_create $block ${name}_q]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    foreach cell [list $latch $tie] {
        $cell setLocation {*}[$launch getLocation]
        $cell setPlacementStatus PLACED
        lappend new_cells $cell
    }
    dict set touched_nets [[[$launch findITerm CLK] getNet] getName] [[$launch findITerm CLK] getNet]
    return $output
}

dict for {chain best} $runs {
    lassign $best cost launch capture order
    set net [[$capture findITerm SCD] getNet]
    set enable [[$capture findITerm SCE] getNet]
    dict set touched_nets [$net getName] $net
    dict set touched_nets [$enable getName] $enable
    [$capture findITerm SCD] disconnect
    set previous $launch
    set lockups 0
    foreach inst [concat $order [list $capture]] {
        if {[branch_of_flop $inst] ne [branch_of_flop $previous]} {
            set net [add_lockup $previous $net]
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        if {$inst ne $capture} {
            [$inst findITerm SCE] connect $enable
            set net [[$inst findITerm Q] getNet]
            dict set touched_nets [$net getName] $net
        }
        set previous $inst
    }
    puts [format "revb: chain %d takes %d new flops ahead of %s, %.1f um more wire, %d lockups" $chain [llength $order] \
        [$capture getName] [expr {($cost - $lockups * $lockup_cost) / double($micron)}] $lockups]
    foreach inst $order {
        puts "revb:   [$inst getName] ([branch_of_flop $inst])"
    }
}
puts "revb: $lockup_count lockups added"
global_connect

# Legalization of the new cells only
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched_nets [$net getName] $net
        }
    }
}

# Chains after the insertion, and the table for the shift simulation
lassign [read_chains] chains step_lockups
set lengths [lmap {chain order} $chains {llength $order}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "revb: chains of %s flops, spread %.2f%%" [join $lengths { }] [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest - $shortest > 0.02 * $longest} {
    error "revb: chain lengths differ by more than 2%"
}
set crossing 0
set handle [open $flow_dir/scan_chains.txt w]
puts $handle "# Generated by eco/revb/eco.tcl from the revision B database"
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
puts "revb: $crossing chain steps between branches without a lockup"

# Wires of the touched nets
set rerouted 0
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "revb: $rerouted routed nets to route again, [dict size $touched_nets] nets touched"
global_route -end_incremental -congestion_report_file $flow_dir/revb_edit_congestion.rpt
global_connect

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/revb_edit_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route -output_drc $flow_dir/revb_edit_drc.rpt -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $flow_dir/revb_edit_antennas.rpt

write_db $::env(REVB_OUTPUT)
