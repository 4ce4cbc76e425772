# Scan chains of satipo_chip, stitched in placement order after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set chain_count 8
set plain_to_scan {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_masters [dict values $plain_to_scan]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Net behind any repair buffers
proc buffered_from {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    return $net
}

proc pad_pin_net {block port pin} {
    foreach iterm [[$block findNet $port] getITerms] {
        set other [[$iterm getInst] findITerm $pin]
        if {[[$iterm getMTerm] getName] eq "pad" && $other ne "NULL" && [$other getNet] ne "NULL"} {
            return [$other getNet]
        }
    }
    error "scan: no pad net on $pin of the $port pad"
}

# Clock sources
# Walks back from a net through buffers, inverters and clock gates to the
# pads. The first other cell on the way (the bclk mux, a port A clock mux)
# names the branch of the tree. Results are kept per net, because the
# unbuffered clock nets have thousands of loads.
proc clock_source {net} {
    global clock_sources
    set name [$net getName]
    if {[info exists clock_sources($name)]} {
        return $clock_sources($name)
    }
    set clock_sources($name) {{} {} 0}
    set roots {}
    set branch ""
    set inverted 0
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_IOPad* $master]} {
            set roots [list [[[$inst findITerm pad] getNet] getName]]
        } else {
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set inputs [list [$inst findITerm A]]
            } elseif {[regexp {^sg13g2_(s?lgcp)} $master]} {
                set inputs [list [$inst findITerm CLK]]
            } else {
                set branch [$inst getName]
                set inputs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        lappend inputs $iterm
                    }
                }
            }
            foreach iterm $inputs {
                if {[$iterm getNet] eq "NULL"} {
                    continue
                }
                lassign [clock_source [$iterm getNet]] up_roots up_branch up_inverted
                lappend roots {*}$up_roots
                if {$branch eq ""} {
                    set branch $up_branch
                }
                set inverted [expr {$inverted || $up_inverted}]
            }
            if {[string match sg13g2_inv* $master]} {
                set inverted [expr {!$inverted}]
            }
            # The tree hangs every clock gate on one net of its own that
            # leaves the trunk ahead of the centre, so gated registers are
            # a branch apart from the quadrants.
            if {[regexp {^sg13g2_(s?lgcp)} $master] && $branch eq ""} {
                set branch clk_gates
            }
        }
    }
    set clock_sources($name) [list [lsort -unique $roots] $branch $inverted]
    return $clock_sources($name)
}

# Registers to scan
# Every register whose clock comes from the clk pad, bclk included, goes on
# a chain. TCK registers and synchronizer first stages stay off.
array unset ::clock_sources
set scan_enable [pad_pin_net $block scan_en p2c]
set test_mode [pad_pin_net $block test_mode p2c]
set registers {}
set skipped_tck 0
set skipped_first 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $plain_to_scan $master] && $master ni $scan_masters} {
        continue
    }
    lassign [clock_source [[$inst findITerm CLK] getNet]] roots branch inverted
    if {"clk" ni $roots} {
        if {"tck" ni $roots} {
            error "scan: [$inst getName] has no clock from the clk or tck pad"
        }
        incr skipped_tck
        continue
    }
    if {[regexp {(^|/)stage1(\$|$)} [$inst getName]]} {
        incr skipped_first
        continue
    }
    if {$inverted} {
        error "scan: [$inst getName] is clocked on the falling edge"
    }
    lappend registers $inst
}

# Remaining plain flops
# The flow swaps flops before the power grid is built, since scan_replace
# crashes after it. Any flop that it left is swapped here by hand: odb
# refuses swapMaster between cells of different pin counts.
set swapped 0
set scan_registers {}
foreach inst $registers {
    set master [[$inst getMaster] getName]
    if {[dict exists $plain_to_scan $master]} {
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $plain_to_scan $master]] $name]
        dict for {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
        incr swapped
    }
    lappend scan_registers $inst
}

