# B2 reset change on B1's database, sourced by B2's copy of the wiring
# script with its procs and its touched_nets and used dicts.
#
# Each reset synchronizer gets a second chain from spares: clocked_stage1,
# cleared by rst_n, and clocked_stage2, with its reset tied off, whose
# output takes over the synchronizer's logic loads, so that the domain's
# reset tree enters reset on a clock edge. A spare mux keeps the old stage2
# output for the registers that drive the pins (rst_*_pins_n), and one more
# at each SRAM core port holds its enable off while the domain is in reset.

set reset_fanout 8

# Free spares of the map, nearest first
set reset_free {}
set handle [open $::env(REVB2_MAP_IN)]
set header ""
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        continue
    }
    set row [dict create]
    foreach key $header value $fields {
        dict set row $key $value
    }
    if {[dict get $row use] eq "free" && ![dict exists $used [dict get $row instance]]} {
        lappend reset_free [dict get $row instance]
    }
}
close $handle

proc reset_spare {master where} {
    global reset_free block
    set best ""
    foreach name $reset_free {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
        set gap [distance $where [centre_of $inst]]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $inst $gap]
        }
    }
    if {$best eq ""} {
        error "revb2: no free spare $master for the reset change"
    }
    set reset_free [lsearch -all -inline -not -exact $reset_free [[lindex $best 0] getName]]
    return $best
}

# Nets of a buffer tree, from its root down through buffers
proc reset_tree {root} {
    set nets [list $root]
    set index 0
    while {$index < [llength $nets]} {
        set net [lindex $nets $index]
        incr index
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
                lappend nets $output
            }
        }
    }
    return $nets
}

proc reset_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Nearest net of the tree with room for more loads; of a clock tree only
# the leaves, which drive registers
proc reset_tap {root where loads {leaves 0}} {
    global reset_fanout
    set best ""
    foreach net [reset_tree $root] {
        if {[net_inputs $net] + $loads > $reset_fanout} continue
        if {$leaves} {
            set clocks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr clocks
                }
            }
            if {$clocks == 0} continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            set point $where
        } else {
            set point [centre_of [$driver getInst]]
        }
        set gap [distance $where $point]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    if {$best eq ""} {
        error "revb2: no net below [$root getName] with room for $loads more loads"
    }
    return [lindex $best 0]
}

# Tie nets keep dont_touch, which comes off while a pin joins them
proc reset_connect {iterm net} {
    global touched_nets
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set touched_nets [$net getName] $net
}

# A spare leaves its ties, which are kept for the pins that stay tied
proc reset_wire {inst name pins} {
    global touched_nets used
    set ties {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal]} {
            dict set ties [[$iterm getMTerm] getName] $net
        }
    }
    free_spare $inst
    dict for {pin net} $pins {
        if {$net eq "tie"} {
            set net [dict get $ties $pin]
        }
        reset_connect [$inst findITerm $pin] $net
    }
    dict set used [$inst getName] "B2 $name"
    return $ties
}

