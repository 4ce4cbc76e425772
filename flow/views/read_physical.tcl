# Physical netlist view read back in OpenROAD and compared with the final database

proc fail {reason} {
    puts "FAIL physical: $reason"
    exit 1
}

foreach file [concat $::env(VIEWS_LEFS) [list $::env(VIEWS_NETLIST) $::env(VIEWS_DB)]] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

foreach lef $::env(VIEWS_LEFS) {
    read_lef $lef
}
# Linked on the LEFs alone, so no master has a Liberty cell
suppress_message ORD 2011
read_verilog $::env(VIEWS_NETLIST)
link_design satipo_chip
set netlist_block [ord::get_db_block]

set final [odb::dbDatabase_create]
odb::read_db $final $::env(VIEWS_DB)
set final_block [[$final getChip] getBlock]

# Instances and masters
# Names are compared without backslashes, because the Verilog reader escapes
# the hierarchy divider in a flat name and the database keeps the escapes
# of the name it was given.
proc bare {name} {
    return [string map {\\ {}} $name]
}
set netlist_masters [dict create]
foreach inst [$netlist_block getInsts] {
    dict set netlist_masters [bare [$inst getName]] [[$inst getMaster] getName]
}
if {[dict size $netlist_masters] != [llength [$netlist_block getInsts]]} {
    fail "instance names of the netlist collide without their escapes"
}
set problems {}
set counts [dict create]
foreach inst [$final_block getInsts] {
    set name [bare [$inst getName]]
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {![dict exists $netlist_masters $name]} {
        lappend problems "$name ($master) is not in the netlist"
    } elseif {[dict get $netlist_masters $name] ne $master} {
        lappend problems "$name is [dict get $netlist_masters $name] in the netlist and $master in the database"
    }
    dict unset netlist_masters $name
}
dict for {name master} $netlist_masters {
    lappend problems "$name ($master) is not in the database"
}

# Signal ports. The physical netlist has no supply ports.
set netlist_ports [lsort [lmap bterm [$netlist_block getBTerms] {$bterm getName}]]
set final_ports {}
foreach bterm [$final_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend final_ports [$bterm getName]
    }
}
set final_ports [lsort $final_ports]
if {$netlist_ports ne $final_ports} {
    lappend problems "ports differ: netlist has [llength $netlist_ports], database [llength $final_ports] signal ports"
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "FAIL physical: $problem"
    }
    fail "[llength $problems] differences between [file tail $::env(VIEWS_NETLIST)] and [file tail $::env(VIEWS_DB)]"
}

# Instance count of each master, for the LVS read-back
set out [open $::env(VIEWS_MASTERS) w]
foreach master [lsort [dict keys $counts]] {
    puts $out "$master [dict get $counts $master]"
}
close $out
puts "physical: PASS [llength [$final_block getInsts]] instances of [dict size $counts] masters and [llength $final_ports] signal ports, as in [file tail $::env(VIEWS_DB)]"
