# Skagit-QM scan: scan flops, four chains stitched by placement, shared ties, legalization
source flow/common.tcl
set_thread_count [flow_threads]

flow_read_views slow
read_db $flow_build/spread.odb
flow_read_sdc flow/func.sdc

# The flow's sessions leave scan_en free, so that its net is buffered like any
# other and the shift paths (Q to SCD) are timed and get hold repair.
# Sign-off's functional modes hold it at 0.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]

source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]

proc is_register {inst} {
  return [string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# TAP and IJTAG registers: everything clocked from the tck pad, through
# buffers and inverters, stays off the chains
set tck_registers {}
set front [list [[[flow_port_pad tck] findITerm p2c] getNet]]
set seen {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend tck_registers [$inst getName]
      }
    } elseif {[[$inst getMaster] isCore]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}
puts "registers on tck: [llength $tck_registers]"

# Ingress registers: everything clocked from the ing_clk pad through its
# clock mux, buffers and inverters. Each chain begins at one of them.
set ingress_registers {}
set front [list [[[flow_port_pad ing_clk] findITerm p2c] getNet]]
set seen {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend ingress_registers [$inst getName]
      }
    } elseif {[[$inst getMaster] isCore]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
}
puts "registers on ing_clk: [llength $ingress_registers]"

set scan_enable [[[flow_port_pad scan_en] findITerm p2c] getNet]

# Scan flops in place of the plain ones, same name, place and connections
set scan_master [dict create \
  sg13g2_dfrbpq_1 [$db findMaster sg13g2_sdfrbpq_1] \
  sg13g2_dfrbpq_2 [$db findMaster sg13g2_sdfrbpq_2]]
set scan_flops {}
foreach inst [$block getInsts] {
  if {![is_register $inst] || [$inst getName] in $tck_registers} continue
  set name [$inst getName]
  set master [dict get $scan_master [[$inst getMaster] getName]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  lappend scan_flops $flop
}
puts "scan flops: [llength $scan_flops]"

# Every synchroniser's first stage is followed on its chain by its second
# stage, so no chain ends on a first stage and no first stage feeds a
# register other than its own second stage.
set second_of {}
set seconds {}
foreach flop $scan_flops {
  if {![string match {*.stage1$*} [$flop getName]]} continue
  set next {}
  foreach iterm [[pin_net $flop Q] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    flow_fail "[$flop getName] feeds [llength $next] scan flops, not one second stage"
  }
  dict set second_of [$flop getName] [lindex $next 0]
  lappend seconds [[lindex $next 0] getName]
}

# Chain heads. Chain i begins at the ingress register nearest the ing_data[i]
# pad, so that the scan input's path stays inside ing_clk in the functional
# mode, on a short wire. On route-s chain 3 began at a core register 1.4 mm
# north of its pad, and that path read -2.439 ns at the slow corner as an
# ingress crossing. Synchroniser stages are not heads.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set heads {}
set head_names {}
for {set chain 0} {$chain < 4} {incr chain} {
  set pad_box [[flow_port_pad "ing_data\[$chain\]"] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach flop $scan_flops {
    set name [$flop getName]
    if {$name ni $ingress_registers || $name in $seconds || $name in $head_names
        || [dict exists $second_of $name]} continue
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    flow_fail "no ingress register left to begin chain $chain"
  }
  lappend heads $best
  lappend head_names [$best getName]
  puts [format "chain %d head %s, %.0f um from ing_data\[%d\]" $chain [$best getName] \
    [expr {$best_distance / double($dbu)}] $chain]
}

# Units to order: single flops, and first and second stages as pairs
set units {}
foreach flop $scan_flops {
  set name [$flop getName]
  if {$name in $seconds || $name in $head_names} continue
  set members [list $flop]
  if {[dict exists $second_of $name]} {
    lappend members [dict get $second_of $name]
  }
  lassign [$flop getLocation] x y
  lappend units [list $x $y $members]
}
puts "synchroniser pairs kept together: [dict size $second_of]"

# Four bands from south to north, as equal in flops as the pairs allow; each
# band is one flop short of its chain, whose head comes first
set total [llength $scan_flops]
set units [lsort -integer -index 1 $units]
set bands {}
set band {}
set count 0
set chain 0
set target [expr {($total + 3 - $chain) / 4 - 1}]
set held {}
foreach unit $units {
  set size [llength [lindex $unit 2]]
  if {$chain < 3 && $count + $size > $target} {
    # A pair would overshoot by one: the next single flop closes the band
    lappend held $unit
    continue
  }
  lappend band $unit
  incr count $size
  if {$chain < 3 && $count == $target} {
    lappend bands $band
    incr chain
    set band $held
    set held {}
    set count 0
    foreach item $band {
      incr count [llength [lindex $item 2]]
    }
    set target [expr {($total + 3 - $chain) / 4 - 1}]
  }
}
lappend bands [concat $band $held]

# Within a band, columns from west to east, up and down in turn, so that
# each chain runs from the ingress side and ends near the egress pads
set column_width [expr {round(40.0 * $dbu)}]
set core [$block getCoreArea]
set chains {}
foreach band $bands head $heads {
  set keyed {}
  foreach unit $band {
    lassign $unit x y members
    set column [expr {($x - [$core xMin]) / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $members]
  }
  set order [list $head]
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $unit 2]
  }
  lappend chains $order
}

# Stitch: chain i from the ing_data[i] pad to u_pads.u_scan_out<i>
set scan_outputs {}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set previous [[[flow_port_pad "ing_data\[$chain\]"] findITerm p2c] getNet]
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SCD] connect $previous
    set previous [pin_net $flop Q]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm Q] connect $previous
    }
  }
  set last [lindex $chains $chain end]
  if {[string match {*.stage1$*} [$last getName]]} {
    flow_fail "chain $chain ends on the synchroniser stage [$last getName]"
  }

  # The output buffer's input was tied low in RTL: its tie cell goes
  set output [$block findInst u_pads.u_scan_out$chain]
  if {$output eq "NULL"} {
    flow_fail "no u_pads.u_scan_out$chain"
  }
  set input [$output findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[[$tie getMaster] getName] ni [list [lindex $tie_low 0] [lindex $tie_high 0]]} {
      flow_fail "u_scan_out$chain was driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  lappend lengths [llength [lindex $chains $chain]]
}
puts "scan chains: $lengths"

