# Skagit-QM ECO round on the routed database: repair at the slow corner on extracted wires, changed nets routed again
source flow/common.tcl
source flow/corners.tcl
set_thread_count [flow_threads]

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

set summary $flow_build/eco.rpt
set stream [open $summary w]
puts $stream [format "routed_setup_wns_ns %.3f" $setup_before]
puts $stream [format "routed_hold_wns_ns %.3f" $hold_before]

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  puts $stream "changes none"
  close $stream
  puts "nothing to repair"
  write_db $flow_build/eco.odb
  exit 0
}

# Only new and resized cells may move: every other cell is locked around
# the legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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

# Nets on changed cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route \
  -output_drc $flow_build/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas -report_file $flow_build/eco_antenna.rpt]
flow_check_supplies
write_db $flow_build/eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
puts $stream "cells_changed [llength $changed]"
puts $stream "nets_rerouted $rerouted"
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antenna_violations"
puts $stream [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $stream
set stream [open $summary]
puts [read $stream]
close $stream