# Sort by branch and place
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set west {}
set east {}
foreach inst $scan_registers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [clock_source [[$inst findITerm CLK] getNet]] roots branch inverted
    if {$branch eq ""} {
        set branch clk
    }
    set quadrant [expr {$y < $center_y ? "south" : "north"}][expr {$x < $center_x ? "west" : "east"}]
    set item [list $inst $x $y $branch $quadrant]
    # The tree takes each register to the tap of the quadrant it was
    # stitched in, although legalization may move it across the midline.
    odb::dbStringProperty_create $inst scan_quadrant $quadrant
    if {$x < $center_x} {
        lappend west $item
    } else {
        lappend east $item
    }
}
set west [lsort -integer -index 2 $west]
set east [lsort -integer -index 2 $east]

# Chain slices
# Chain 0 takes the south of each half and chain 7 the north. A chain's
# west and east slices may have different heights, so that the core's
# midline falls between two slices in each half. No slice then crosses
# from the south quadrants to the north ones, which would cost a lockup
# latch in every column of the serpentine below.
set total [llength $scan_registers]
set west_total [llength $west]
set south_west 0
foreach item $west {
    if {[lindex $item 2] < $center_y} {
        incr south_west
    }
}
set south_east 0
foreach item $east {
    if {[lindex $item 2] < $center_y} {
        incr south_east
    }
}
set ends {0}
for {set i 1} {$i <= $chain_count} {incr i} {
    lappend ends [expr {($total * $i) / $chain_count}]
}

# The west anchor is the chain end whose proportional west cut lies nearest
# the midline, and likewise in the east. Both on one end only fit if that
# end holds exactly the south registers, else the east one moves a chain.
set share [expr {double($west_total) / $total}]
set west_anchor 1
set east_anchor 1
for {set i 1} {$i < $chain_count} {incr i} {
    set end [lindex $ends $i]
    set best [lindex $ends $west_anchor]
    if {abs($end * $share - $south_west) < abs($best * $share - $south_west)} {
        set west_anchor $i
    }
    set best [lindex $ends $east_anchor]
    if {abs($end * (1 - $share) - $south_east) < abs($best * (1 - $share) - $south_east)} {
        set east_anchor $i
    }
}
set south [expr {$south_west + $south_east}]
if {$west_anchor == $east_anchor && [lindex $ends $west_anchor] != $south} {
    set east_anchor [expr {[lindex $ends $west_anchor] > $south ? $west_anchor - 1 : $west_anchor + 1}]
}

# West cuts between the anchors; the east list takes the rest of each chain
set anchors [lsort -integer -index 0 -unique [list \
    [list 0 0] \
    [list $west_anchor $south_west] \
    [list $east_anchor [expr {[lindex $ends $east_anchor] - $south_east}]] \
    [list $chain_count $west_total]]]
set west_cuts {}
for {set i 0} {$i <= $chain_count} {incr i} {
    for {set k 0} {$k < [llength $anchors] - 2} {incr k} {
        if {$i <= [lindex $anchors $k+1 0]} {
            break
        }
    }
    lassign [lindex $anchors $k] i0 c0
    lassign [lindex $anchors $k+1] i1 c1
    lappend west_cuts [expr {$c0 + int(round(($c1 - $c0) * double($i - $i0) / ($i1 - $i0)))}]
}
set staircase 1
for {set i 0} {$i < $chain_count} {incr i} {
    set west_size [expr {[lindex $west_cuts $i+1] - [lindex $west_cuts $i]}]
    set length [expr {[lindex $ends $i+1] - [lindex $ends $i]}]
    if {$west_size < 0 || $west_size > $length} {
        set staircase 0
    }
}
if {!$staircase} {
    puts "scan: the quadrants are too uneven for a staircase, slices cross the midline"
    set west_cuts {}
    foreach end $ends {
        lappend west_cuts [expr {int(round($end * double($west_total) / $total))}]
    }
}

