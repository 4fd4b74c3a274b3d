# Skagit-QM hold repair after the tree, at the fast corner with slow-corner setup kept
source flow/common.tcl
source flow/corners.tcl
set_thread_count [flow_threads]

# Both corners, so that no hold buffer costs setup at the slow corner. With
# both loaded, the divided egress clock takes the slow latency up to its
# divider at the fast corner too, and the egress registers showed hold misses
# of up to 5 ns that do not exist, so their hold is repaired in the clock tree
# stage instead.
flow_read_corners
read_db $flow_build/cts.odb
set ::clock_tree_built 1
flow_read_sdc flow/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -hold -to [get_clocks {eg_clk eg_clk_div}]
# Scan enable stays free in the flow's sessions, and each scan input's path
# to the first flop of its chain stays timed, as sign-off times it in the
# functional modes: ing_data against ing_clk into the SCD pin of an ingress
# register. With the path cut here, hold repair for the ingress data bits put
# up to 8 hold cells ahead of the split to the chain head, and on run v1 the
# four scan inputs missed their functional setup by up to 1.767 ns.

set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]

estimate_parasitics -placement
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before repair: hold %.3f ns" $hold_before]

# A margin for the wires still to come and for extraction. Setup reads about
# 0.6 to 1 ns worse at global route than with placement parasitics, so hold
# cells may not take a path's slow-corner setup slack below 0.8 ns here: with
# no margin, six of them put one enqueue path at -1.6 ns at global route.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.8 -max_buffer_percent 25
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
flow_check_supplies

estimate_parasitics -placement
set report $flow_build/hold_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report
report_clock_skew >> $report

set buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr buffers
  }
}
set summary $flow_build/hold.rpt
set stream [open $summary w]
puts $stream [format "hold_wns_ns_before %.3f" $hold_before]
puts $stream [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $stream [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream "hold_buffers $buffers"
puts $stream [format "standard_cell_area_um2 %.0f" [flow_logic_area_um2]]
close $stream
report_checks -path_delay min -group_path_count 1 -format end >> $summary
set stream [open $summary]
puts [read $stream]
close $stream

write_db $flow_build/hold.odb
