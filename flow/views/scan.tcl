# Scan chains of satipo_chip traced in the final database, for the tester and the shift simulation

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set chain_count 8

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc pad_of {block port} {
    set net [$block findNet $port]
    if {$net eq "NULL"} {
        error "scan: no net $port"
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [master_of $iterm]]} {
            return [$iterm getInst]
        }
    }
    error "scan: no pad cell on $port"
}

# Net behind any buffers and delay cells
proc buffered_from {net} {
    set driver [driver_of $net]
    while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [master_of $driver]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    return $net
}

# Loads of a net and of every buffer or delay cell that it drives
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^sg13g2_(buf|dlygate)} [master_of $iterm]]} {
                set output [[$iterm getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# The chain's next step from a net: a scan flop's SCD or a lockup's D
proc next_step {net} {
    set steps {}
    foreach iterm [loads_through_buffers $net] {
        set pin [[$iterm getMTerm] getName]
        set master [master_of $iterm]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
            lappend steps $iterm
        }
    }
    if {[llength $steps] > 1} {
        error "scan: [$net getName] feeds [llength $steps] scan inputs"
    }
    return [lindex $steps 0]
}

# Test pins
set test_mode_pad [pad_of $block test_mode]
set scan_en_pad [pad_of $block scan_en]
set scan_enable [[$scan_en_pad findITerm p2c] getNet]

# Protocol from the committed test modes
proc sdc_facts {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set facts [dict create]
    foreach {- value port} [regexp -all -inline -line {^set_case_analysis (\d) \[get_ports (\w+)\]} $text] {
        dict set facts $port $value
    }
    if {![regexp -line {^create_clock -name clk -period (\S+) \[get_ports clk\]} $text - period]} {
        error "scan: $file creates no clk"
    }
    dict set facts period $period
    return $facts
}
set shift [sdc_facts constraints/shift.sdc]
set capture [sdc_facts constraints/capture.sdc]
foreach {mode facts} [list shift $shift capture $capture] {
    foreach port {test_mode scan_en} {
        if {![dict exists $facts $port]} {
            error "scan: constraints/$mode.sdc holds no case on $port"
        }
    }
}

# Chains
set chains {}
set on_chain [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
    set in_pad [pad_of $block "tdm_in\[$i\]"]
    set out_pad [pad_of $block "tdm_out\[$i\]"]

    # The head is the AND of the scan input pad with scan_en.
    set head ""
    foreach iterm [loads_through_buffers [[$in_pad findITerm p2c] getNet]] {
        set inst [$iterm getInst]
        if {[string match sg13g2_and2* [master_of $iterm]]} {
            set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
            if {[$other getNet] ne "NULL" && [buffered_from [$other getNet]] eq $scan_enable} {
                lappend head $inst
            }
        }
    }
    if {[llength $head] != 1} {
        error "scan: chain $i has [llength $head] heads behind [$in_pad getName]"
    }
    set net [[$head findITerm X] getNet]

    set cells {}
    set flops 0
    set lockups 0
    while {[set step [next_step $net]] ne ""} {
        set inst [$step getInst]
        set name [$inst getName]
        if {[dict exists $on_chain $name]} {
            error "scan: $name is reached twice"
        }
        dict set on_chain $name $i
        if {[[$step getMTerm] getName] eq "D"} {
            set clock [[$inst findITerm GATE_N] getNet]
            lappend cells [list $flops lockup $name [[$inst getMaster] getName] [expr {$clock eq "NULL" ? "-" : [$clock getName]}]]
            incr lockups
            set net [[$inst findITerm Q] getNet]
        } else {
            set enable [$inst findITerm SCE]
            if {[$enable getNet] eq "NULL" || [buffered_from [$enable getNet]] ne $scan_enable} {
                error "scan: $name takes SCE from elsewhere than scan_en"
            }
            lappend cells [list $flops flop $name [[$inst getMaster] getName] [[[$inst findITerm CLK] getNet] getName]]
            incr flops
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            error "scan: chain $i stops at $name with no output"
        }
    }
    if {$flops == 0} {
        error "scan: chain $i has no flops"
    }

    # The tail must reach the scan output pad through the test-mode mux.
    set cone [dict create]
    set frontier [list [[$out_pad findITerm c2p] getNet]]
    for {set depth 0} {$depth < 6} {incr depth} {
        set next {}
        foreach cone_net $frontier {
            dict set cone [$cone_net getName] 1
            set driver [driver_of $cone_net]
            if {$driver eq ""} {
                continue
            }
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set frontier $next
    }
    set tail_nets [list $net]
    foreach iterm [loads_through_buffers $net] {
        lappend tail_nets [$iterm getNet]
    }
    set reached 0
    foreach tail_net $tail_nets {
        if {[dict exists $cone [$tail_net getName]]} {
            set reached 1
        }
    }
    if {!$reached} {
        error "scan: chain $i ends on [$net getName], which does not reach [$out_pad getName]"
    }
    lappend chains [list $i [$in_pad getName] [$out_pad getName] [$head getName] $flops $lockups $cells]
}

# Every scan flop on exactly one chain, but spare flops, whose scan input
# and clock are tied, and spares that a metal-only change wired as plain
# flops, whose scan input and enable are tied
proc tied {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set off_chain {}
set spares 0
set plain_spares 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
        if {[tied $inst SCD] && [tied $inst CLK]} {
            incr spares
        } elseif {[tied $inst SCD] && [tied $inst SCE]} {
            incr plain_spares
        } else {
            lappend off_chain [$inst getName]
        }
    }
}
if {[llength $off_chain]} {
    error "scan: [llength $off_chain] scan flops on no chain, such as [lindex $off_chain 0]"
}
if {$spares} {
    puts "scan: $spares spare flops with tied scan input and clock left out"
}
if {$plain_spares} {
    puts "scan: $plain_spares scan flops with tied scan input and enable, wired as plain flops, left out"
}

# Description
set out [open $::env(VIEWS_SCAN) w]
puts $out "# satipo_chip scan chains, traced by flow/views/scan.tcl in [file tail $::env(VIEWS_DB)] at commit $::env(VIEWS_COMMIT)"
puts $out "#"
puts $out "# protocol PIN MODE VALUE, with the pad cell that takes the pin"
puts $out "# clock PIN MODE PERIOD_NS, rising edge active"
puts $out "# chain INDEX SCAN_IN SCAN_OUT FLOPS LOCKUPS IN_PAD OUT_PAD HEAD"
puts $out "# INDEX POSITION flop|lockup INSTANCE MASTER CLOCK_NET, scan-in end first"
puts $out "#"
puts $out "# Scan-in data is applied while clk is low and the bit of cycle c reaches"
puts $out "# SCAN_OUT after the rising edge of cycle c + FLOPS - 1. A lockup latch"
puts $out "# sits ahead of the flop at its POSITION and adds no cycle. The TAP is"
puts $out "# held in Test-Logic-Reset and rst_n high, since test_mode bypasses the"
puts $out "# reset synchronizers."
foreach {pin pad} [list test_mode $test_mode_pad scan_en $scan_en_pad] {
    foreach {mode facts} [list shift $shift capture $capture] {
        puts $out "protocol $pin $mode [dict get $facts $pin] [$pad getName]"
    }
}
foreach {pin value} {trst_n 0 tms 1 rst_n 1 tdm_bclk 0} {
    puts $out "protocol $pin shift $value [[pad_of $block $pin] getName]"
    puts $out "protocol $pin capture $value [[pad_of $block $pin] getName]"
}
puts $out "clock clk shift [dict get $shift period]"
puts $out "clock clk capture [dict get $capture period]"
foreach chain $chains {
    lassign $chain i in_pad out_pad head flops lockups
    puts $out "chain $i tdm_in\[$i\] tdm_out\[$i\] $flops $lockups $in_pad $out_pad $head"
}
foreach chain $chains {
    lassign $chain i
    foreach cell [lindex $chain 6] {
        lassign $cell position kind name master clock
        puts $out "$i $position $kind $name $master $clock"
    }
}
close $out

# Stitching's own table, if it is there, for comparison only
set stitched [file join [file dirname $::env(VIEWS_DB)] scan_chains.txt]
if {[file exists $stitched]} {
    set handle [open $stitched]
    set table [lmap line [split [read $handle] "\n"] {
        if {![regexp {^\d} $line]} continue
        join [lrange [regexp -all -inline {\S+} $line] 0 3]
    }]
    close $handle
    set traced {}
    foreach chain $chains {
        foreach cell [lindex $chain 6] {
            lappend traced "[lindex $chain 0] [join [lrange $cell 0 2]]"
        }
    }
    if {$table eq $traced} {
        puts "scan: order as in [file tail $stitched] from stitching"
    } else {
        puts "scan: order differs from [file tail $stitched] from stitching"
    }
}

set total 0
set lockup_total 0
foreach chain $chains {
    lassign $chain i in_pad out_pad head flops lockups
    puts [format "scan: chain %d %-11s %-12s %5d flops %2d lockups" $i "tdm_in\[$i\]" "tdm_out\[$i\]" $flops $lockups]
    incr total $flops
    incr lockup_total $lockups
}
puts "scan: $total flops and $lockup_total lockup latches on $chain_count chains, written to $::env(VIEWS_SCAN)"