# Serpentine in columns
# Each group runs west to east in columns, up one and down the next. The
# column width that gives the shortest wire is about sqrt(3 * area / count).
proc serpentine {items micron} {
    if {[llength $items] < 2} {
        return $items
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, $micron)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $micron)}]
    set column [expr {max(sqrt(3.0 * $width * $height / [llength $items]), 10.0 * $micron)}]
    set keyed {}
    foreach item $items {
        set index [expr {int(([lindex $item 1] - $x_min) / $column)}]
        set key [expr {$index % 2 ? -[lindex $item 2] : [lindex $item 2]}]
        lappend keyed [list $index $key $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Groups within a slice
# bclk and the port A clock muxes are branches of their own. In the west
# slice they come first, next to the TDM inputs; in the east slice last,
# next to the outputs.
proc order_slice {items side micron} {
    set groups [dict create]
    foreach item $items {
        dict lappend groups [lindex $item 3] $item
    }
    set others [lsort [lsearch -all -inline -not -exact [dict keys $groups] clk]]
    set names [expr {$side eq "west" ? [concat $others clk] : [concat clk $others]}]
    set ordered {}
    foreach name $names {
        if {[dict exists $groups $name]} {
            lappend ordered {*}[serpentine [dict get $groups $name] $micron]
        }
    }
    return $ordered
}

set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
    set west_slice [lrange $west [lindex $west_cuts $i] [expr {[lindex $west_cuts $i+1] - 1}]]
    set east_first [expr {[lindex $ends $i] - [lindex $west_cuts $i]}]
    set east_last [expr {[lindex $ends $i+1] - [lindex $west_cuts $i+1] - 1}]
    set east_slice [lrange $east $east_first $east_last]
    lappend chains [concat [order_slice $west_slice west $micron] [order_slice $east_slice east $micron]]
}

# Scan outputs
# The core's scan_out bits are tied low in the netlist and reach the pads
# through satipo_chip's test-mode mux. The tie input of the gate that also
# takes test_mode in the cone of each tdm_out pad is where a chain ends.
proc scan_out_pin {block port test_mode} {
    set found {}
    set frontier [list [pad_pin_net $block $port c2p]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $frontier {
            set driver [driver_of $net]
            if {$driver eq ""} {
                continue
            }
            set inst [$driver getInst]
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            set on_mode [lsearch -exact [lmap iterm $inputs {buffered_from [$iterm getNet]}] $test_mode]
            foreach iterm $inputs {
                set tie [driver_of [$iterm getNet]]
                if {$on_mode >= 0 && $tie ne "" && [[[$tie getInst] getMaster] getName] eq "sg13g2_tielo"} {
                    lappend found $iterm
                }
                lappend next [$iterm getNet]
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        error "scan: expected one tied scan output behind $port, found [llength $found]"
    }
    return [lindex $found 0]
}

# Stitch
# A lockup latch (sg13g2_dllrq_1) follows every register whose successor
# sits on another branch: bclk against clk, a port A mux against either,
# or another quadrant of the clk H-tree. It is open while the launching
# clock is low, so the next register still captures the old bit whatever
# the skew, and the chain gets no extra cycle.
set tails {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend tails [scan_out_pin $block "tdm_out\[$i\]" $test_mode]
}
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report {}
set order_lines {}
set lockup_total 0
set head_master [$db findMaster sg13g2_and2_1]
for {set i 0} {$i < $chain_count} {incr i} {
    # Chain head behind an AND with scan_en. With scan_en held low the pad
    # then reaches no scan input, so the head is not timed against tdm_in
    # in the modes that do not shift.
    set head [odb::dbInst_create $block $head_master "scan_head_$i"]
    set previous [odb::dbNet_create $block "scan_head_${i}_x"]
    [$head findITerm A] connect [pad_pin_net $block "tdm_in\[$i\]" p2c]
    [$head findITerm B] connect $scan_enable
    [$head findITerm X] connect $previous
    set first [lindex [lindex $chains $i] 0 0]
    $head setLocation {*}[$first getLocation]
    $head setPlacementStatus PLACED
    set previous_item ""
    set lockups 0
    set bclk_count 0
    set wire 0
    set position 0
    foreach item [lindex $chains $i] {
        lassign $item inst x y branch quadrant
        set key [expr {$branch eq "clk" ? "clk_$quadrant" : $branch}]
        if {$previous_item ne ""} {
            lassign $previous_item previous_inst previous_x previous_y previous_branch previous_quadrant
            set previous_key [expr {$previous_branch eq "clk" ? "clk_$previous_quadrant" : $previous_branch}]
            set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
            if {$key ne $previous_key} {
                set name "scan_lockup_${i}_${lockups}"
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                set high [odb::dbNet_create $block ${name}_high]
                set output [odb::dbNet_create $block ${name}_q]
                [$tie findITerm L_HI] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
                [$latch findITerm Q] connect $output
                foreach cell [list $latch $tie] {
                    $cell setLocation {*}[$previous_inst getLocation]
                    $cell setPlacementStatus PLACED
                }
                odb::dbStringProperty_create $latch scan_quadrant $previous_quadrant
                lappend order_lines "$i $position lockup $name $previous_key"
                set previous $output
                incr lockups
            }
        }
        set scan_in [$inst findITerm SCD]
        $scan_in disconnect
        $scan_in connect $previous
        set enable [$inst findITerm SCE]
        if {[$enable getNet] eq "NULL" || [buffered_from [$enable getNet]] ne $scan_enable} {
            $enable disconnect
            $enable connect $scan_enable
        }
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_${i}_${position}"]
            [$inst findITerm Q] connect $previous
        }
        if {[string match *bclk* $branch]} {
            incr bclk_count
        }
        lappend order_lines "$i $position flop [$inst getName] $key"
        set previous_item $item
        incr position
    }

    # Chain end onto the scan output mux, and the tie that it held goes
    set tail [lindex $tails $i]
    set tie_net [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[driver_of $tie_net] getInst]
        odb::dbNet_destroy $tie_net
    }
    incr lockup_total $lockups
    lappend report [list $i $position $lockups $bclk_count [expr {$wire / $micron / 1000.0}]]
}

# Clock gates
# Each gate in the clk tree must pass the clock in shift. The register
# file and the sequencer gates take scan_en on SCE from the RTL, the clk
# side of each port A mux takes test_mode, and the bclk side is held off
# by test_mode on its GATE.
set gate_count [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set enable [$inst findITerm SCE]
        if {[$enable getNet] eq "NULL"} {
            $enable connect $scan_enable
        }
        set net [buffered_from [$enable getNet]]
        set driver [driver_of $net]
        if {$net eq $scan_enable} {
            dict incr gate_count scan_en
        } elseif {$net eq $test_mode} {
            dict incr gate_count test_mode
        } elseif {$driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
            dict incr gate_count tied_low
        } else {
            error "scan: clock gate [$inst getName] takes SCE from [$net getName]"
        }
    }
}

# Chain table
set lengths [lmap row $report {lindex $row 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $total registers on $chain_count chains, $lockup_total lockup latches, $swapped flops swapped here"
puts "scan: off the chains, $skipped_tck on tck and $skipped_first synchronizer first stages"
puts "scan: clock gates on SCE: $gate_count"
puts [format "%-6s %-10s %-11s %6s %8s %6s %9s" chain "scan in" "scan out" flops lockups bclk "wire mm"]
foreach row $report {
    lassign $row i flops lockups bclk_count wire
    puts [format "%-6d %-10s %-11s %6d %8d %6d %9.1f" $i "tdm_in\[$i\]" "tdm_out\[$i\]" $flops $lockups $bclk_count $wire]
}
puts [format "scan: lengths %d to %d, spread %.2f%%" $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]
if {$longest - $shortest > 0.02 * $longest} {
    error "scan: chain lengths differ by more than 2%"
}

# Chain file for the shift simulation
set chain_file [open $::env(FLOW_DIR)/scan_chains.txt w]
foreach row $report {
    lassign $row i flops lockups
    puts $chain_file "chain $i tdm_in\[$i\] tdm_out\[$i\] $flops $lockups"
}
foreach line $order_lines {
    puts $chain_file $line
}
close $chain_file
