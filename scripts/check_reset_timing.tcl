# Reset assertion at the SRAM pins: clocked, and within setup and hold

set env(CHECK_NAME) reset-timing
source [file join [file dirname [info script]] check_session.tcl]

# The timer leaves preset and clear arcs out by default, so a reset that
# reaches the SRAM pins through the registers' clear pins is not timed
# there at all. Here it is, in every mode that the SDC gives.
set sta_preset_clear_arcs_enabled 1

# Macro inputs
# Every input of the kit SRAMs but their clocks and the delay trim. In func
# the BIST pins but BIST_EN are left out too: a macro takes them only with
# BIST_EN high, which MBIST alone raises, and it is low in operation.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [string match *CLK $pin] || [string match *_DLY $pin]} continue
        if {$mode eq "func" && [string match *_BIST_* $pin] && ![string match *_BIST_EN $pin]} continue
        lappend macro_pins "[$inst getName]/$pin"
    }
}
if {[llength $macro_pins] == 0} {
    fail_to_run $check_name "no SRAM inputs in [file tail $database]"
}
set macro_pins [get_pins $macro_pins]

# Asynchronous starts
# No input port may reach an SRAM input without a register in between.
# Such a path, through a clear arc, changes the pins at any phase of the
# macro's clock.
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk tdm_bclk tck}} {
        lappend inputs $port
    }
}
set failures 0
set paths [find_timing_paths -from $inputs -to $macro_pins -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set starts {}
foreach path $paths {
    dict incr starts [get_full_name [get_property $path startpoint]]
}
dict for {start count} $starts {
    puts "FAIL $start reaches $count SRAM inputs without a register"
    incr failures
}

# Clocked assertion
# Each domain's reset comes from the last stage of its synchronizer, found
# from the reset pin of a register that drives an SRAM port: the BIST
# broadcast on clk, the input buffer write on bclk.
set synchronizers {}
foreach anchor {u_core/u_mbist/op_read* u_core/u_rx/busy*} {
    set reset_pins [get_pins -quiet $anchor/RESET_B]
    if {[llength $reset_pins] != 1} {
        fail_to_run $check_name "[llength $reset_pins] reset pins match $anchor/RESET_B, 1 expected"
    }
    set starts [get_fanin -to $reset_pins -startpoints_only -flat]
    if {[llength $starts] != 1} {
        fail_to_run $check_name "the reset of $anchor starts at [llength $starts] points, 1 expected"
    }
    lappend synchronizers [lindex $starts 0]
}
# Nets of a synchronizer's reset, from its output through its own gates
# and the buffers of the tree, and the logic inputs that they feed
proc reset_nets {inst} {
    set prefix [lindex [split [get_full_name $inst] /] 0]
    set nets [list [[[$::block findInst [get_full_name $inst]] findITerm Q] getNet]]
    set gates {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)} $master] || [string match u_reset_*/* [$load getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [lsearch -exact $nets [$output getNet]] < 0} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] ne "RESET_B" && ![string match sg13g2_antenna* $master]} {
                lappend gates "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $gates
}

# Each SRAM input must hold at the edge at which the domain enters reset.
# A port whose inputs all settle within the cycle passes. One whose inputs
# settle later passes only if its enable is held off in time: a path from
# the synchronizer to its MEN pin through a logic input of the reset net,
# which the clear arcs are not on, meets setup.
foreach sync $synchronizers {
    set name [get_full_name $sync]
    set paths [find_timing_paths -from $sync -to $macro_pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "FAIL $name: no hold path to an SRAM input"
        incr failures
    } else {
        set slack [get_property [lindex $paths 0] slack]
        puts [format "%-4s %s hold slack %.3f ns at %s" [expr {$slack >= 0.0 ? "PASS" : "FAIL"}] $name $slack \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
        incr failures [expr {$slack < 0.0}]
    }
    set gates [reset_nets [get_cells -of_objects $sync]]
    set ports {}
    foreach pin $macro_pins {
        set pin_name [get_full_name $pin]
        dict lappend ports [regsub {/(A|B)_[^/]*$} $pin_name {/\1}] $pin
    }
    dict for {port pins} $ports {
        # Path objects last only until the next search, so their figures
        # are read at once.
        set paths [find_timing_paths -from $sync -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} continue
        set slack [get_property [lindex $paths 0] slack]
        set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
        if {$slack >= 0.0} {
            puts [format "PASS %s port %s settles, setup slack %.3f ns" $name $port $slack]
            continue
        }
        set enable [get_pins -quiet "[file dirname $port]/[file tail $port]_MEN"]
        set held {}
        if {[llength $enable] == 1 && [llength $gates] > 0} {
            set held [find_timing_paths -from $sync -through [get_pins $gates] -to $enable -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $held] == 0} {
            puts [format "FAIL %s port %s settles after the next edge (setup slack %.3f ns at %s) and its enable is not held off" \
                $name $port $slack $endpoint]
            incr failures
            continue
        }
        set held_slack [get_property [lindex $held 0] slack]
        puts [format "%-4s %s port %s held off, enable setup slack %.3f ns (other inputs %.3f ns)" \
            [expr {$held_slack >= 0.0 ? "PASS" : "FAIL"}] $name $port $held_slack $slack]
        incr failures [expr {$held_slack < 0.0}]
    }
}
set reached [find_timing_paths -from $synchronizers -to $macro_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "reset-timing $mode $corner: [llength $reached] SRAM inputs reached from the synchronizers"

if {$failures} {
    puts "reset-timing $mode $corner: $failures failed"
    exit 1
}
puts "reset-timing $mode $corner: all passed"
