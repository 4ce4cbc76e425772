# One mode's SDC view and one corner's SPEF view read back in OpenSTA with the netlist view

proc fail {reason} {
    puts "FAIL timing: $reason"
    exit 1
}

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set spef $::env(VIEWS_SPEF)
foreach file [concat $::env(VIEWS_LIBERTY) [list $::env(VIEWS_NETLIST) $sdc $spef]] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

foreach library $::env(VIEWS_LIBERTY) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design satipo_chip

# Every object that the SDC names must be found in the netlist, so its
# messages are caught and a warning fails the read.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$status} {
    fail "$sdc: $message"
}
if {[regexp -line {^(Warning|Error).*$} $sdc_log line]} {
    fail "$sdc: $line"
}
if {[llength [all_clocks]] == 0} {
    fail "$sdc creates no clock"
}

# The SDC's board loads are set, so the parasitics follow it.
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set spef_log [sta::redirect_string_end]
puts -nonewline $spef_log
if {$status} {
    fail "$spef: $message"
}
if {[regexp -line {^(Warning|Error).*$} $spef_log line]} {
    fail "$spef: $line"
}
set_propagated_clock [all_clocks]

# Drivers without parasitics may only be those of the pad nets, which are
# drawn as special wiring and not extracted, and outputs that drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} {
    fail "no annotation report for $spef"
}
if {$partial > 0} {
    fail "$spef annotates $partial drivers in part"
}
set pad_nets 0
set dangling 0
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    if {[llength [get_ports -quiet $name]]} {
        incr pad_nets
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        fail "unannotated driver $name is not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] == 0
        && [llength [get_ports -quiet -of_objects $net]] == 0} {
        incr dangling
    } elseif {[llength [get_ports -quiet -of_objects $net]]} {
        incr pad_nets
    } else {
        fail "$spef has no parasitics for [get_full_name $net], driven by $name"
    }
}
if {$pad_nets + $dangling != $unannotated} {
    fail "$unannotated unannotated drivers, of which only [expr {$pad_nets + $dangling}] are understood"
}

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "timing: PASS %s at %s: %d clocks, every driver annotated but %d on pad nets and %d driving nothing, worst setup %.3f ns, hold %.3f ns" \
    $mode $corner [llength [all_clocks]] $pad_nets $dangling $setup $hold]
