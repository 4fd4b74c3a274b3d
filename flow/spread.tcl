# Skagit-QM channel relief: soft blockages in the macro channels, global placement again
source flow/common.tcl
source flow/clock_fix.tcl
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

# SRAM read capture at the pins. A macro output may drive 64 fF, and the
# read data leaves the macro late in the cycle, so each output's capture
# register goes in the band right at its pin. On full-4 the placer had drawn
# some of them hundreds of microns towards their loads, and 18 outputs drove
# up to 101.9 fF once routed. They are packed into the band's rows nearest
# their pins, held while the rest is placed again around them, and released
# once the placement is legal.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set captures {}
foreach macro $macros {
  set box [$macro getBBox]
  set targets {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    # Buffers that the first placement's repair put on the long wire go
    set buffered 1
    while {$buffered} {
      set buffered 0
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$load eq $iterm || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set driven [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        foreach sink [$driven getITerms] {
          $sink disconnect
          $sink connect $net
        }
        odb::dbNet_destroy $driven
        set buffered 1
        break
      }
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        lappend targets [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [$load getInst]]
      }
    }
  }
  if {![llength $targets]} continue

  # Band rows below the macro, nearest first, each with its next free x
  set band {}
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$box yMin] || [$row_box yMin] < [$box yMin] - $pin_band} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    lappend band [list [expr {[$box yMin] - [$row_box yMax]}] $row [$row_box xMin]]
  }
  set band [lsort -integer -index 0 $band]
  if {![llength $band]} {
    flow_fail "no rows in the band under [$macro getName]"
  }

  foreach target [lsort -integer -index 0 $targets] {
    lassign $target x inst
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach entry $band {
      lassign $entry distance row free
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set origin [$row_box xMin]
      set left [expr {max($free, $origin + (($x - $width / 2 - $origin) / $site) * $site)}]
      if {$left + $width > [$row_box xMax]} continue
      set cost [expr {abs($left + $width / 2 - $x) + $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $left]
      }
    }
    if {$best eq ""} {
      flow_fail "the band under [$macro getName] is full"
    }
    lassign $best cost row left
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend captures $inst
    set updated {}
    foreach entry $band {
      if {[lindex $entry 1] eq $row} {
        lset entry 2 [expr {$left + $width}]
      }
      lappend updated $entry
    }
    set band $updated
  }
}
puts "read capture registers at the SRAM pins: [llength $captures]"

# Ingress port registers in one group at the west edge, level with the
# ing_clk pad, so that one small clock structure of equal depth reaches
# them all (the clock tree stage builds it). Four rows of up to 100 um.
set pad_box [[flow_port_pad ing_clk] getBBox]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set west {}
foreach row $rows {
  set row_box [$row getBBox]
  if {[$row_box xMin] != [$core xMin]} continue
  lappend west [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pad_y)}] $row]
}
set west [lrange [lsort -integer -index 0 $west] 0 3]
set row_index 0
set free [expr {[$core xMin] + round(2.0 * $dbu)}]
set port_registers [flow_port_registers {ing_valid ing_sof ing_data[*]}]
foreach inst $port_registers {
  set width [[$inst getMaster] getWidth]
  if {$free + $width > [$core xMin] + round(100.0 * $dbu)} {
    incr row_index
    set free [expr {[$core xMin] + round(2.0 * $dbu)}]
  }
  set row [lindex $west $row_index 1]
  if {$row eq ""} {
    flow_fail "the ingress port registers do not fit in four rows at the west edge"
  }
  set site [[$row getSite] getWidth]
  set free [expr {[$core xMin] + (($free - [$core xMin] + $site - 1) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $free [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend captures $inst
  set free [expr {$free + $width}]
}
puts "ingress port registers at the west edge: [llength $port_registers]"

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
foreach inst $captures {
  $inst setPlacementStatus PLACED
}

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
