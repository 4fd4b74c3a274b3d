# Skagit-QM ECO round on the routed database: clock drivers and repairs on extracted wires, then the design routed again
source flow/common.tcl
source flow/corners.tcl
source flow/clock_fix.tcl
set_thread_count [flow_threads]

# A copied database keeps its source's date, which is older than this
# stage's stamp, so make would run the stage again: the copy is dated now.
proc flow_fresh {path} {
  file mtime $path [clock seconds]
}

flow_read_corners
read_db $flow_build/route.odb
set ::clock_tree_built 1
flow_read_sdc flow/func.sdc
unset_case_analysis [get_ports scan_en]
# Scan enable stays free in the flow's sessions, so each scan input's path to
# the first flop of its chain would be timed as an ing_clk to clk_core
# crossing. It is a shift path only, which the scan mode times.
set_false_path -from [get_ports {ing_data[0] ing_data[1] ing_data[2] ing_data[3]}] -to [get_pins */SCD]
# The egress clocks' hold was repaired at the fast corner alone. With both
# corners loaded their latencies mix, so their hold is left out of this
# session's repairs; sign-off times them one corner at a time.
set_false_path -hold -to [get_clocks {eg_clk eg_clk_div}]

set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]

# Timing on extracted wires. The extraction reaches the timer only through a
# SPEF: without the read_spef the routed run was timed with no wire load, and
# its longest nets (up to 460 fF) went unseen.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/eco_routed.spef
read_spef $flow_build/eco_routed.spef

# Sign-off applies the kit Liberty's default_max_capacitance of 0.3 pF to
# every output without a limit of its own, which OpenSTA does not, so it is
# set here for repair_design. The output pads' board loads are left alone.
set_max_capacitance 0.3 [current_design]
set_dont_touch [get_nets -of_objects [get_pins u_pads.*/pad]]

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

set summary $flow_build/eco.rpt
set stream [open $summary w]
puts $stream [format "routed_setup_wns_ns %.3f" $setup_before]
puts $stream [format "routed_hold_wns_ns %.3f" $hold_before]

# Only new and resized cells may move: every other cell is locked around
# the legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers

# Clock drivers. Sign-off holds clock pins to 150 ps of slew at the typical
# corner and every driver to a fanout of 8, clocks too. On extracted wires a
# few leaves missed both: clock gates and lift buffers driving long leaf nets
# (up to 0.9 ns of slew at the slow corner) and some tree buffers with 16
# sinks. A driver over 0.2 ns at the slow corner is made a sg13g2_buf_16, or
# gets one beside it if it is not a buffer, and a driver of more than eight
# sinks gets a twin that takes the half of them farther from it.
lassign [flow_strengthen_clock_drivers clock_eco_buffer 0.2] upsized beside
set twins [flow_twin_clock_drivers clock_eco_twin]
puts "clock drivers: $upsized upsized, $beside buffered, $twins twinned"
global_connect

# Capacitance and slew on the extracted wires, then setup and hold at both
# corners. Sign-off reads the slow corner with maximum RC, about 11% over the
# extraction used here, so setup keeps a margin. A net that a repair creates
# has no extracted wire, and the timer takes it as unloaded: on route-2 such
# a buffer (sg13g2_buf_1) came to drive 438 fF once routed, and setup fell
# from -0.12 ns at the repair to -1.97 ns after routing. Setup is therefore
# repaired by sizing alone, on nets whose wires are known, and the route
# stage's repairs at global route (0.3 pF, 1 ns slew) leave repair_design
# little to buffer.
set_max_transition 1.0 [current_design]
flow_repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap -skip_buffer_removal \
  -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.05 -setup_margin 0.1 -max_buffer_percent 5
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}

# Any other cell that moved takes its nets along
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $changed_names $name]} continue
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend changed $inst
  }
}

# With no cell changed there is nothing to route again: the routed database
# goes on as it is.
if {![llength $changed]} {
  puts $stream "cells_changed 0"
  puts $stream "kept routed"
  close $stream
  file copy -force $flow_build/route.odb $flow_build/eco.odb
  flow_fresh $flow_build/eco.odb
  set stream [open $summary]
  puts [read $stream]
  close $stream
  exit 0
}

# Every signal wire is removed and the design is routed again from a fresh
# global route, with the route stage's settings. Routed incrementally, the
# changed nets met the old wires in 602,981 violations, 594,292 after a
# second pass, and the router refused some of its own wires on reading them
# back (DRT-1010, non-orthogonal wire).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
flow_routing_adjustments
if {[catch {global_route -congestion_iterations 100 -verbose} message]} {
  flow_fail "global route: $message"
}
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect

detailed_route -output_drc $flow_build/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $flow_build/eco_antenna.rpt]
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $flow_build/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $flow_build/eco_antenna.rpt]
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement} message]} {
  flow_fail "check_placement after filling: $message"
}
flow_check_supplies
write_db $flow_build/eco_rerouted.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/eco.spef
read_spef $flow_build/eco.spef
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $stream "cells_changed [llength $changed]"
puts $stream "nets_rerouted $rerouted"
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antenna_violations"
puts $stream [format "setup_wns_ns %.3f" $setup_after]
puts $stream [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold_wns_ns %.3f" $hold_after]
puts $stream [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# The rerouted design is kept only if it is clean and its worse slack is
# better than the routed design's. The whole-design reroute has made setup
# worse in every run so far (route-2 -1.121 to -1.972 ns, route-b -0.351 to
# -1.083 ns), so the routed database usually goes on unchanged.
if {$violations == 0 && $antenna_violations == 0 &&
    min($setup_after, $hold_after) > min($setup_before, $hold_before)} {
  file copy -force $flow_build/eco_rerouted.odb $flow_build/eco.odb
  puts $stream "kept rerouted"
} else {
  file copy -force $flow_build/route.odb $flow_build/eco.odb
  puts $stream "kept routed"
}
flow_fresh $flow_build/eco.odb
close $stream
set stream [open $summary]
puts [read $stream]
close $stream
