# Spare cell clusters in free sites of the revision B database (stepping B0)

source flow/open.tcl
read_db $::env(SPARES_START)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::micron)}]
}

proc microns {value} {
    return [expr {$value / double($::micron)}]
}

# Cluster contents
# Each entry is a cell and how many of it a cluster holds. Tie cells come
# on top, as many as the inputs need at eight loads each.
set cluster_cells {
    sdfrbpq_1 2 flop
    dllrq_1 1 latch
    nand2_1 2 nand2
    nor2_1 2 nor2
    inv_1 2 inv
    a21oi_1 1 a21oi
    o21ai_1 1 o21ai
    mux2_1 1 mux2
    xor2_1 1 xor2
    buf_4 1 buf4
    buf_8 1 buf8
    antennanp 1 antenna
}
set fanout 8
set high_pins {RESET_B}

# Keep-outs
# The hard blockages are the macros with their halos.
set core [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [$blockage getBBox]
    }
}

proc blocked {x y} {
    foreach box $::keepouts {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Grid
# The pitch divides the core into whole squares of about 200 um, so that no
# point of a square is more than half its diagonal (147 um) from its centre.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round([microns $core_width] / 200.0))}]
set grid_rows [expr {max(1, round([microns $core_height] / 200.0))}]
set pitch_x [expr {$core_width / double($columns)}]
set pitch_y [expr {$core_height / double($grid_rows)}]
set points {}
set dropped {}
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + $pitch_x * ($column + 0.5))}]
        set y [expr {round([$core yMin] + $pitch_y * ($row + 0.5))}]
        if {[blocked $x $y]} {
            dict set dropped "$column $row" [list $x $y]
        } else {
            lappend points [list grid $x $y]
        }
    }
}
puts [format "spares: grid of %d x %d squares, %.1f x %.1f um, %d points kept, %d inside a macro or halo" \
    $columns $grid_rows [microns $pitch_x] [microns $pitch_y] [llength $points] [dict size $dropped]]

# Pin channels
# A channel lies between a macro facing north (MX) and one above it facing
# south (R0), whose pin edges face each other across it. It gets points
# along its middle at most 200 um apart, over the length where such pairs
# overlap.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
set channels {}
foreach lower $macros {
    if {[$lower getOrient] ne "MX"} continue
    set low [$lower getBBox]
    foreach upper $macros {
        if {[$upper getOrient] ne "R0"} continue
        set high [$upper getBBox]
        set gap [expr {[$high yMin] - [$low yMax]}]
        set left [expr {max([$low xMin], [$high xMin])}]
        set right [expr {min([$low xMax], [$high xMax])}]
        if {$gap <= 0 || $gap > [um 200] || $right <= $left} continue
        set key "[$low yMax] [$high yMin]"
        if {[dict exists $channels $key]} {
            lassign [dict get $channels $key] from to
            dict set channels $key [list [expr {min($from, $left)}] [expr {max($to, $right)}]]
        } else {
            dict set channels $key [list $left $right]
        }
    }
}
dict for {key span} $channels {
    lassign $key bottom top
    lassign $span from to
    set count [expr {int(ceil(($to - $from) / double([um 200])))}]
    set y [expr {($bottom + $top) / 2}]
    for {set index 0} {$index < $count} {incr index} {
        set x [expr {round($from + ($to - $from) * ($index + 0.5) / $count)}]
        lappend points [list channel $x $y]
    }
    puts [format "spares: channel at y %.1f to %.1f um, x %.1f to %.1f um, %d points" \
        [microns $bottom] [microns $top] [microns $from] [microns $to] $count]
}

# Registers
# Any standard cell with a clock pin, flops, latches and lockups alike
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            set box [$inst getBBox]
            lappend registers [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            break
        }
    }
}
set registers [lsort -index 0 $registers]

proc nearest {x y} {
    set best ""
    foreach point $::points {
        set gap [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

# Dropped points that are needed
# Where a register is more than 150 um from every point, the dropped point
# of its square moves to the nearest unblocked spot of that square.
set reach [um 150]
set step [um 4]
foreach register $registers {
    lassign $register name x y
    if {[nearest $x $y] <= $reach} continue
    set column [expr {int(($x - [$core xMin]) / $pitch_x)}]
    set row [expr {int(($y - [$core yMin]) / $pitch_y)}]
    if {![dict exists $dropped "$column $row"]} continue
    lassign [dict get $dropped "$column $row"] px py
    dict unset dropped "$column $row"
    set best ""
    for {set dx [expr {-$pitch_x / 2}]} {$dx <= $pitch_x / 2} {set dx [expr {$dx + $step}]} {
        for {set dy [expr {-$pitch_y / 2}]} {$dy <= $pitch_y / 2} {set dy [expr {$dy + $step}]} {
            set qx [expr {round($px + $dx)}]
            set qy [expr {round($py + $dy)}]
            if {$qx < [$core xMin] || $qx > [$core xMax] || $qy < [$core yMin] || $qy > [$core yMax] || [blocked $qx $qy]} continue
            set gap [expr {hypot($dx, $dy)}]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $qx $qy]
            }
        }
    }
    if {$best ne ""} {
        lappend points [list moved [lindex $best 1] [lindex $best 2]]
        puts [format "spares: point of square %d,%d moves %.1f um for %s" $column $row [microns [lindex $best 0]] $name]
    }
}
set uncovered 0
foreach register $registers {
    lassign $register name x y
    if {[nearest $x $y] > $reach} {
        incr uncovered
        puts [format "spares: %s is %.1f um from every point" $name [microns [nearest $x $y]]]
    }
}
if {$uncovered} {
    error "spares: $uncovered registers have no point within 150 um"
}
set points [lsort -integer -index 2 [lsort -integer -index 1 $points]]
set kinds {}
foreach point $points {
    dict incr kinds [lindex $point 0]
}
puts "spares: [llength $points] clusters ([join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]) for [llength $registers] registers"

# Routing session
# The fillers go so that the clusters find free sites. filler_placement of
# the final stage puts the same fillers back wherever no spare went.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental
if {![grt::have_routes]} {
    error "spares: no global route guides in $::env(SPARES_START)"
}

# Start cells, which must not move. They are read after the fillers have
# gone, since odb hands a removed cell's handle to the next new one.
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_cells $inst
    }
}

