# Core clock tree: insertion delay, skew and clock-path slew over the clk sinks, and the lockup latches of the scan chains

set env(CHECK_NAME) clock-tree
set max_insertion 3.5
set max_skew 0.6

# Clock-path slew limits
# Every set_max_transition of the mode's SDC is noted on its way in, so that
# the check knows whether the constraints limit the slew on clock paths.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_path_limits
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
        lappend clock_path_limits [lindex $words 0] [lrange $words 1 end]
    }
    sdc_set_max_transition {*}$args
}

source [file join [file dirname [info script]] check_session.tcl]
set failures 0

# Arrival of clk's rising source edge at a pin, in ns, with the pins of its
# path from the port, sink first. The clock may reach the pin inverted, so
# both transitions at the pin are searched. Side max gives the late arrival.
proc clock_path {pin side} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {\S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne "clk"} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$found eq "" || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
                set found [list $time [$path pins]]
            }
        }
        $paths finish
    }
    return $found
}

# Branches
# The top of the tree (root, trunk, centre, H-tree, taps, gate buffer) is
# built by hand, and the tree builder balances each subtree below it on its
# own. A pin's branch is therefore the first cell above it that is neither a
# clock gate nor a buffer with the source type TIMING, which is what tree
# synthesis, repair and ECOs leave on the cells they insert.
proc branch_of {pins} {
    global branch_cells
    foreach pin [lrange $pins 1 end] {
        if {[$pin is_top_level_port]} {
            return [get_full_name $pin]
        }
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {![info exists branch_cells($name)]} {
            set db_inst [sta::sta_to_db_inst $inst]
            set inserted [expr {[$db_inst getSourceType] eq "TIMING"}]
            set gate [regexp {^sg13g2_s?lgcp_} [[$db_inst getMaster] getName]]
            set branch_cells($name) [expr {!$inserted && !$gate}]
        }
        if {$branch_cells($name)} {
            return $name
        }
    }
    return ""
}

proc judge {ok judged} {
    global failures
    if {!$judged} {
        return INFO
    }
    if {!$ok} {
        incr failures
        return FAIL
    }
    return PASS
}

sta::worst_slack_cmd max
set block [ord::get_db_block]

# Clock pad
set pad_pin ""
foreach iterm [[$block findNet clk] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
        set pad_pin [get_pins [[$iterm getInst] getName]/pad]
    }
}
if {$pad_pin eq ""} {
    fail_to_run $check_name "no pad on the clk port"
}
set pad_arrival [lindex [clock_path $pad_pin max] 0]
if {$pad_arrival eq ""} {
    fail_to_run $check_name "clk does not reach its own pad pin [get_full_name $pad_pin]"
}

# Spare map
# Without a map every spare register counts as free.
set spare_use {}
set spare_map [setting CHECK_SPARE_MAP]
if {$spare_map ne ""} {
    if {[catch {open $spare_map} handle]} {
        fail_to_run $check_name "no spare map $spare_map"
    }
    set number 0
    set header ""
    while {[gets $handle line] >= 0} {
        incr number
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        set fields [split $line ,]
        if {$header eq ""} {
            set header $line
            if {$line ne "instance,cell,cluster,kind,x_um,y_um,orient,ties,use"} {
                fail_to_run $check_name "$spare_map:$number: unexpected header"
            }
            continue
        }
        if {[llength $fields] != 9 || [lindex $fields 0] eq "" || [lindex $fields 8] eq ""} {
            fail_to_run $check_name "$spare_map:$number: unreadable line"
        }
        dict set spare_use [lindex $fields 0] [lindex $fields 8]
    }
    close $handle
    if {![dict size $spare_use]} {
        fail_to_run $check_name "no spare listed in $spare_map"
    }
}

