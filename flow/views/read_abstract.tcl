# LEF abstract and one Liberty model of satipo_chip read back under a board netlist

proc fail {reason} {
    puts "FAIL abstract: $reason"
    exit 1
}

set corner $::env(VIEWS_CORNER)
set work $::env(VIEWS_WORK)
foreach file [list $::env(VIEWS_TECH_LEF) $::env(VIEWS_LEF) $::env(VIEWS_LIB) $::env(VIEWS_NETLIST) $::env(VIEWS_DEF) $::env(VIEWS_PADS)] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# Ports of the chip, from the header of its netlist view
set ports {}
set handle [open $::env(VIEWS_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $line - direction msb lsb name]} {
        if {$msb eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    } elseif {[regexp {^\s*wire\s} $line]} {
        break
    }
}
close $handle
if {[dict size $ports] == 0} {
    fail "no ports in $::env(VIEWS_NETLIST)"
}

# Board netlist: the chip with every port on a board net
set buses [dict create]
foreach port [dict keys $ports] {
    if {[regexp {^(\w+)\[(\d+)\]$} $port - bus bit]} {
        dict lappend buses $bus $bit
    }
}
set board [open $work/board_$corner.v w]
set declared {}
set declarations {}
set connections {}
foreach port [dict keys $ports] {
    set base [regsub {\[\d+\]$} $port ""]
    if {$base in $declared} {
        continue
    }
    lappend declared $base
    lappend connections "    .$base\($base\)"
    set range ""
    if {[dict exists $buses $base]} {
        set bits [dict get $buses $base]
        set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "    [dict get $ports $port] $range$base;"
}
puts $board "module satipo_board ([join $declared {, }]);"
puts $board [join $declarations "\n"]
puts $board "  satipo_chip u_chip ("
puts $board [join $connections ",\n"]
puts $board "  );"
puts $board "endmodule"
close $board

read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
read_liberty $::env(VIEWS_LIB)
read_verilog $work/board_$corner.v
link_design satipo_board

# LEF: outline, pins and blockages
set master [[ord::get_db] findMaster satipo_chip]
if {$master eq "NULL"} {
    fail "no macro satipo_chip in $::env(VIEWS_LEF)"
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
set handle [open $::env(VIEWS_DEF)]
while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line - x0 y0 x1 y1]} {
        break
    }
}
close $handle
if {![info exists x1]} {
    fail "no DIEAREA in $::env(VIEWS_DEF)"
}
set def_micron 1000
set die_width [expr {round(($x1 - $x0) * $micron / double($def_micron))}]
set die_height [expr {round(($y1 - $y0) * $micron / double($def_micron))}]
if {[$master getWidth] != $die_width || [$master getHeight] != $die_height} {
    fail "LEF size [$master getWidth] x [$master getHeight] against the die $die_width x $die_height"
}
if {[$master getType] ne "BLOCK"} {
    fail "satipo_chip is of class [$master getType], not BLOCK"
}

# Pads of the ring table: a signal port on each signal pad, a supply net on each supply pad
set expected [dict create]
set handle [open $::env(VIEWS_PADS)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] pad instance port direction
    if {$port ne ""} {
        dict incr expected $port
    }
}
close $handle

set pin_boxes {}
set signal_pads 0
set supply_pads 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes $box
        }
    }
    if {![dict exists $expected $name]} {
        fail "LEF pin $name is on no pad of the ring table"
    }
    if {[llength $boxes] != [dict get $expected $name]} {
        fail "LEF pin $name has [llength $boxes] shapes for [dict get $expected $name] pads"
    }
    foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "TopMetal2"} {
            fail "LEF pin $name is on [[$box getTechLayer] getName], not on the bond pad's TopMetal2"
        }
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_pads [llength $boxes]
    } else {
        incr signal_pads [llength $boxes]
        if {![dict exists $ports $name]} {
            fail "LEF pin $name is no port of the netlist"
        }
        set lef_direction [string tolower [$mterm getIoType]]
        if {$lef_direction ne [dict get $ports $name]} {
            fail "LEF pin $name is $lef_direction, the netlist has [dict get $ports $name]"
        }
    }
    dict unset expected $name
}
if {[dict size $expected]} {
    fail "no LEF pin for [dict keys $expected]"
}

set blocked [dict create]
foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set blocked [$layer getName] 0
}
set pin_area 0
foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    set pin_area [expr {$pin_area + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    dict set blocked $layer [expr {[dict get $blocked $layer] + $area}]
    if {$layer eq "TopMetal2"} {
        foreach pin $pin_boxes {
            lassign $pin x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                fail "a TopMetal2 blockage covers a bond pad at [expr {$x0 / $micron}] [expr {$y0 / $micron}]"
            }
        }
    }
}
set die_area [expr {wide($die_width) * $die_height}]
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    set open [expr {$name eq "TopMetal2" ? $pin_area : 0}]
    if {[dict get $blocked $name] + $open != $die_area} {
        fail "$name is blocked over [dict get $blocked $name] of $die_area dbu2 with $open open"
    }
}
puts "abstract: LEF $corner: [expr {$die_width / double($micron)}] x [expr {$die_height / double($micron)}] um, $signal_pads signal and $supply_pads supply pads, every routing layer blocked outside the pads"

# Liberty: every port with its direction, and arcs that time
set cell [get_lib_cells */satipo_chip]
if {[llength $cell] != 1} {
    fail "no single satipo_chip cell in $::env(VIEWS_LIB)"
}
dict for {port direction} $ports {
    set pin [get_lib_pins -quiet */satipo_chip/$port]
    if {[llength $pin] != 1} {
        fail "Liberty has no pin $port"
    }
    set lib_direction [string map {bidirect inout} [get_property $pin direction]]
    if {$lib_direction ne $direction} {
        fail "Liberty pin $port is $lib_direction, the netlist has $direction"
    }
}

# Clocks and loads at the board
create_clock -name clk -period 8.68 [get_ports clk]
create_clock -name bclk -period 40.69 [get_ports tdm_bclk]
create_clock -name tck -period 100.0 [get_ports tck]
# With ideal clocks OpenSTA takes the model's own clock tree latency out of
# its arcs, so the clocks are propagated.
set_propagated_clock [all_clocks]
set_load 10.0 [get_ports tdm_out*]
set_load 9.7 [get_ports {spi_miso irq_n tdo}]
set_input_delay 0.0 -clock bclk [get_ports tdm_in*]
set_output_delay 0.0 -clock bclk [get_ports tdm_out*]
set_output_delay 0.0 -clock tck [get_ports tdo]
set figures {}
foreach {from to} {bclk tdm_out[0] tck tdo} {
    set path [find_timing_paths -from [get_clocks $from] -to [get_ports $to] -path_delay max]
    if {[llength $path] != 1} {
        fail "no arc from $from to $to through the model"
    }
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    lappend figures "$from->$to [format %.4f $arrival]"
}
set setup [find_timing_paths -to [get_pins {u_chip/tdm_in[0]}] -path_delay max]
if {[llength $setup] != 1} {
    fail "no setup check at tdm_in\[0\] in the model"
}
lappend figures "tdm_in\[0\]-slack [format %.4f [get_property $setup slack]]"
set out [open $work/abstract_$corner.txt w]
puts $out [join $figures \n]
close $out
puts "abstract: Liberty $corner: [dict size $ports] ports, [join $figures {, }] ns"
puts "abstract: PASS $corner"
