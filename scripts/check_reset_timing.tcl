# Reset assertion at the SRAM pins: clocked, and within setup and hold

set env(CHECK_NAME) reset-timing
source [file join [file dirname [info script]] check_session.tcl]

# The timer leaves preset and clear arcs out by default, so a reset that
# reaches the SRAM pins through the registers' clear pins is not timed
# there at all. Here it is, in every mode that the SDC gives.
set sta_preset_clear_arcs_enabled 1

# Macro inputs
# Every input of the kit SRAMs but their clocks and the delay trim
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [string match *CLK $pin] || [string match *_DLY $pin]} continue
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
# broadcast on clk, the input buffer write on bclk. Its paths through the
# clear arcs must meet the SRAMs' setup and hold.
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
foreach sync $synchronizers {
    set name [get_full_name $sync]
    foreach {delay word} {max setup min hold} {
        set paths [find_timing_paths -from $sync -to $macro_pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts "FAIL $name: no $word path to an SRAM input"
            incr failures
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set ok [expr {$slack >= 0.0}]
        puts [format "%-4s %s %s slack %.3f ns at %s" [expr {$ok ? "PASS" : "FAIL"}] $name $word $slack \
            [get_full_name [get_property $path endpoint]]]
        incr failures [expr {!$ok}]
    }
}
set reached [find_timing_paths -from $synchronizers -to $macro_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "reset-timing $mode $corner: [llength $reached] SRAM inputs reached from the synchronizers"

if {$failures} {
    puts "reset-timing $mode $corner: $failures failed"
    exit 1
}
puts "reset-timing $mode $corner: all passed"
