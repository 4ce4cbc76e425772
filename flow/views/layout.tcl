# Netlists and the LEF abstract of satipo_chip from the final database

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set views $::env(VIEWS_DIR)

# Netlists
# Physical-only cells are every instance whose master has no function:
# core fillers and decaps, bond pads, pad-ring corners and fillers.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(sg13g2_(fill|decap)_\d+|bondpad_\w+|sg13g2_Corner|sg13g2_Filler\d+)$} $name]} {
            lappend physical $name
        }
    }
}
write_verilog -remove_cells $physical $views/netlist/satipo_chip.v
write_verilog $views/netlist/satipo_chip_physical.v
write_verilog -include_pwr_gnd $views/netlist/satipo_chip_lvs.v

# LEF abstract
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global micron
    return [format %.3f [expr {$value / $micron}]]
}
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "views: the die does not start at the origin"
}

set out [open $views/lef/satipo_chip.lef w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO satipo_chip"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN satipo_chip 0 0 ;"
puts $out "  SIZE [um $width] BY [um $height] ;"
puts $out "  SYMMETRY X Y ;"

# Pins: one port for each bond pad of the terminal
set pad_boxes {}
set pad_count 0
foreach bterm [$block getBTerms] {
    set use [string map {CLOCK SIGNAL} [$bterm getSigType]]
    set direction [expr {$use eq "SIGNAL" ? [$bterm getIoType] : "INOUT"}]
    puts $out "  PIN [$bterm getName]"
    puts $out "    DIRECTION $direction ;"
    puts $out "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            puts $out "    PORT"
            puts $out "      LAYER $layer ;"
            puts $out "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            puts $out "    END"
            dict lappend pad_boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr pad_count
        }
    }
    puts $out "  END [$bterm getName]"
}

# Obstructions
# Every routing layer is blocked over the whole die. On a layer with pins
# the blockage leaves the pins open, cut into bands at the pins' edges.
proc open_bands {width height boxes} {
    set ys [lsort -integer -unique [concat 0 $height {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set rects {}
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set x 0
        foreach box [lsort -integer -index 0 $boxes] {
            lassign $box x_min y_min x_max y_max
            if {$y_min <= $y0 && $y_max >= $y1} {
                if {$x_min > $x} {
                    lappend rects [list $x $y0 $x_min $y1]
                }
                set x [expr {max($x, $x_max)}]
            }
        }
        if {$x < $width} {
            lappend rects [list $x $y0 $width $y1]
        }
    }
    return $rects
}

puts $out "  OBS"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    puts $out "    LAYER $name ;"
    if {[dict exists $pad_boxes $name]} {
        set rects [open_bands $width $height [dict get $pad_boxes $name]]
    } else {
        set rects [list [list 0 0 $width $height]]
    }
    foreach rect $rects {
        puts $out "      RECT [join [lmap value $rect {um $value}]] ;"
    }
}
puts $out "  END"
puts $out "END satipo_chip"
puts $out ""
puts $out "END LIBRARY"
close $out

puts "views: netlists without [llength $physical] physical-only masters, with them, and with supply pins"
puts "views: LEF abstract [um $width] x [um $height] um, [llength [$block getBTerms]] pins on $pad_count bond pads"
