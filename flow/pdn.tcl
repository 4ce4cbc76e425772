# Core power grid: ring, pad straps, mesh on TopMetal1 and TopMetal2, Metal5 straps on the SRAMs

source flow/open.tcl
read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]

# Rows under the macros
# The floorplan keeps full-width rows, and the rails would follow them
# across every SRAM on Metal1. Rows are cut at the macros' pin halo.
cut_rows -halo_width_x 10.0 -halo_width_y 5.0

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE

# Core ring
# VDD is the outer ring and VSS the inner one, 6 um apart to keep the
# TopMetal2 spacing for wide parallel lines (TM2.bR). The pad straps below
# rely on that order.
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths {10.0 10.0} -spacings {6.0 6.0} \
    -core_offsets {5.0 5.0} -connect_to_pads

# Rails
# Metal5 straps over the logic are left out. pdngen drops the via stack of
# every rail next to or under a Metal5 strap, wherever the strap lies in
# the row, and then stops with PDN-0179.
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Top-metal mesh
# Both top metals get 10 um straps in pairs 6 um apart, a pair every 37.8 um.
# The pairs are counted, or pdngen adds one more at the far core edge, 4.6 um
# from the ring (TM2.bR). The outer straps stay 20 um inside the core.
set strap_width 10.0
set strap_spacing 6.0
set strap_pitch 37.8
set margin 20.0
foreach {layer length} [list TopMetal1 $core_width TopMetal2 $core_height] {
    set pairs [expr {int(($length - 2 * $margin - 2 * $strap_width - $strap_spacing) / $strap_pitch) + 1}]
    set offset [expr {($length - ($pairs - 1) * $strap_pitch - 2 * $strap_width - $strap_spacing) / 2}]
    add_pdn_stripe -grid core_grid -layer $layer -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset $offset -number_of_straps $pairs -extend_to_core_ring
}

# Each rail's via stack is held to 8 cuts, about 3.3 um, whatever the strap
# width. Full-width stacks under 10 um straps took a quarter of the Metal2
# and Metal4 tracks and global routing failed.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 8
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM straps
# The stock grid never reaches the macros' supply pins, which run upright on
# Metal4 (VDD!, VDDARRAY!, VSS!). Metal5 straps cross them every 20 um, so
# the short VDD! pin is met at least twice, and TopMetal1 joins from above.
# The macro grid's halo stays at 2 um, inside the 5 um pin halo. pdngen
# drops every via stack inside it, and a wider one took the stacks of the
# first rail beyond the pins, which feeds the capture registers.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram_grid -macro -cells [lsort -unique $srams] -halo {2.0 2.0} \
    -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0 -spacing 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Supply pad straps
# The supply buses of the kit's pads stop 2 um short of the pad's inner
# edge, so pdngen joins no VDD or VSS pad to the ring. Each one gets a strap
# from its bus straight to its own ring here. On the north and south sides
# the ring runs on TopMetal2, so a VDD strap meets the outer ring on
# TopMetal2 and a VSS strap passes under it on TopMetal1. On the east and
# west sides the ring runs on TopMetal1, and both straps go over it on
# TopMetal2. A strap is cut 5 um clear of any strap of the other net.
set clearance [expr {round(5.0 * $micron)}]
set top_via [$tech findLayer TopVia2]

proc via_array {width height} {
    global block tech top_via micron
    set cut [expr {round(0.9 * $micron)}]
    set space [expr {round(1.06 * $micron)}]
    set enclosure [expr {round(0.5 * $micron)}]
    set columns [expr {($width - 2 * $enclosure + $space) / ($cut + $space)}]
    set rows [expr {($height - 2 * $enclosure + $space) / ($cut + $space)}]
    if {$columns < 1 || $rows < 1} {
        return ""
    }
    set name "pad_via_${columns}x${rows}"
    set via [$block findVia $name]
    if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        set params [odb::dbViaParams]
        $params setBottomLayer [$tech findLayer TopMetal1]
        $params setCutLayer $top_via
        $params setTopLayer [$tech findLayer TopMetal2]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing $space
        $params setYCutSpacing $space
        $params setXBottomEnclosure $enclosure
        $params setYBottomEnclosure $enclosure
        $params setXTopEnclosure $enclosure
        $params setYTopEnclosure $enclosure
        $params setNumCutRows $rows
        $params setNumCutCols $columns
        $via setViaParams $params
    }
    return $via
}

proc overlap {a b} {
    return [list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
        [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]]
}

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# TopVia2 arrays that pdngen already drew on a net
proc top_vias {net} {
    global top_via
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [$sbox getBlockVia]
            set shapes [expr {$via ne "NULL" ? [$via getBoxes] : [[$sbox getTechVia] getBoxes]}]
            foreach shape $shapes {
                if {[$shape getTechLayer] eq $top_via} {
                    lappend found [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    break
                }
            }
        }
    }
    return $found
}

