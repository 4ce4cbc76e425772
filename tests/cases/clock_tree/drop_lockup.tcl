# Bad case for the clock-tree check: one lockup latch taken out of its scan chain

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

# The latch named in LOCKUP, else the first lockup by name
set latches [lsort [lmap inst [$block getInsts] {
    if {![string match sg13g2_dllrq* [[$inst getMaster] getName]]} continue
    $inst getName
}]]
set name [expr {[info exists ::env(LOCKUP)] ? $::env(LOCKUP) : [lindex $latches 0]}]
set latch [$block findInst $name]
if {$name eq "" || $latch eq "NULL"} {
    puts "drop_lockup: no lockup latch [expr {$name eq "" ? "in the database" : $name}]"
    exit 1
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]

# Flops on either side, through any buffers and delay cells
set net $input
while 1 {
    set cell [[driver_of $net] getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} break
    set net [[$cell findITerm A] getNet]
}
set launch [$cell getName]
set captures {}
foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend captures [[$iterm getInst] getName]
    }
}
if {[llength $captures] != 1} {
    puts "drop_lockup: $name drives [llength $captures] scan inputs directly, expected one"
    exit 1
}

# Bypass and remove the latch, and its tie if nothing else hangs on it
set reset [[$latch findITerm RESET_B] getNet]
foreach iterm [$output getITerms] {
    if {$iterm eq [$latch findITerm Q]} continue
    $iterm disconnect
    $iterm connect $input
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $output
if {$reset ne "NULL" && [llength [$reset getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$reset getITerms] 0] getInst]
    odb::dbNet_destroy $reset
}
write_db $::env(CASE_DB)

set expected "no lockup: [string map {\\ {}} $launch] -> [string map {\\ {}} [lindex $captures 0]],"
set file [open $::env(CASE_EXPECT) w]
puts $file $expected
close $file
puts "drop_lockup: removed $name, the check must now report"
puts $expected
