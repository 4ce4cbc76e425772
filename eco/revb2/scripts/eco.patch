diff -ruN a/eco/revb1/eco.tcl b/eco/revb1/eco.tcl
--- a/eco/revb1/eco.tcl
+++ b/eco/revb1/eco.tcl
@@ -1,10 +1,10 @@
-# Revision B1 on the final database of B0: the patch wired from spare cells,
-# the new flops clocked and stitched, and the changed nets routed again.
-# No cell is added, removed, moved or resized.
+# Stepping B2 on the final database of B1: the patch wired from spare cells
+# and start pins connected again, any new flops clocked and stitched, and the
+# changed nets routed again. No cell is added, removed, moved or resized.
 
 source flow/open.tcl
-read_db $::env(REVB1_START)
-source $::env(REVB1_PATCH)
+read_db $::env(REVB2_START)
+source $::env(REVB2_PATCH)
 set db [ord::get_db]
 set block [ord::get_db_block]
 set micron [$block getDbUnitsPerMicron]
@@ -65,7 +65,7 @@
 set_global_routing_layer_adjustment Metal5 0.15
 global_route -start_incremental
 if {![grt::have_routes]} {
-    error "revb1: no global route guides in $::env(REVB1_START)"
+    error "revb2: no global route guides in $::env(REVB2_START)"
 }
 
 # Spares
@@ -93,7 +93,7 @@
     lassign $item name master patch_name gap pins
     set inst [$block findInst $name]
     if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
-        error "revb1: no spare $name of $master"
+        error "revb2: no spare $name of $master"
     }
     free_spare $inst
     dict for {pin net_name} $pins {
@@ -101,7 +101,7 @@
         [$inst findITerm $pin] connect $net
         dict set touched_nets [$net getName] $net
     }
-    dict set used $name "B1 [string map {\\ {}} $patch_name]"
+    dict set used $name "B2 [string map {\\ {}} $patch_name]"
 }
 foreach item $spare_reconnect {
     lassign $item name pin net_name
@@ -112,8 +112,11 @@
     $iterm connect $net
     dict set touched_nets [$net getName] $net
 }
-puts "revb1: [llength $spare_wiring] spares wired, [llength $spare_reconnect] start pins reconnected"
-puts "revb1: [llength $spare_dead] start gates left without loads stay in place"
+puts "revb2: [llength $spare_wiring] spares wired, [llength $spare_reconnect] start pins reconnected"
+puts "revb2: [llength $spare_dead] start gates left without loads stay in place"
+
+# The reset change, wired from spares by a script of its own
+source $::env(REVB2_RESET_EDIT)
 
 # Clock branches
 # A net's branch is found by walking up through buffers and inverters: a
@@ -163,7 +166,7 @@
         dict set leaves [$net getName] [list $net $branch [centre_of [$driver getInst]]]
     }
 }
-puts "revb1: [dict size $leaves] ungated leaves"
+puts "revb2: [dict size $leaves] ungated leaves"
 
 # Clock of each new flop: the nearest ungated leaf with room for one more load
 set fanout 8
@@ -182,14 +185,14 @@
         }
     }
     if {$best eq ""} {
-        error "revb1: no leaf with room for $name"
+        error "revb2: no leaf with room for $name"
     }
     lassign [dict get $leaves [lindex $best 0]] net branch point
     set loads [net_inputs $net]
     [$inst findITerm CLK] connect $net
     dict set touched_nets [$net getName] $net
     dict set flop_branch $name $branch
-    puts [format "revb1: %s (%s) on leaf %s of branch %s, %.0f um from its driver, %d loads before" \
+    puts [format "revb2: %s (%s) on leaf %s of branch %s, %.0f um from its driver, %d loads before" \
         $name $register [lindex $best 0] $branch [expr {[lindex $best 1] / double($micron)}] $loads]
 }
 