proc tie_driven {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^sg13g2_tie} [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Sinks
# Every register and macro clock pin that clk reaches is a sink. The
# register search ignores case analysis on the clock muxes, so a pin counts
# only where the timer propagates clk to it. Each macro's core-side port
# must be among them, and port A of the two-port buffers too wherever the
# mode switches it to clk. Registers whose clock pin sits on a tie cell are
# spares, which are left out here and in the scan steps. A spare that is
# still free must never be on a clock net.
set sinks {}
set others {}
set tie_clocked {}
set spare_clocked {}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst_name [[$iterm getInst] getName]
    if {[tie_driven $iterm]} {
        dict set tie_clocked $inst_name [get_full_name $pin]
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[string match spare_* $inst_name] && [llength $clocks]} {
        set use [expr {[dict exists $spare_use $inst_name] ? [dict get $spare_use $inst_name] : "free"}]
        if {$use eq "free"} {
            lappend spare_clocked "[get_full_name $pin] on [[$iterm getNet] getName] ([join $clocks {, }])"
        }
    }
    if {"clk" in $clocks} {
        lappend sinks $pin
    } elseif {"tck" ni $clocks} {
        lappend others [get_full_name $pin]
    }
}
set required {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {[string match *_1P_* $master]} {
        lappend required [$inst getName]/A_CLK
    } else {
        lappend required [$inst getName]/B_CLK
        if {$mode in {bist shift capture}} {
            lappend required [$inst getName]/A_CLK
        }
    }
}
set sink_names [lmap pin $sinks {get_full_name $pin}]
set absent [lmap name $required {if {$name in $sink_names} continue; set name}]
puts "[judge [expr {[llength $required] >= 11 && ![llength $absent]}] 1] macro_sinks   [llength $required] macro clock pins among [llength $sinks] clk sinks, missing: {$absent}"
set tie_spares [llength [lsearch -all [dict keys $tie_clocked] spare_*]]
puts "INFO tie_clocked    [dict size $tie_clocked] registers with the clock pin on a tie cell left out, $tie_spares of them named spare_*"
set map_note [expr {$spare_map eq "" ? "no spare map, every spare counts as free" : "map $spare_map"}]
puts "[judge [expr {![llength $spare_clocked]}] 1] spare_clocks   [llength $spare_clocked] free spare registers on a clock net ($map_note)"
foreach spare $spare_clocked {
    puts "spare on a clock: $spare"
}

# With test_mode high the test clock mux hands the bclk branch to clk, so
# every register off tck must then be a clk sink.
if {$mode in {shift capture}} {
    if {[llength $others]} {
        puts "[judge 0 1] test_clock    [llength $others] registers off tck without clk: [lrange $others 0 4]"
    } else {
        puts "[judge 1 1] test_clock    every register off tck is a clk sink"
    }
}

