# Static IR drop of VDD and VSS at 1.25 times the heavier load, fed from the core supply pads

set env(CHECK_NAME) ir-own
if {![info exists env(CHECK_CORNER)] || $env(CHECK_CORNER) eq ""} {
    set env(CHECK_CORNER) typ_1p20V_25C
}
source [file join [file dirname [info script]] check_session.tcl]

set supply 1.20
set limit_pct 2.0
set factor 1.25
set limit_mv [expr {$supply * $limit_pct * 10.0}]
set out_dir [setting IR_OUT build/own/ir]
set estimate [setting IR_ESTIMATE 0]
file mkdir $out_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pads and bond pads draw their current from the I/O supplies and the pad
# ring, not through the core grid, so they are left out of the load.
# Instances are keyed by their names without escapes, as the timer and the
# power table write them differently.
proc plain {name} {
    return [string map {\\ {}} $name]
}

set outside {}
set db_names {}
foreach inst [$block getInsts] {
    dict set db_names [plain [$inst getName]] $inst
    if {[string match PAD* [[$inst getMaster] getType]] || [[$inst getMaster] getType] eq "COVER"} {
        dict set outside [plain [$inst getName]] 1
    }
}

# Power of every leaf instance in W, from the default activity
proc annotated_powers {} {
    global outside
    set powers {}
    foreach inst [sta::network_leaf_instances] {
        set name [plain [get_full_name $inst]]
        if {[dict exists $outside $name]} continue
        dict set powers $name [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    }
    return $powers
}

proc table_powers {file} {
    global outside
    set handle [open $file]
    set header [split [gets $handle] \t]
    set name_column [lsearch -exact $header instance]
    set power_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $power_column < 0} {
        fail_to_run ir-own "$file has no instance and total_w columns"
    }
    set powers {}
    while {[gets $handle line] >= 0} {
        set fields [split $line \t]
        set name [lindex $fields $name_column]
        set watts [lindex $fields $power_column]
        if {![string is double -strict $watts]} {
            fail_to_run ir-own "unreadable line in $file: $line"
        }
        if {![dict exists $outside $name]} {
            dict set powers $name $watts
        }
    }
    close $handle
    return $powers
}

# Loads
# Each load is a table of instance powers over its window of the workload
# run, as signoff's power check writes it (power/instances.tsv). The
# estimate uses the timer's default activity, the same for both loads, and
# is labelled so.
set loads {}
foreach {load variable} {program IR_PROGRAM bist IR_BIST} {
    set source [setting $variable]
    if {$source eq ""} {
        if {!$estimate} {
            fail_to_run $check_name "no instance powers for the $load load ($variable)"
        }
        set_power_activity -input -activity 0.1 -duty 0.5
        dict set loads $load [annotated_powers]
        dict set origin $load "ESTIMATE, default activity 0.1 on inputs"
        continue
    }
    if {![file exists $source]} {
        fail_to_run $check_name "no file $source for the $load load"
    }
    dict set loads $load [table_powers $source]
    dict set origin $load [file tail $source]
}

# Every instance that draws core current must have a power in each load.
set core_insts {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[dict exists $outside [plain [$inst getName]]] || $type eq "CORE_SPACER"} continue
    lappend core_insts [plain [$inst getName]]
}
dict for {load powers} $loads {
    set absent [lmap name $core_insts {if {[dict exists $powers $name]} continue; set name}]
    if {[llength $absent]} {
        fail_to_run $check_name "the $load load has no power for [llength $absent] instances, such as [lrange $absent 0 2]"
    }
}

# The solver silently drops the current of an instance that is not on the
# rail, so every instance with a power must be on both.
foreach net {VDD VSS} {
    set on_rail {}
    foreach iterm [[$block findNet $net] getITerms] {
        dict set on_rail [plain [[$iterm getInst] getName]] 1
    }
    dict for {load powers} $loads {
        set loose [dict keys [dict filter $powers script {name watts} {expr {$watts > 0 && ![dict exists $on_rail $name]}}]]
        if {[llength $loose]} {
            fail_to_run $check_name "[llength $loose] instances with power in the $load load are not on $net, such as [lrange $loose 0 2]"
        }
    }
}

# Feed points
# The bond pads of the six VDD pads and of the six VSS pads are the only
# sources. Each one must sit against a supply pad of its own net.
proc feed_points {block net master} {
    set pads [lmap inst [$block getInsts] {if {[[$inst getMaster] getName] ne $master} continue; set inst}]
    set points {}
    foreach iterm [[$block findNet $net] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "COVER"} continue
        set box [$inst getBBox]
        foreach pad $pads {
            set pad_box [$pad getBBox]
            if {[$box xMax] >= [$pad_box xMin] && [$box xMin] <= [$pad_box xMax] && [$box yMax] >= [$pad_box yMin] && [$box yMin] <= [$pad_box yMax]} {
                lappend points [list [$pad getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] [expr {min([$box getDX], [$box getDY])}]]
            }
        }
    }
    return $points
}

set micron [expr {double([$tech getDbUnitsPerMicron])}]
foreach {net master voltage} [list VDD sg13g2_IOPadVdd $supply VSS sg13g2_IOPadVss 0.0] {
    set points [feed_points $block $net $master]
    set pads [lsort -unique [lmap point $points {lindex $point 0}]]
    if {[llength $points] != 6 || [llength $pads] != 6} {
        fail_to_run $check_name "$net has [llength $points] bond pads on [llength $pads] $master pads, 6 expected"
    }
    set handle [open $out_dir/$net.vsrc w]
    foreach point $points {
        lassign $point pad x y size
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / $micron}] [expr {$y / $micron}] [expr {$size / $micron}] $voltage]
    }
    close $handle
    set_pdnsim_net_voltage -net $net -voltage $voltage
}