# Clusters
# The cells of a cluster start in three rows around its point, each tie
# ahead of its loads, and legalization then finds them free sites nearby.
# Reset pins are tied high and every other input low, so the flops and the
# latch hold 0 and no clock pin toggles.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set map {}
set tie_of {}
set cluster 0
foreach point $points {
    lassign $point kind px py
    set prefix [format "spare_%02d" $cluster]
    set cells {}
    foreach {cell count role} $cluster_cells {
        for {set index 0} {$index < $count} {incr index} {
            set name ${prefix}_$role[expr {$count > 1 ? "_$index" : ""}]
            set inst [odb::dbInst_create $block [$db findMaster sg13g2_$cell] $name]
            lappend cells $inst
        }
    }

    # Ties, eight inputs each
    set low_inputs {}
    set high_inputs {}
    foreach inst $cells {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {[$mterm getName] in $high_pins} {
                lappend high_inputs [$inst findITerm [$mterm getName]]
            } else {
                lappend low_inputs [$inst findITerm [$mterm getName]]
            }
        }
    }
    set order {}
    foreach {kind_name master pin inputs} [list low tielo L_LO $low_inputs high tiehi L_HI $high_inputs] {
        for {set index 0} {$index * $fanout < [llength $inputs]} {incr index} {
            set name ${prefix}_tie${kind_name}_$index
            set tie [odb::dbInst_create $block [$db findMaster sg13g2_$master] $name]
            set net [odb::dbNet_create $block ${prefix}_$kind_name$index]
            [$tie findITerm $pin] connect $net
            foreach iterm [lrange $inputs [expr {$index * $fanout}] [expr {($index + 1) * $fanout - 1}]] {
                $iterm connect $net
                dict lappend tie_of [[$iterm getInst] getName] "[[$iterm getMTerm] getName]=$name"
            }
            $net setDoNotTouch 1
            lappend order $tie
            foreach iterm [lrange $inputs [expr {$index * $fanout}] [expr {($index + 1) * $fanout - 1}]] {
                if {[$iterm getInst] ni $order} {
                    lappend order [$iterm getInst]
                }
            }
        }
    }
    foreach inst $cells {
        if {$inst ni $order} {
            lappend order $inst
        }
    }

    # Starting rows
    set width 0
    foreach inst $order {
        incr width [[$inst getMaster] getWidth]
    }
    set row_width [expr {$width / 3}]
    set x [expr {$px - $row_width / 2}]
    set y [expr {$py - $row_height}]
    foreach inst $order {
        if {$x > $px + $row_width / 2} {
            set x [expr {$px - $row_width / 2}]
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        lappend spares $inst
        dict set map [$inst getName] [list $cluster $kind $px $py]
    }
    incr cluster
}
global_connect
puts "spares: [llength $spares] cells in $cluster clusters"

# Legalization of the spares only
foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# dont_touch keeps repair stages off the spares. It also keeps the
# legalizer and global_connect off them, so it comes after both.
foreach inst $spares {
    $inst setDoNotTouch 1
}
suppress_message ODB 383

set moved 0
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        incr moved
    }
}
puts "spares: $moved start cells moved"
if {$moved} {
    error "spares: legalization moved start cells"
}
set farthest 0
foreach inst $spares {
    lassign [dict get $map [$inst getName]] cluster kind px py
    set box [$inst getBBox]
    set gap [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $px, ([$box yMin] + [$box yMax]) / 2 - $py)}]
    set farthest [expr {max($farthest, $gap)}]
}
puts [format "spares: farthest spare %.1f um from its point" [microns $farthest]]

# Spare map
set handle [open $::env(SPARES_MAP) w]
puts $handle "# Generated by eco/spares/spares.tcl from the final database of revision B"
puts $handle "instance,cell,cluster,kind,x_um,y_um,orient,ties,use"
foreach inst $spares {
    lassign [dict get $map [$inst getName]] cluster kind px py
    set box [$inst getBBox]
    set ties ""
    if {[dict exists $tie_of [$inst getName]]} {
        set ties [join [dict get $tie_of [$inst getName]] " "]
    }
    puts $handle [format "%s,%s,%d,%s,%.3f,%.3f,%s,%s,free" [$inst getName] [[$inst getMaster] getName] $cluster $kind \
        [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
        [$inst getOrient] $ties]
}
close $handle

# Tie nets
set touched 0
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        incr touched
    }
}
puts "spares: $touched tie nets to route"

# The clock trunks, routed again with fresh guides. Revision B's detailed
# route moved their wires away from the guides that the database keeps, and
# a detailed route that takes them up again within those guides left seven
# of them open.
# One pin of each is taken off and put back, which marks the net for the
# incremental global route.
set trunks 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
        incr trunks
    }
}
puts "spares: $trunks clock nets with a non-default rule to route again"
global_route -end_incremental -congestion_report_file $flow_dir/spares_congestion.rpt
global_connect

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $flow_dir/spares_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    global_connect
    detailed_route -output_drc $flow_dir/spares_drc.rpt -verbose 1
    incr antenna_rounds
}
check_antennas -report_file $flow_dir/spares_antennas.rpt

write_db $::env(SPARES_OUTPUT)
