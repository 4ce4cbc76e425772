# Bad case for the clock-tree check: a free spare flop with its clock pin moved to a leaf of the clk tree

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first spare flop by name
set flops [lsort [lmap inst [$block getInsts] {
    if {![string match spare_*_flop_0 [$inst getName]]} continue
    $inst getName
}]]
if {![llength $flops]} {
    puts "spare_on_clock: no spare flop in $::env(CHECK_DB)"
    exit 1
}
set name [lindex $flops 0]
set flop [$block findInst $name]
lassign [centre $flop] flop_x flop_y

# Ungated leaves
# A leaf drives register clock pins from a buffer. It is ungated when the
# buffers above it lead straight to the clk pad, with no clock gate or mux.
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
    puts "spare_on_clock: no clk net"
    exit 1
}

proc ungated {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] isPad]} {
            foreach iterm [$cell getITerms] {
                if {[$iterm getNet] eq $::clock_net} {
                    return 1
                }
            }
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)} [[$cell getMaster] getName]] || [$cell findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

# Nearest leaf, by its closest clock pin
set best ""
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} continue
    set gap ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [regexp {lgcp} [[[$iterm getInst] getMaster] getName]]} continue
        lassign [centre [$iterm getInst]] x y
        set distance [expr {hypot($x - $flop_x, $y - $flop_y)}]
        if {$gap eq "" || $distance < $gap} {
            set gap $distance
        }
    }
    if {$gap eq "" || ($best ne "" && $gap >= [lindex $best 0])} continue
    if {[ungated $net]} {
        set best [list $gap $net]
    }
}
if {$best eq ""} {
    puts "spare_on_clock: no ungated leaf of clk"
    exit 1
}
lassign $best gap leaf

# Clock pin off its tie and onto the leaf
# The spares and their tie nets are dont_touch, which odb enforces on every
# connection, so the flag comes off first.
set clock_pin [$flop findITerm CLK]
set tie [[$clock_pin getNet] getName]
$flop setDoNotTouch 0
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect $leaf
write_db $::env(CASE_DB)

set expected "spare on a clock: $name/CLK on [$leaf getName]"
set file [open $::env(CASE_EXPECT) w]
puts $file $expected
close $file
puts [format "spare_on_clock: %s/CLK moved from %s to %s, whose nearest clock pin is %.1f um away; the check must now report" \
    $name $tie [$leaf getName] [expr {$gap / double([$block getDbUnitsPerMicron])}]]
puts $expected