# Wire resistance
# The database carries the flow's correlated layer resistances, which
# estimate_parasitics writes into it. The drop is judged on the kit's own
# sheet and cut resistances from the technology LEF. analyze_power_grid
# takes a layer's set_layer_rc value over the database's, and a session
# without a SPEF has sourced the platform's setRC.tcl, so both are set.
set lef_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set handle [open $lef_file]
set layer ""
set kit_ohms {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
        dict set kit_ohms $layer $ohms
    }
}
close $handle
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    if {![dict exists $kit_ohms $name]} {
        fail_to_run $check_name "$lef_file gives no resistance for $name"
    }
    set layer [$tech findLayer $name]
    set ohms [dict get $kit_ohms $name]
    $layer setResistance $ohms
    if {[$layer getType] eq "CUT"} {
        set_layer_rc -via $name -resistance [expr {$ohms / 1e3}]
    } else {
        set_layer_rc -layer $name -resistance [expr {$ohms * $micron / (1e3 * [$layer getWidth])}]
    }
}

# Drop of each rail under each load
# analyze_power_grid always adds the timer's own power of every instance,
# pads included, to the power set on it. The timer runs here on the clocks
# alone with default activity, so the grid is first solved with no power
# set, and that drop is taken off each load's pin by pin. The grid is
# linear, so what is left is the drop of the load alone.
proc pin_drops {file net supply} {
    set handle [open $file]
    gets $handle
    set drops {}
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        if {![string is double -strict $volts]} {
            fail_to_run ir-own "unreadable line in $file: $line"
        }
        dict set drops [lrange $fields 0 1] [expr {$net eq "VSS" ? $volts : $supply - $volts}]
    }
    close $handle
    if {![dict size $drops]} {
        fail_to_run ir-own "$file lists no voltages"
    }
    return $drops
}

proc solve {net name} {
    global out_dir supply
    set voltages $out_dir/${name}_$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -voltage_file $voltages
    if {![file exists $voltages]} {
        fail_to_run ir-own "analyze_power_grid wrote no $voltages"
    }
    return [pin_drops $voltages $net $supply]
}

proc worst_drop {drops {baseline {}}} {
    set extreme {}
    dict for {pin drop} $drops {
        if {[dict size $baseline]} {
            if {![dict exists $baseline $pin]} {
                fail_to_run ir-own "pin [join $pin /] is missing from the solve with no power set"
            }
            set drop [expr {$drop - [dict get $baseline $pin]}]
        }
        if {![llength $extreme] || $drop > [lindex $extreme 0]} {
            set extreme [list $drop [lindex $pin 0]]
        }
    }
    return $extreme
}

set baseline {}
foreach net {VDD VSS} {
    dict set baseline $net [solve $net timer]
}

set totals {}
set results {}
dict for {load powers} $loads {
    set total 0.0
    set macros 0.0
    dict for {name watts} $powers {
        set total [expr {$total + $watts}]
        if {![dict exists $db_names $name]} {
            fail_to_run $check_name "the $load load names $name, which the layout does not have"
        }
        set inst [dict get $db_names $name]
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + $watts}]
        }
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$factor * $watts}]
    }
    dict for {name inst} $db_names {
        if {![dict exists $powers $name]} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.0
        }
    }
    dict set totals $load [list $total $macros]
    foreach net {VDD VSS} {
        dict set results $load $net [worst_drop [solve $net $load] [dict get $baseline $net]]
    }
}

# Report
set heavier [expr {[lindex [dict get $totals program] 0] >= [lindex [dict get $totals bist] 0] ? "program" : "bist"}]
puts [format "%-8s %10s %10s %12s %12s  %s" load "power mW" "macro mW" "VDD drop mV" "VSS drop mV" "activity"]
dict for {load total} $totals {
    puts [format "%-8s %10.2f %10.2f %12.2f %12.2f  %s" $load [expr {1e3 * [lindex $total 0]}] [expr {1e3 * [lindex $total 1]}] \
        [expr {1e3 * [lindex [dict get $results $load VDD] 0]}] [expr {1e3 * [lindex [dict get $results $load VSS] 0]}] [dict get $origin $load]]
}
puts "heavier load: $heavier; drops are at $factor times each load's current, fed from the bond pads of the six VDD and six VSS pads"
puts [format "taken off: %.2f mV on VDD and %.2f mV on VSS at worst, from the timer's own power with no power set" \
    [expr {1e3 * [lindex [worst_drop [dict get $baseline VDD]] 0]}] [expr {1e3 * [lindex [worst_drop [dict get $baseline VSS]] 0]}]]

set failures 0
foreach net {VDD VSS} {
    lassign [dict get $results $heavier $net] drop where
    set worst_mv [expr {1e3 * max([lindex [dict get $results program $net] 0], [lindex [dict get $results bist $net] 0])}]
    set ok [expr {1e3 * $drop <= $limit_mv && $worst_mv <= $limit_mv}]
    puts [format "%-4s %-4s %.2f mV at %s under the %s load, %.2f%% of %.2f V (%.0f mV at most)" [expr {$ok ? "PASS" : "FAIL"}] \
        $net [expr {1e3 * $drop}] $where $heavier [expr {100.0 * $drop / $supply}] $supply $limit_mv]
    incr failures [expr {!$ok}]
}

set label [expr {$estimate ? "ESTIMATE from default activity, not a sign-off result" : "from the load tables"}]
if {$failures} {
    puts "ir-own ($label): $failures rails over the limit"
    exit 1
}
puts "ir-own ($label): both rails within the limit"
