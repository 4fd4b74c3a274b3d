# Skagit-QM channel relief: soft blockages in the macro channels, global placement again
source flow/common.tcl
set_thread_count [flow_threads]

flow_read_views slow
read_db $flow_build/place.odb
flow_read_sdc flow/func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]

# The first placement packed the channels between the macros to about three
# quarters of their rows, with a third of all cell area, and global routing
# overflowed there: a channel's wires can leave only along it or through the
# gap beside the link RAM. Every channel keeps a band under the macro above
# it for the registers at that macro's pins, and the rest of it is blocked
# for the placer, which spreads that logic into the strips beside the column.
set pin_band [expr {round(25.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set blockages 0
foreach macro $macros {
  set box [$macro getBBox]
  # The highest macro top below this macro's span, or the core's bottom
  set floor [$core yMin]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] && [$other_box xMax] > [$box xMin] &&
        [$other_box xMin] < [$box xMax] && [$other_box yMax] > $floor} {
      set floor [$other_box yMax]
    }
  }
  set top [expr {[$box yMin] - $pin_band}]
  if {$top - $floor < round(5.0 * $dbu)} continue
  set blockage [odb::dbBlockage_create $block [$box xMin] $floor [$box xMax] $top]
  $blockage setSoft
  incr blockages
}
puts "channel blockages: $blockages"

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

# The TDO register goes back beside its pad, as in the placement stage
set tdo_pad [flow_port_pad tdo]
set tdo_register ""
foreach iterm [[[$tdo_pad findITerm c2p] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tdo_register [$iterm getInst]
  }
}
set pad_box [$tdo_pad getBBox]
$tdo_register setLocation [expr {max([$core xMin], ([$pad_box xMin] + [$pad_box xMax]) / 2)}] \
  [expr {[$core yMax] - 2 * [[$tdo_register getMaster] getHeight]}]

estimate_parasitics -placement
flow_repair_design
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
flow_check_supplies

# Cells left in the column's channels
set column_left [$core xMax]
set column_right [$core xMin]
foreach macro $macros {
  set column_left [expr {min($column_left, [[$macro getBBox] xMin])}]
  set column_right [expr {max($column_right, [[$macro getBBox] xMax])}]
}
set channel_area 0.0
foreach inst [$block getInsts] {
  if {![flow_is_logic $inst]} continue
  set box [$inst getBBox]
  if {[$box xMin] >= $column_left && [$box xMax] <= $column_right} {
    set channel_area [expr {$channel_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}

estimate_parasitics -placement
set summary $flow_build/spread.rpt
set stream [open $summary w]
puts $stream [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "channel_cell_area_um2 %.0f" $channel_area]
puts $stream [format "standard_cell_area_um2 %.0f" [flow_logic_area_um2]]
close $stream
set stream [open $summary]
puts [read $stream]
close $stream

write_db $flow_build/spread.odb