# A load that only leads, through buffers and hold cells, to scan inputs
# and lockup latches is the scan path
proc reset_scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match sg13g2_dllrq* $master]} {
        return 1
    }
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
        return 0
    }
    set loads 0
    foreach next [[[$inst findITerm X] getNet] getITerms] {
        if {![$next isInputSignal]} continue
        if {![reset_scan_only $next]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

proc reset_reconnect {iterm net} {
    global touched_nets
    dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    reset_connect $iterm $net
}

# Registers on the early reset, by name without the escapes and with the
# flop suffix left off: those that drive the pins (each lane's top bit drives
# its tdm_out pin), and those whose value crosses into the other domain, so
# that a domain whose clock is stopped keeps no event from before the reset.
# Each group gets a mux of its own, nearest its synchronizer or, for the
# crossing group of the TDM side, nearest its registers.
set reset_groups {
    {u_reset_clk rst_clk_pins_n synchronizer
        {u_core/u_spi/spi_miso_oe$ u_core/u_host/irq$ u_core/u_mbist/halt_request$}}
    {u_reset_bclk rst_bclk_pins_n synchronizer
        {u_core/u_tx/g_lane[0].shift[38]$ u_core/u_tx/g_lane[1].shift[37]$
         u_core/u_tx/g_lane[2].shift[36]$ u_core/u_tx/g_lane[3].shift[35]$
         u_core/u_tx/g_lane[4].shift[34]$ u_core/u_tx/g_lane[5].shift[33]$
         u_core/u_tx/g_lane[6].shift[32]$ u_core/u_tx/g_lane[7].shift[31]$}}
    {u_reset_bclk rst_bclk_crossing_n registers
        {u_core/u_rx/halted$ u_core/u_rx/ready_toggle$ u_core/u_rx/ready_half$ u_core/u_tx/turn_toggle$}}
}

set rst_pad [$block findInst u_pad_s_rst_n]
set test_pad [$block findInst u_pad_n_test_mode]
if {$rst_pad eq "NULL" || $test_pad eq "NULL"} {
    error "revb2: no rst_n or test_mode pad"
}
set rst_root [[$rst_pad findITerm p2c] getNet]
set test_root [[$test_pad findITerm p2c] getNet]

# Registers of a group, one instance for each name
proc reset_registers {patterns} {
    global block
    set found_all {}
    foreach pattern $patterns {
        set found {}
        foreach inst [$block getInsts] {
            if {[string first $pattern [string map {\\ {}} [$inst getName]]] == 0} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            error "revb2: [llength $found] registers match $pattern, 1 expected"
        }
        lappend found_all [lindex $found 0]
    }
    return $found_all
}

foreach sync {u_reset_clk u_reset_bclk} {
    set stage1 [$block findInst "$sync/stage1\$_DFF_PN0_"]
    set stage2 [$block findInst "$sync/stage2\$_DFF_PN0_"]
    if {$stage1 eq "NULL" || $stage2 eq "NULL"} {
        error "revb2: no stage1 or stage2 in $sync"
    }
    set where [centre_of $stage2]
    set stage2_out [[$stage2 findITerm Q] getNet]
    set clock_root [reset_root [[$stage2 findITerm CLK] getNet]]

    # Logic loads of stage2, which move to the clocked chain; its scan
    # path stays
    set logic_loads {}
    foreach iterm [$stage2_out getITerms] {
        if {![$iterm isInputSignal] || [reset_scan_only $iterm]} continue
        lappend logic_loads $iterm
    }
    if {[llength $logic_loads] == 0} {
        error "revb2: $sync/stage2 drives no logic"
    }

    # Clocked chain
    lassign [reset_spare sg13g2_sdfrbpq_1 $where] first first_gap
    lassign [reset_spare sg13g2_sdfrbpq_1 $where] second second_gap
    set clock [reset_tap $clock_root [centre_of $second] 2 1]
    set first_out [net_named "$sync/clocked_stage1"]
    set second_out [net_named "$sync/clocked_stage2"]
    set ties [reset_wire $first "$sync/clocked_stage1" [list CLK $clock RESET_B [reset_tap $rst_root [centre_of $first] 1] \
        SCD tie SCE tie Q $first_out]]
    # D of the first stage is high: the cluster's tiehi, which ties the
    # reset pins of its spares
    reset_connect [$first findITerm D] [dict get $ties RESET_B]
    reset_wire $second "$sync/clocked_stage2" [list CLK $clock D $first_out RESET_B tie SCD tie SCE tie Q $second_out]
    foreach iterm $logic_loads {
        reset_reconnect $iterm $second_out
    }
    puts [format "revb2: %s clocked chain on %s (%.0f um) and %s (%.0f um), clock %s, %d logic loads moved" \
        $sync [$first getName] [expr {$first_gap / double($micron)}] [$second getName] \
        [expr {$second_gap / double($micron)}] [$clock getName] [llength $logic_loads]]

    # Early reset of each group: test_mode ? rst_n : stage2
    foreach group $reset_groups {
        lassign $group group_sync net_name near patterns
        if {$group_sync ne $sync} continue
        set registers [reset_registers $patterns]
        if {[llength $registers] > $reset_fanout} {
            error "revb2: [llength $registers] registers on $net_name, at most $reset_fanout"
        }
        set mux_where $where
        if {$near eq "registers"} {
            set x 0
            set y 0
            foreach inst $registers {
                lassign [centre_of $inst] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
            }
            set mux_where [list [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]]
        }
        lassign [reset_spare sg13g2_mux2_1 $mux_where] mux mux_gap
        set group_net [net_named $net_name]
        reset_wire $mux $net_name [list S [reset_tap $test_root [centre_of $mux] 1] \
            A1 [reset_tap $rst_root [centre_of $mux] 1] A0 $stage2_out X $group_net]
        foreach inst $registers {
            reset_reconnect [$inst findITerm RESET_B] $group_net
        }
        puts [format "revb2: %s early reset %s from %s (%.0f um from its place), %d registers" \
            $sync $net_name [$mux getName] [expr {$mux_gap / double($micron)}] [llength $registers]]
    }
}

# SRAM enables
# The cleared registers settle the SRAM pins only after the next edge, so
# the enable of every core port is held off by the reset net itself: a
# spare mux (X = S ? A1 : A0, with A0 on its tie low) between the enable
# and the macro, its select on the nearest net of the reset tree.
set tree_root [reset_root [[[$block findInst {u_core/u_mbist/op_read$_DFF_PN0_}] findITerm RESET_B] getNet]]
set gated 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin {A_MEN B_MEN} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set enable [$iterm getNet]
        set clock [[$inst findITerm [string map {MEN CLK} $pin]] getNet]
        # core ports only: those whose clock comes from the clk tree
        if {[reset_root $clock] ne [reset_root [[[$block findInst {u_core/u_mbist/op_read$_DFF_PN0_}] findITerm CLK] getNet]]} continue
        set where [centre_of $inst]
        foreach other [$enable getITerms] {
            if {[$other isOutputSignal]} {
                set where [centre_of [$other getInst]]
            }
        }
        lassign [reset_spare sg13g2_mux2_1 $where] mux gap
        set gated_net [net_named "[$inst getName]_${pin}_held"]
        $iterm disconnect
        dict set touched_nets [$enable getName] $enable
        reset_wire $mux "[$inst getName]/$pin" [list S [reset_tap $tree_root [centre_of $mux] 1] A1 $enable A0 tie X $gated_net]
        reset_connect $iterm $gated_net
        puts [format "revb2: %s/%s held off by %s, %.0f um from its driver" [$inst getName] $pin [$mux getName] \
            [expr {$gap / double($micron)}]]
        incr gated
    }
}
puts "revb2: $gated SRAM enables held off by the reset"

