# Core utilization, pads and the BSDL pad table of the chip database

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL chip: no database (CHECK_DB)"
    exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Utilization
# Fill and decap cells (class CORE SPACER) are left out. The outline is
# fixed from the synthesized area before the clock tree, hold repair and
# antenna diodes add their cells, so the figure is allowed 2 points either
# way, about an eighth of the cell area here. A larger miss means the outline
# must be derived again.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $micron * [$core dy] / $micron}]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $micron * [$master getHeight] / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set tolerance 2.0
verdict utilization [expr {$cell_area > 0 && abs($utilization - 52.0) <= $tolerance}] \
    [format "%.2f%% (52 +- %.0f): cells %.0f um2, %d macros %.0f um2, core %.0f um2; 2 points are %.0f%% of the cell area" \
        $utilization $tolerance $cell_area $macro_count $macro_area $core_area [expr {100.0 * 0.02 * $core_area / max($cell_area, 1.0)}]]
verdict macros [expr {$macro_count == 11}] "$macro_count SRAM macros (11)"

# Pads by kind and side
# A pad's side is the die edge nearest to its centre, and its position along
# the side counts from the south (west, east) or the west (north, south).
set die [$block getDieArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]
set kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set pads {west {} east {} north {} south {}}
set counts {signal 0 VDD 0 VSS 0 IOVDD 0 IOVSS 0}
set unbonded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match PAD* [$master getType]] || [$master getType] eq "PAD_SPACER"} continue
    set name [$master getName]
    if {[dict exists $kinds $name]} {
        set label [dict get $kinds $name]
        dict incr counts $label
    } else {
        set label ""
        set pad_pin [$inst findITerm pad]
        if {$pad_pin ne "NULL" && [$pad_pin getNet] ne "NULL"} {
            foreach port [[$pad_pin getNet] getBTerms] {
                set label [$port getName]
            }
        }
        if {$label eq ""} {
            lappend unbonded [$inst getName]
            continue
        }
        dict incr counts signal
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set along [expr {$side in {west east} ? $y : $x}]
    dict lappend pads $side [list $along $label [$inst getName]]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
verdict pad_count [expr {$total == 56 && [llength $unbonded] == 0}] "$total pads: $counts; signal pads without a port: [llength $unbonded] $unbonded"
foreach {kind wanted} {signal 32 VDD 6 VSS 6 IOVDD 6 IOVSS 6} {
    verdict pads_$kind [expr {[dict get $counts $kind] == $wanted}] "[dict get $counts $kind] ($wanted)"
}

# Pad sides
set signals {
    west  {clk tdm_bclk tdm_fsync tdm_in[0] tdm_in[1] tdm_in[2] tdm_in[3] tdm_in[4] tdm_in[5] tdm_in[6] tdm_in[7]}
    east  {tdm_out[0] tdm_out[1] tdm_out[2] tdm_out[3] tdm_out[4] tdm_out[5] tdm_out[6] tdm_out[7]}
    north {spi_sclk spi_cs_n spi_mosi spi_miso irq_n test_mode scan_en}
    south {tck tms tdi tdo trst_n rst_n}
}
set supplies {
    west  {VDD 1 VSS 1 IOVDD 0 IOVSS 1}
    east  {VDD 1 VSS 1 IOVDD 2 IOVSS 2}
    north {VDD 2 VSS 2 IOVDD 2 IOVSS 1}
    south {VDD 2 VSS 2 IOVDD 2 IOVSS 2}
}
foreach side {west east north south} {
    set placed [lsort -real -index 0 [dict get $pads $side]]
    set names [lmap pad $placed {lindex $pad 1}]
    set found [lmap name $names {if {[dict exists [dict get $supplies $side] $name]} continue; set name}]
    set missing [lmap name [dict get $signals $side] {if {$name in $found} continue; set name}]
    set extra [lmap name $found {if {$name in [dict get $signals $side]} continue; set name}]
    set supply_counts {}
    set supply_ok 1
    dict for {kind wanted} [dict get $supplies $side] {
        set seen [llength [lsearch -all -exact $names $kind]]
        lappend supply_counts $kind $seen
        if {$seen != $wanted} {
            set supply_ok 0
        }
    }
    verdict side_$side [expr {[llength $names] == 14 && [llength $missing] == 0 && [llength $extra] == 0 && $supply_ok}] \
        "[llength $names] pads (14); supplies $supply_counts; missing {$missing}; not of this side {$extra}"
}

# Clock pad
# clk must be the west pad nearest the south-west corner.
set west [lsort -real -index 0 [dict get $pads west]]
set south [lsort -real -index 0 [dict get $pads south]]
verdict clock_corner [expr {[lindex $west 0 1] eq "clk"}] \
    [format "first west pad from the south: %s at %.0f um; first south pad from the west: %s at %.0f um" \
        [lindex $west 0 1] [lindex $west 0 0] [lindex $south 0 1] [lindex $south 0 0]]

# BSDL pad table
# Every row must name the pad placed at its side and position, and each side
# must be listed in ring order.
set table [expr {[info exists ::env(CHECK_PADS)] ? $::env(CHECK_PADS) : "bsdl/pads.csv"}]
set ring {}
foreach side {west east north south} {
    dict set ring [string toupper [string index $side 0]] [lsort -real -index 0 [dict get $pads $side]]
}
set errors {}
set rows 0
set listed {}
set last {}
if {[catch {open $table} handle]} {
    set lines {}
    lappend errors "cannot read $table"
} else {
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[lindex $lines 0] ne "pad,instance,port,direction"} {
        lappend errors "unexpected header: [lindex $lines 0]"
        set lines {}
    }
}
foreach line [lrange $lines 1 end] {
    incr rows
    lassign [split $line ,] pad instance port
    if {![regexp {^([WENS])([1-9][0-9]*)$} $pad -> letter position]} {
        lappend errors "bad pad name $pad"
        continue
    }
    if {$pad in $listed} {
        lappend errors "$pad listed twice"
    }
    lappend listed $pad
    if {[dict exists $last $letter] && $position <= [dict get $last $letter]} {
        lappend errors "$pad out of ring order"
    }
    dict set last $letter $position
    set placed [lindex [dict get $ring $letter] [expr {$position - 1}]]
    if {$placed eq ""} {
        lappend errors "nothing placed at $pad"
    } elseif {[lindex $placed 2] ne $instance || [lindex $placed 1] ne $port} {
        lappend errors "$pad lists $instance ($port), placed is [lindex $placed 2] ([lindex $placed 1])"
    }
}
if {$rows != $total} {
    lappend errors "$rows rows for $total pads"
}
verdict bsdl_pads [expr {[llength $errors] == 0}] \
    "$table, $rows rows against the placed ring: [expr {[llength $errors] ? [join $errors {; }] : {every pad at its side and position}}]"

if {$failures} {
    puts "chip: $failures failed"
    exit 1
}
puts "chip: all passed"