# Chain order as stitched; the clock tree stage reorders it by clock leaf
set stream [open $flow_build/scan_chains_dft.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
  puts $stream "chain $chain [llength [lindex $chains $chain]] ing_data\[$chain\] u_pads.u_scan_out$chain"
  foreach flop [lindex $chains $chain] {
    puts $stream "  [$flop getName]"
  }
}
close $stream

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ties: every constant pin had its own tie cell. Pins are shared out, eight
# to a cell (Liberty's fanout limit) and within 100 um of the first, in rows
# of 30 um swept in turn, so a cell's pins lie close together.
set row_band [expr {round(30.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set tie_reach [expr {round(100.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set ties_before 0
set ties_after 0
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set pins {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell} continue
    set net [pin_net $inst $pin]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lappend cells $inst
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [pin_point $iterm] x y
      set row [expr {$y / $row_band}]
      lappend pins [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
    }
  }
  incr ties_before [llength $cells]
  foreach inst $cells {
    set net [pin_net $inst $pin]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set pins [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  set groups {}
  set group {}
  foreach item $pins {
    lassign [pin_point [lindex $item 2]] x y
    if {[llength $group]} {
      lassign [pin_point [lindex $group 0 2]] first_x first_y
      if {[llength $group] == 8 || abs($x - $first_x) + abs($y - $first_y) > $tie_reach} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $item
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set master [$db findMaster $cell]
  set index 0
  foreach group $groups {
    set name "shared_${cell}_$index"
    incr index
    set net [odb::dbNet_create $block ${name}_net]
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm $pin] connect $net
    set xs {}
    set ys {}
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm connect $net
      lassign [pin_point $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    $inst setLocation [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
      [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $inst setPlacementStatus PLACED
    incr ties_after
  }
}
puts "tie cells: $ties_before before sharing, $ties_after after"

# New cells join the supply nets, then legal places and electrical repair
global_connect
detailed_placement
estimate_parasitics -placement
flow_repair_design
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
flow_check_supplies

estimate_parasitics -placement
set summary $flow_build/dft.rpt
set stream [open $summary w]
puts $stream "scan_flops [llength $scan_flops]"
puts $stream "chain_lengths {$lengths}"
puts $stream "tie_cells $ties_after"
puts $stream [format "wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "standard_cell_area_um2 %.0f" [flow_logic_area_um2]]
close $stream
report_checks -path_delay max -group_path_count 1 -format end >> $summary
set stream [open $summary]
puts [read $stream]
close $stream

write_db $flow_build/dft.odb
