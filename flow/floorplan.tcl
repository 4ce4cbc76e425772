# Floorplan of satipo_chip: scan flops, outline, pad ring, macro rows and keep-outs

source flow/open.tcl
read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$tech getDbUnitsPerMicron]

# ABC buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Scan flops
# The TAP and the boundary register run on tck and stay off the chains, and
# so does every synchronizer's first stage. scan_replace skips dont_touch
# cells, and it has to run before the power grid, which makes it crash here.
set unscanned [get_cells -hier {u_tap/* u_boundary/* *stage1$_*}]
set_dont_touch $unscanned
scan_replace
unset_dont_touch $unscanned

# scan_replace leaves the scan pins open. Each enable goes to the scan_en pad,
# and each scan input holds its own flop's output until the chains are
# stitched in placement order.
set scan_enable ""
foreach iterm [[$block findNet scan_en] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}} {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    }
}

# Cell and macro areas
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core outline
# Repair, the clock tree, antenna diodes and the ECO add cells after this
# point, so the outline is sized for the final area: the cell area grows by
# PLACE_GROWTH, taken from the last full build. The core is square unless the south macro row and the clock
# corridor need it wider, and its corner sits on a multiple of both the site
# width and the track pitch.
set utilization 0.52
set placed_area [expr {$macro_area + $cell_area * (1.0 + $::env(PLACE_GROWTH))}]
set core_area [expr {$placed_area / $utilization}]
set sram_gap 60.0
set channel 120.0
set corridor 120.0
set row_height 3.78
set site_width 0.48
set wide [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set narrow [[ord::get_db] findMaster RM_IHPSG13_1P_512x32_c2_bm_bist]
set dual [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set wide_width [expr {[$wide getWidth] / double($micron)}]
set narrow_width [expr {[$narrow getWidth] / double($micron)}]
set dual_width [expr {[$dual getWidth] / double($micron)}]
set sram_height [expr {[$wide getHeight] / double($micron)}]
set dual_height [expr {[$dual getHeight] / double($micron)}]
set south_row [expr {$wide_width + 2 * $narrow_width + 2 * $sram_gap}]
set core_width [expr {max(sqrt($core_area), $south_row + $corridor)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# The pad ring stands 140 um in from the die edge (bond pad and seal ring)
# and is 180 um deep. The core ring sits in a 40 um margin inside it.
set pad_offset 140.0
set pad_depth 180.0
set ring_margin 40.0
set core_origin [expr {ceil(($pad_offset + $pad_depth + $ring_margin) / 3.36) * 3.36}]
set die_width [expr {$core_width + 2 * $core_origin}]
set die_height [expr {$core_height + 2 * $core_origin}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $macro_area $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_origin $core_origin [expr {$core_origin + $core_width}] [expr {$core_origin + $core_height}]]

# Routing tracks
# Metal1 to Metal5 get the cells' own grid (0.48 across, 0.42 up), which the
# platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDDARRAY!?$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Pad ring
# Sides are listed south to north (west, east) and west to east (north,
# south). A port name stands for its pad, a supply name for the next pad of
# that kind, on the side that the instance name gives if there is one.
set pad_order {
    west  {clk tdm_bclk tdm_fsync tdm_in[0] tdm_in[1] tdm_in[2] tdm_in[3] tdm_in[4] tdm_in[5] tdm_in[6] tdm_in[7] VDD VSS IOVSS}
    east  {VDD IOVSS tdm_out[0] tdm_out[1] IOVDD tdm_out[2] tdm_out[3] IOVSS tdm_out[4] tdm_out[5] IOVDD tdm_out[6] tdm_out[7] VSS}
    north {test_mode scan_en VDD VSS IOVDD IOVSS VDD spi_sclk spi_cs_n spi_mosi IOVDD spi_miso irq_n VSS}
    south {tck tms tdi trst_n tdo IOVDD VSS VDD IOVSS rst_n VDD VSS IOVDD IOVSS}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set used {}

proc find_pad {block token side} {
    upvar used used supply_masters supply_masters
    if {[dict exists $supply_masters $token]} {
        set candidates {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq [dict get $supply_masters $token] && [$inst getName] ni $used} {
                lappend candidates [$inst getName]
            }
        }
        set candidates [lsort $candidates]
        set own [lsearch -inline -glob $candidates "u_pad_[string index $side 0]_*"]
        set name [expr {$own ne "" ? $own : [lindex $candidates 0]}]
    } else {
        set name ""
        foreach iterm [[$block findNet $token] getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad"} {
                set name [[$iterm getInst] getName]
            }
        }
    }
    if {$name eq ""} {
        error "no pad left for $token on the $side side"
    }
    lappend used $name
    return $name
}

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

dict for {side tokens} $pad_order {
    set names {}
    foreach token $tokens {
        lappend names [find_pad $block $token $side]
    }
    place_pads -row IO_[string toupper $side] {*}$names
}
set left [llength [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]]
if {$left != [llength $used]} {
    error "the ring lists [llength $used] pads, the netlist has $left"
}

place_corners sg13g2_Corner

# The kit's supply pads break its rules where they abut, so every gap is
# filled, and the even spread above leaves one between every two pads.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach side {NORTH EAST SOUTH WEST} {
    place_io_fill -row IO_$side {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $used
remove_io_rows
global_connect


# Macro rows
# Every SRAM pin is on its south edge in R0. The north pair faces its pins
# into one channel (R0 above, MX below), the south pair likewise, and the
# audio buffers face theirs south to the central band. The south row is
# pushed east to leave the clock corridor at the west edge. Rows sit on
# the row grid, and channels only widen in rounding.
proc sram {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|/)$name/" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $name, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value grid direction} {
    return [expr {$direction eq "up" ? ceil($value / $grid - 1e-9) * $grid : floor($value / $grid + 1e-9) * $grid}]
}

set north_top [snap [expr {$core_height - $sram_height}] $row_height down]
set north_bottom [snap [expr {$north_top - $channel - $sram_height}] $row_height down]
set south_bottom 0.0
set south_top [snap [expr {$sram_height + $channel}] $row_height up]
set south_x [snap [expr {$core_width - $south_row}] $site_width down]
set tap_x [snap [expr {$south_x + ($south_row - 2 * $narrow_width - $sram_gap) / 2}] $site_width down]
set dual_y [snap [expr {$core_height / 2 + 60.0}] $row_height up]
set second [expr {$wide_width + $sram_gap}]

set placement [list \
    u_cstore0 0.0 $north_top R0 \
    u_cstore1 $second $north_top R0 \
    u_cstore2 0.0 $north_bottom MX \
    u_cstore3 $second $north_bottom MX \
    u_tap0 $tap_x $south_top R0 \
    u_tap1 [expr {$tap_x + $narrow_width + $sram_gap}] $south_top R0 \
    u_state $south_x $south_bottom MX \
    u_coef0 [expr {$south_x + $wide_width + $sram_gap}] $south_bottom MX \
    u_coef1 [expr {$south_x + $wide_width + $narrow_width + 2 * $sram_gap}] $south_bottom MX \
    u_ain 0.0 $dual_y R0 \
    u_aout [snap [expr {$core_width - $dual_width}] $site_width down] $dual_y R0]

foreach {name x y orientation} $placement {
    set inst [sram $block $name]
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [expr {$core_origin + $x}] [expr {$core_origin + $y}]]
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Each macro gets a hard halo, 5 um on its pin edge so that the capture
# registers sit close to DOUT, 10 um elsewhere. The gaps between macros of
# one row get soft blockages, or the placer fills them and global routing
# overflows at their mouths.
set pin_halo 5.0
set back_halo 10.0
foreach {name x y orientation} $placement {
    set box [[sram $block $name] getBBox]
    set south [expr {$orientation eq "R0" ? $pin_halo : $back_halo}]
    set north [expr {$orientation eq "MX" ? $pin_halo : $back_halo}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - int($back_halo * $micron)}] [expr {[$box yMin] - int($south * $micron)}] \
        [expr {[$box xMax] + int($back_halo * $micron)}] [expr {[$box yMax] + int($north * $micron)}]
}

foreach {west east} {u_cstore0 u_cstore1 u_cstore2 u_cstore3 u_tap0 u_tap1 u_state u_coef0 u_coef0 u_coef1} {
    set left_box [[sram $block $west] getBBox]
    set right_box [[sram $block $east] getBBox]
    set gap [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    $gap setSoft
}

# Tie cells
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 5 $library/$cell/$port
}

write_db $flow_dir/floorplan.odb