@@ -251,7 +254,7 @@
 
 lassign [read_chains] chains step_lockups
 set lengths [lmap {chain order} $chains {llength $order}]
-puts "revb1: start chains of [join $lengths { }] flops"
+puts "revb2: start chains of [join $lengths { }] flops"
 
 # Stitch
 # Each new flop goes into the step that costs the least wire among steps
@@ -279,7 +282,7 @@
         }
     }
     if {$best eq ""} {
-        error "revb1: no chain step on branch $branch for $name"
+        error "revb2: no chain step on branch $branch for $name"
     }
     lassign $best cost chain launch capture
     dict set taken_chains $chain 1
@@ -315,12 +318,12 @@
         }
     }
     if {$enable_best eq ""} {
-        error "revb1: no scan-enable net with room for $name"
+        error "revb2: no scan-enable net with room for $name"
     }
     lassign $enable_best enable gap loads
     [$inst findITerm SCE] connect $enable
     dict set touched_nets [$enable getName] $enable
-    puts [format "revb1: %s into chain %d between %s and %s, %.1f um more wire; enable from %s (%d loads before), %.0f um away" \
+    puts [format "revb2: %s into chain %d between %s and %s, %.1f um more wire; enable from %s (%d loads before), %.0f um away" \
         $name $chain [$launch getName] [$capture getName] [expr {$cost / double($micron)}] [$enable getName] $loads \
         [expr {$gap / double($micron)}]]
 }
@@ -334,13 +337,13 @@
 set lengths [lmap {chain order} $chains {llength $order}]
 set longest [tcl::mathfunc::max {*}$lengths]
 set shortest [tcl::mathfunc::min {*}$lengths]
-puts [format "revb1: chains of %s flops, spread %.2f%%" [join $lengths { }] [expr {100.0 * ($longest - $shortest) / $longest}]]
+puts [format "revb2: chains of %s flops, spread %.2f%%" [join $lengths { }] [expr {100.0 * ($longest - $shortest) / $longest}]]
 if {$longest - $shortest > 0.02 * $longest} {
-    error "revb1: chain lengths differ by more than 2%"
+    error "revb2: chain lengths differ by more than 2%"
 }
 set crossing 0
 set handle [open $flow_dir/scan_chains.txt w]
-puts $handle "# Generated by eco/revb1/eco.tcl from the revision B1 database"
+puts $handle "# Generated by eco/revb1/eco.tcl with eco/revb2/scripts/eco.patch from the B2 database"
 dict for {chain order} $chains {
     set latches 0
     foreach inst $order {
@@ -362,19 +365,19 @@
     }
 }
 close $handle
-puts "revb1: $crossing chain steps between branches without a lockup"
+puts "revb2: $crossing chain steps between branches without a lockup"
 
 # Fanout after the change
 set over 0
 dict for {name net} $touched_nets {
     if {[$net getSigType] in {POWER GROUND}} continue
     if {[net_inputs $net] > $fanout} {
-        puts "revb1: $name drives [net_inputs $net] loads"
+        puts "revb2: $name drives [net_inputs $net] loads"
         incr over
     }
 }
 if {$over} {
-    error "revb1: $over nets pass $fanout loads"
+    error "revb2: $over nets pass $fanout loads"
 }
 
 # Wires of the touched nets
@@ -403,13 +406,13 @@
         incr trunks
     }
 }
-puts "revb1: $trunks clock nets with a non-default rule to route again"
+puts "revb2: $trunks clock nets with a non-default rule to route again"
 set rerouted [reroute [dict values $touched_nets]]
-puts "revb1: $rerouted routed nets to route again, [dict size $touched_nets] nets touched"
-global_route -end_incremental -congestion_report_file $flow_dir/revb1_congestion.rpt
+puts "revb2: $rerouted routed nets to route again, [dict size $touched_nets] nets touched"
+global_route -end_incremental -congestion_report_file $flow_dir/revb2_congestion.rpt
 
 set_thread_count $::env(ROUTE_THREADS)
