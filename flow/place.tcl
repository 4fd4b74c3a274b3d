# Skagit-QM placement: global placement, electrical repair, legal placement, first timing
source flow/common.tcl
set_thread_count [flow_threads]

flow_read_views slow
read_db $flow_build/pdn.odb
flow_read_sdc flow/func.sdc
flow_check_setup
flow_check_macros
flow_check_supplies

# Wire parasitics of the kit's flow, per layer
source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer

# No pads or clock-gate cells from the mapper or the repairs
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# The TDO register sits at its pad: the falling edge of tck through the pad,
# its clock to output and the pad into 3 pF leave no room for wire.
set tdo_pad [flow_port_pad tdo]
set tdo_net [[$tdo_pad findITerm c2p] getNet]
set tdo_register ""
foreach iterm [$tdo_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set tdo_register [$iterm getInst]
  }
}
if {$tdo_register eq "" || ![string match sg13g2_dfr* [[$tdo_register getMaster] getName]]} {
  flow_fail "the tdo pad is not driven by a register"
}
set pad_box [$tdo_pad getBBox]
set core [[ord::get_db_block] getCoreArea]
$tdo_register setLocation [expr {max([$core xMin], ([$pad_box xMin] + [$pad_box xMax]) / 2)}] \
  [expr {[$core yMax] - 2 * [[$tdo_register getMaster] getHeight]}]

estimate_parasitics -placement
flow_repair_design

# New buffers join the supply nets
global_connect

detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
flow_check_supplies

# Timing at the slow corner, functional mode
estimate_parasitics -placement
set report $flow_build/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set cells 0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {[flow_is_logic $inst]} {
    incr cells
  } elseif {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - $keepout_um ** 2}]
set summary $flow_build/place.rpt
set stream [open $summary w]
puts $stream [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream [format "standard_cells %d" $cells]
puts $stream [format "standard_cell_area_um2 %.0f" [flow_logic_area_um2]]
puts $stream [format "utilization_pct %.1f" [expr {100.0 * ([flow_logic_area_um2] + $macro_area) / $core_area}]]
close $stream
report_checks -path_delay max -group_path_count 1 -format end >> $summary
set stream [open $summary]
puts [read $stream]
close $stream

# Picture of the placed design
set picture {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  save_image -width 1400 build/flow/place.png
}
gui::show $picture false

write_db $flow_build/place.odb