# Insertion delay, skew and branches
set latest ""
set earliest ""
set unreached {}
set branch_count [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    lassign [clock_path $pin max] arrival pins
    if {$arrival eq ""} {
        lappend unreached $name
        continue
    }
    set sink_late($name) $arrival
    set sink_pins($name) $pins
    set sink_branch($name) [branch_of $pins]
    dict incr branch_count $sink_branch($name)
    set insertion [expr {$arrival - $pad_arrival}]
    if {$latest eq "" || $insertion > [lindex $latest 0]} {
        set latest [list $insertion $name]
    }
    if {$earliest eq "" || $insertion < [lindex $earliest 0]} {
        set earliest [list $insertion $name]
    }
}
if {$latest eq "" || [llength $unreached]} {
    fail_to_run $check_name "[llength $unreached] clk sinks have no propagated arrival: [lrange $unreached 0 4]"
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# The targets hold in every mode but shift, where the chains cross branches
# through lockup latches and are judged step by step below.
set judged [expr {$mode ne "shift"}]
puts [format "%-4s insertion      %.3f ns (%.1f at most) at %s" [judge [expr {[lindex $latest 0] <= $max_insertion}] $judged] \
    [lindex $latest 0] $max_insertion [lindex $latest 1]]
puts [format "%-4s skew           %.3f ns (%.1f at most), earliest %.3f ns at %s" [judge [expr {$skew <= $max_skew}] $judged] \
    $skew $max_skew [lindex $earliest 0] [lindex $earliest 1]]
set counts [lmap {branch count} [lsort -stride 2 -index 1 -integer -decreasing $branch_count] {format "%s %d" $branch $count}]
puts "INFO branches       [dict size $branch_count]: [join $counts {, }]"

# Clock-path slew
# A pin belongs to a clock's tree when that clock propagates through it,
# which takes in buffers, clock gates, muxes and the clock pins themselves.
if {![llength $clock_path_limits]} {
    puts "N/A  clock_slew     the $mode constraints set no set_max_transition -clock_path, so the clock-path slew has nothing to judge"
} else {
    set tree_pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
            lappend tree_pins $pin
        }
    }
    foreach {limit objects} $clock_path_limits {
        set clocks [lsort -unique [lmap clock [get_clocks {*}$objects] {get_name $clock}]]
        set over {}
        set worst {0.0 ""}
        set counted 0
        foreach pin $tree_pins {
            set through [lmap clock [get_property $pin clocks] {get_name $clock}]
            if {![llength [lmap clock $through {if {$clock ni $clocks} continue; set clock}]]} continue
            incr counted
            set slew [get_property $pin slew_max]
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [get_full_name $pin]]
            }
            if {$slew > $limit} {
                lappend over [get_full_name $pin]
            }
        }
        puts [format "%-4s clock_slew     %s: %d tree pins, %d over %.3f ns, worst %.3f ns at %s" \
            [judge [expr {$counted > 0 && [llength $over] == 0}] 1] $clocks $counted [llength $over] $limit [lindex $worst 0] [lindex $worst 1]]
    }
}

if {$mode ne "shift"} {
    if {$failures} {
        puts "clock-tree $mode $corner: $failures failed"
        exit 1
    }
    puts "clock-tree $mode $corner: all passed"
    exit 0
}

# Scan steps
# Each scan flop's SCD is followed back through buffers, inverters, delay
# cells and lockup latches (sg13g2_dllrq) to the flop that launches into it.
# A walk that ends on any other cell has reached the head of a chain.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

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
        } elseif {[$cell findITerm CLK] ne "NULL" && [$cell findITerm Q] ne "NULL"} {
            return [list $cell $latches]
        } else {
            return [list $cell $latches head]
        }
    }
    return [list "" $latches]
}

proc clock_pin_name {inst pin} {
    return [string map {\\ {}} [$inst getName]]/$pin
}

# Timer arc values of a pin's outgoing edges of one role, in ns
proc arc_value {pin role target pick} {
    set values {}
    set vertex [lindex [$pin vertices] 0]
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne $role} continue
        if {$target ne "" && [get_full_name [$edge to_pin]] ne $target} continue
        foreach arc [$edge timing_arcs] {
            lappend values {*}[$edge arc_delays $arc]
        }
    }
    $edges finish
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathfunc::$pick {*}$values] * 1e9}]
}

proc early_arrival {pin} {
    global early
    set name [get_full_name $pin]
    if {![info exists early($name)]} {
        set early($name) [lindex [clock_path $pin min] 0]
    }
    return $early($name)
}

proc late_arrival {pin} {
    global late
    set name [get_full_name $pin]
    if {![info exists late($name)]} {
        set late($name) [lindex [clock_path $pin max] 0]
    }
    return $late($name)
}