# Where a strap crosses the ring, pdngen has often drawn its own array
# already, under a mesh strap that runs into the ring. Our arrays are cut
# along the crossing to keep 1.1 um clear of those, since overlapping cuts
# break TV2.a and TV2.b.
proc add_vias {swire box} {
    global micron
    lassign $box x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} return
    set along [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set gap [expr {round(1.1 * $micron)}]
    set pieces [list [list [lindex $box $along] [lindex $box [expr {$along + 2}]]]]
    foreach drawn [top_vias [$swire getNet]] {
        lassign [overlap $drawn [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]] a0 b0 a1 b1
        if {$a1 <= $a0 || $b1 <= $b0} continue
        set cut_low [expr {[lindex $drawn $along] - $gap}]
        set cut_high [expr {[lindex $drawn [expr {$along + 2}]] + $gap}]
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_low > $low} {lappend kept [list $low [expr {min($high, $cut_low)}]]}
            if {$cut_high < $high} {lappend kept [list [expr {max($low, $cut_high)}] $high]}
        }
        set pieces $kept
    }
    foreach piece $pieces {
        lassign $piece low high
        set part [lreplace $box $along $along $low]
        set part [lreplace $part [expr {$along + 2}] [expr {$along + 2}] $high]
        lassign $part px0 py0 px1 py1
        set via [via_array [expr {$px1 - $px0}] [expr {$py1 - $py0}]]
        if {$via ne ""} {
            odb::dbSBox_create $swire $via [expr {($px0 + $px1) / 2}] [expr {($py0 + $py1) / 2}] STRIPE
        }
    }
}

proc net_boxes {net layer {type ""}} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
            if {$type ne "" && [$sbox getWireShapeType] ne $type} continue
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return $boxes
}

set straps 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadVdd"} {
        lassign {VDD vdd TopMetal2 VSS} net_name pin_name bus_layer other_name
    } elseif {$master eq "sg13g2_IOPadVss"} {
        lassign {VSS vss TopMetal1 VDD} net_name pin_name bus_layer other_name
    } else {
        continue
    }
    set net [$block findNet $net_name]
    set other [$block findNet $other_name]
    set swire [lindex [$net getSWires] 0]
    set pad [$inst getBBox]
    if {[$pad yMax] <= [$core yMin]} {
        set side south
    } elseif {[$pad yMin] >= [$core yMax]} {
        set side north
    } elseif {[$pad xMax] <= [$core xMin]} {
        set side west
    } else {
        set side east
    }
    set vertical [expr {$side in {south north}}]
    set ring_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]
    set strap_layer [expr {$vertical && $net_name eq "VSS" ? "TopMetal1" : "TopMetal2"}]

    # the bus: the largest shape of the supply pin on its layer
    set bus {}
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne $bus_layer} continue
            set corners {}
            foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                set point [odb::new_Point $x $y]
                $transform apply $point
                lappend corners [$point getX] [$point getY]
            }
            lassign $corners x0 y0 x1 y1
            set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
            if {$bus eq "" || [area $box] > [area $bus]} {
                set bus $box
            }
        }
    }
    if {$bus eq ""} {
        error "[$inst getName] has no $pin_name shape on $bus_layer"
    }

    # the ring segment on this side
    set ring ""
    foreach box [net_boxes $net $ring_layer RING] {
        lassign $box x0 y0 x1 y1
        if {$vertical != (($x1 - $x0) > ($y1 - $y0))} continue
        set key [dict get {south 1 north 3 west 0 east 2} $side]
        set position [lindex $box $key]
        if {$ring eq "" || ($side in {south west} ? $position < [lindex $ring $key] : $position > [lindex $ring $key])} {
            set ring $box
        }
    }

    # strap from the bus across the ring, as wide as the bus less 5 um a side
    lassign $bus bx0 by0 bx1 by1
    lassign $ring rx0 ry0 rx1 ry1
    switch $side {
        south {set strap [list [expr {$bx0 + $clearance}] $by0 [expr {$bx1 - $clearance}] $ry1]}
        north {set strap [list [expr {$bx0 + $clearance}] $ry0 [expr {$bx1 - $clearance}] $by1]}
        west {set strap [list $bx0 [expr {$by0 + $clearance}] $rx1 [expr {$by1 - $clearance}]]}
        east {set strap [list $rx0 [expr {$by0 + $clearance}] $bx1 [expr {$by1 - $clearance}]]}
    }

    # cut around the other net's shapes on the strap layer
    set low [lindex $strap [expr {$vertical ? 0 : 1}]]
    set high [lindex $strap [expr {$vertical ? 2 : 3}]]
    set pieces [list [list $low $high]]
    foreach box [net_boxes $other $strap_layer] {
        lassign [overlap $box [list [expr {[lindex $strap 0] - $clearance}] [expr {[lindex $strap 1] - $clearance}] \
            [expr {[lindex $strap 2] + $clearance}] [expr {[lindex $strap 3] + $clearance}]]] x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set cut_low [expr {($vertical ? [lindex $box 0] : [lindex $box 1]) - $clearance}]
        set cut_high [expr {($vertical ? [lindex $box 2] : [lindex $box 3]) + $clearance}]
        set kept {}
        foreach piece $pieces {
            lassign $piece a b
            if {$cut_low > $a} {lappend kept [list $a [expr {min($b, $cut_low)}]]}
            if {$cut_high < $b} {lappend kept [list [expr {max($a, $cut_high)}] $b]}
        }
        set pieces {}
        foreach piece $kept {
            if {[lindex $piece 1] - [lindex $piece 0] >= 2 * $clearance} {
                lappend pieces $piece
            }
        }
    }
    if {![llength $pieces]} {
        error "no room for a strap from [$inst getName] to the $net_name ring"
    }

    set layer [$tech findLayer $strap_layer]
    foreach piece $pieces {
        lassign $piece a b
        set box [expr {$vertical ? [list $a [lindex $strap 1] $b [lindex $strap 3]] : [list [lindex $strap 0] $a [lindex $strap 2] $b]}]
        odb::dbSBox_create $swire $layer {*}$box STRIPE
        if {$strap_layer ne $ring_layer} {
            add_vias $swire [overlap $box $ring]
        }
        if {$strap_layer ne $bus_layer} {
            add_vias $swire [overlap $box $bus]
        }
        incr straps
    }
}
puts "supply pad straps: $straps"

write_db $flow_dir/pdn.odb