# Enable timing
# The gate adds a mux and a detour to each enable. Where an input of the
# enable's last two gates hangs at the end of a buffer chain, it moves to
# the output of the chain's first buffer, which carries the same signal
# earlier: u_state's enable took its write bit from the far end of the
# 64-bit mask's buffer chain, 2.5 ns after its head.
proc reset_chain_head {net} {
    set head $net
    while {1} {
        set driver [driver_of $head]
        if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
        set above [[[$driver getInst] findITerm A] getNet]
        set upper [driver_of $above]
        if {$upper eq "" || ![string match sg13g2_buf* [[[$upper getInst] getMaster] getName]]} break
        set head $above
    }
    return $head
}

set moved_taps 0
foreach name [dict keys $used] {
    if {![string match "B2 *_MEN" [dict get $used $name]]} continue
    set enable [[[$block findInst $name] findITerm A1] getNet]
    set last [driver_of $enable]
    if {$last eq ""} continue
    set gates [list [$last getInst]]
    foreach iterm [[$last getInst] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "" && ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
            lappend gates [$driver getInst]
        }
    }
    foreach gate $gates {
        foreach iterm [$gate getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set head [reset_chain_head $net]
            if {$head eq $net || [net_inputs $head] + 1 > $reset_fanout} continue
            reset_reconnect $iterm $head
            puts "revb2: [$gate getName]/[[$iterm getMTerm] getName] from [$net getName] to the chain head [$head getName]"
            incr moved_taps
        }
    }
}
puts "revb2: $moved_taps enable inputs moved to their chain heads"

foreach name [dict keys $used] {
    if {[string match "B2 *clocked_stage*" [dict get $used $name]] || [string match "B2 rst_*" [dict get $used $name]] ||
        [string match "B2 *_MEN" [dict get $used $name]]} {
        [$block findInst $name] setDoNotTouch 1
    }
}