# Crossing steps
# A step crosses when its flops sit on different branches, or when the
# capture clock can come later than the launch clock by more than a bare
# wire stands. That hold margin is the launching flop's fastest clock-to-Q
# less the hold time of the capturing SCD pin, as the timer has them at the
# corner. The skew is the late capture arrival less the early launch
# arrival, without the pessimism of their common path, and hold-repair delay
# cells earn no credit. A lockup counts only when its gate is on the
# launching branch, so that it closes before the new bit arrives.
set steps 0
set heads {}
set crossing 0
set covered 0
set by_skew 0
set spare 0
set missing {}
set misplaced {}
set worst_inside ""
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $tie_clocked [$inst getName]]} continue
    lassign [scan_source $inst] launch latches head
    if {$launch eq "" || $head ne ""} {
        lappend heads [expr {$launch eq "" ? "undriven" : [[$launch getMaster] getName]}]
        continue
    }
    incr steps
    set launch_name [clock_pin_name $launch CLK]
    set capture_name [clock_pin_name $inst CLK]
    if {![info exists sink_branch($launch_name)] || ![info exists sink_branch($capture_name)]} {
        fail_to_run $check_name "scan step $launch_name -> $capture_name is not clocked by clk"
    }
    set launch_branch $sink_branch($launch_name)
    set capture_branch $sink_branch($capture_name)

    # Skew against the margin
    set launch_pins [lreverse $sink_pins($launch_name)]
    set capture_pins [lreverse $sink_pins($capture_name)]
    set common ""
    foreach one $launch_pins other $capture_pins {
        if {$one ne $other} break
        set common $one
    }
    set pessimism [expr {[late_arrival $common] - [early_arrival $common]}]
    set launch_pin [lindex $launch_pins end]
    set capture_pin [lindex $capture_pins end]
    set step_skew [expr {$sink_late($capture_name) - [early_arrival $launch_pin] - $pessimism}]
    set clock_to_q [arc_value $launch_pin "Reg Clk to Q" "" min]
    set hold [arc_value $capture_pin hold [string range $capture_name 0 end-4]/SCD max]
    if {$clock_to_q eq "" || $hold eq ""} {
        fail_to_run $check_name "no clock-to-Q or SCD hold arc on the step $launch_name -> $capture_name"
    }
    set margin [expr {$clock_to_q - $hold}]
    set step [format "%s -> %s, branches %s / %s, skew %.3f ns, margin %.3f ns" \
        [string range $launch_name 0 end-4] [string range $capture_name 0 end-4] $launch_branch $capture_branch $step_skew $margin]

    set apart [expr {$launch_branch ne $capture_branch}]
    if {!$apart && ($worst_inside eq "" || $step_skew - $margin > [lindex $worst_inside 0])} {
        set worst_inside [list [expr {$step_skew - $margin}] $step]
    }
    if {!$apart && $step_skew <= $margin} {
        if {[llength $latches]} {
            incr spare
        }
        continue
    }
    incr crossing
    if {!$apart} {
        incr by_skew
    }
    if {![llength $latches]} {
        lappend missing $step
        continue
    }
    set latch [lindex $latches end]
    set gate_name [clock_pin_name $latch GATE_N]
    if {![info exists sink_branch($gate_name)] || $sink_branch($gate_name) ne $launch_branch} {
        lappend misplaced "[$latch getName] on [expr {[info exists sink_branch($gate_name)] ? $sink_branch($gate_name) : "no clk branch"}]: $step"
        continue
    }
    incr covered
}
if {!$steps} {
    fail_to_run $check_name "no scan step found from any SCD pin"
}
set head_count [dict create]
foreach kind $heads {
    dict incr head_count $kind
}
set head_kinds [lmap {kind count} $head_count {format "%d %s" $count $kind}]
puts "INFO scan_steps     $steps steps on [llength $heads] chains (heads: [join $head_kinds {, }])"
puts [format "%-4s lockups        %d steps cross (%d between branches, %d by skew), %d with a lockup, %d without, %d on the wrong branch; %d lockups on steps that need none" \
    [judge [expr {![llength $missing] && ![llength $misplaced]}] 1] $crossing [expr {$crossing - $by_skew}] $by_skew $covered \
    [llength $missing] [llength $misplaced] $spare]
if {$worst_inside ne ""} {
    puts [format "INFO step_skew      worst step within a branch %.3f ns over its margin: %s" {*}$worst_inside]
}
foreach step $missing {
    puts "no lockup: $step"
}
foreach step $misplaced {
    puts "lockup off the launching branch: $step"
}

if {$failures} {
    puts "clock-tree $mode $corner: $failures failed"
    exit 1
}
puts "clock-tree $mode $corner: all passed"
