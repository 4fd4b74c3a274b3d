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

# Chain heads. Each scan input reaches its chain's first flop from the pad,
# and that flop sits behind the ingress clock's gates. Delay cells go ahead
# of each first flop's scan input until its hold slack here is 0.3 ns. The
# same wire is timed in the functional modes, launched 4.5 ns after ing_clk,
# and there it has room for about twelve delay cells at the slow corner:
# with a target of 1.0 ns here (run v1) the head delays and the ingress
# data bit's hold cells came to fifteen, and func setup missed by 1.767 ns
# at sign-off, where scan hold had 1.48 ns to spare. The route stage's ECO
# round reads both on the extracted wires.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stream [open $flow_build/scan_chains.txt]
set chain_lines [split [read $stream] \n]
close $stream
set head_delays 0
for {set line 0} {$line < [llength $chain_lines]} {incr line} {
  if {![regexp {^chain (\d+) } [lindex $chain_lines $line] -> chain]} continue
  set head [string trim [lindex $chain_lines [expr {$line + 1}]]]
  set flop [$block findInst $head]
  if {$flop eq "NULL"} {
    flow_fail "no first flop $head on chain $chain"
  }
  set pin [get_pins "$head/SCD"]
  lassign [$flop getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set step 0} {$step < 8 && [get_property $pin slack_min] < 0.3} {incr step} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
      -buffer_name scan_head_delay_${chain}_$step -net_name scan_head_delay_${chain}_${step}_net
    estimate_parasitics -placement
    incr head_delays
  }
  puts [format "chain %d head %s: %d delay cells, hold slack %.3f ns" $chain $head $step [get_property $pin slack_min]]
}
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
puts $stream "chain_head_delays $head_delays"
puts $stream [format "standard_cell_area_um2 %.0f" [flow_logic_area_um2]]
close $stream
report_checks -path_delay min -group_path_count 1 -format end >> $summary
set stream [open $summary]
puts [read $stream]
close $stream

write_db $flow_build/scan_hold.odb
