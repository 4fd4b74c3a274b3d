# Skagit-QM hold repair in scan mode, at the fast corner with slow-corner setup kept
source flow/common.tcl
source flow/corners.tcl
set_thread_count [flow_threads]

flow_read_corners
read_db $flow_build/hold.odb
set ::clock_tree_built 1
flow_read_sdc flow/scan.sdc

set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]

estimate_parasitics -placement
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before repair: hold %.3f ns" $hold_before]

# In scan mode clk_core reaches the ingress and egress registers through the
# test-mode muxes, ahead of the core's gated branches, and the chains cross
# between them. Functional timing cuts those crossings, so shift and capture
# get their own hold repair here. The same margin as in the functional mode.
repair_timing -hold -hold_margin 0.05 -setup_margin 0.8 -max_buffer_percent 25
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
flow_check_supplies

estimate_parasitics -placement
set report $flow_build/scan_hold_timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report
report_clock_skew >> $report

set buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr buffers
  }
}
set summary $flow_build/scan_hold.rpt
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

write_db $flow_build/scan_hold.odb