-detailed_route -output_drc $flow_dir/revb1_drc.rpt -verbose 1
+detailed_route -output_drc $flow_dir/revb2_drc.rpt -verbose 1
 
 # Antennas
 # No diode can be added, so a net that breaks the ratio gets the nearest
@@ -421,8 +424,8 @@
     }
 }
 set antenna_rounds 0
-while {[check_antennas -report_file $flow_dir/revb1_antennas.rpt] > 0 && $antenna_rounds < 3} {
-    set handle [open $flow_dir/revb1_antennas.rpt]
+while {[check_antennas -report_file $flow_dir/revb2_antennas.rpt] > 0 && $antenna_rounds < 3} {
+    set handle [open $flow_dir/revb2_antennas.rpt]
     set report [read $handle]
     close $handle
     set nets {}
@@ -432,7 +435,7 @@
         lappend nets $net
     }
     if {![llength $nets]} {
-        error "revb1: antenna violations, but no net read from $flow_dir/revb1_antennas.rpt"
+        error "revb2: antenna violations, but no net read from $flow_dir/revb2_antennas.rpt"
     }
     global_route -start_incremental
     foreach net $nets {
@@ -446,22 +449,22 @@
             }
         }
         if {$best eq ""} {
-            error "revb1: no free spare diode for [$net getName]"
+            error "revb2: no free spare diode for [$net getName]"
         }
         set diode [lindex $best 0]
         set free_diodes [lsearch -all -inline -not -exact $free_diodes $diode]
         free_spare $diode
         [$diode findITerm A] connect $net
         $diode setDoNotTouch 1
-        dict set used [$diode getName] "B1 diode on [string map {\\ {}} [$net getName]]"
-        puts [format "revb1: %s on %s, %.0f um away" [$diode getName] [$net getName] [expr {[lindex $best 1] / double($micron)}]]
+        dict set used [$diode getName] "B2 diode on [string map {\\ {}} [$net getName]]"
+        puts [format "revb2: %s on %s, %.0f um away" [$diode getName] [$net getName] [expr {[lindex $best 1] / double($micron)}]]
         reroute [list $net]
     }
     global_route -end_incremental
-    detailed_route -output_drc $flow_dir/revb1_drc.rpt -verbose 1
+    detailed_route -output_drc $flow_dir/revb2_drc.rpt -verbose 1
     incr antenna_rounds
 }
-check_antennas -report_file $flow_dir/revb1_antennas.rpt
+check_antennas -report_file $flow_dir/revb2_antennas.rpt
 
 # Nothing placed may have changed
 set changed 0
@@ -473,14 +476,14 @@
     }
 }
 if {$changed || [dict size $start_places] != [llength [$block getInsts]]} {
-    error "revb1: $changed cells added, moved or resized"
+    error "revb2: $changed cells added, moved or resized"
 }
-puts "revb1: no cell added, removed, moved or resized"
+puts "revb2: no cell added, removed, moved or resized"
 
 # Spare map with the spares now in use
-set input [open $::env(REVB1_MAP_IN)]
-set output [open $::env(REVB1_MAP_OUT) w]
-puts $output "# Generated by eco/revb1/eco.tcl from the spare map of B0 and the B1 wiring"
+set input [open $::env(REVB2_MAP_IN)]
+set output [open $::env(REVB2_MAP_OUT) w]
+puts $output "# Generated by eco/revb1/eco.tcl with eco/revb2/scripts/eco.patch from the spare map of B1 and the B2 wiring"
 while {[gets $input line] >= 0} {
     if {[string match "#*" $line]} continue
     set fields [split $line ,]
@@ -493,6 +496,6 @@
 }
 close $input
 close $output
-puts "revb1: [dict size $used] spares in use"
+puts "revb2: [dict size $used] spares in use"
 
-write_db $::env(REVB1_OUTPUT)
+write_db $::env(REVB2_OUTPUT)
