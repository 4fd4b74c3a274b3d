# Holds the placed design and the flow's settings to the floorplan and scan targets
source flow/common.tcl

set placed [expr {[info exists ::env(FLOOR_CHECK_DB)] ? $::env(FLOOR_CHECK_DB) : "$flow_build/place.odb"}]
set floorplanned $flow_build/floorplan.odb
foreach path [list $placed $floorplanned] {
  if {![file exists $path]} {
    flow_fail "no $path"
  }
}
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# A test case may spoil the design before it is checked
if {[info exists ::env(FLOOR_CHECK_CASE)]} {
  source $::env(FLOOR_CHECK_CASE)
}

set failures 0
proc judge {ok label detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $label $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc macro_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  return $area
}

proc logic_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set keepout_area [expr {($keepout_um * $dbu) ** 2}]

# Utilization at the floorplan: cells and macros over the core less the keep-out
set first [odb::dbDatabase_create]
odb::read_db $first $floorplanned
set first_block [[$first getChip] getBlock]
set first_core [$first_block getCoreArea]
set utilization [expr {([logic_area $first_block] + [macro_area $first_block]) /
  (double([$first_core dx]) * [$first_core dy] - $keepout_area)}]
judge [expr {abs($utilization - $target_utilization) <= 0.02}] utilization \
  [format "%.1f%% at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
set placed_utilization [expr {([logic_area $block] + [macro_area $block]) / ($core_area - $keepout_area)}]
puts [format "     %-22s %.1f%% in [file tail $placed]" "" [expr {100 * $placed_utilization}]]

# Outline: 1.4 times as tall as wide
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
judge [expr {abs($aspect - $die_aspect) < 0.005}] outline \
  [format "die %.0f x %.0f um, height / width %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# Keep-out: its corner of the core, no cells or rows, and blocked on every signal layer
lassign [flow_keepout] kx0 ky0 kx1 ky1
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend intruders [$inst getName]
  }
}
judge [expr {![llength $intruders]}] "keep-out cells" \
  [expr {[llength $intruders] ? "[llength $intruders] cells in the keep-out: [lrange $intruders 0 4]" : "none in the keep-out"}]

set rows {}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend rows [$row getName]
  }
}
judge [expr {![llength $rows]}] "keep-out rows" "[llength $rows] rows enter the keep-out"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set placement_blocked 1
  }
}
judge $placement_blocked "keep-out placement" "placement blockage over the keep-out"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $signal_layers {
  if {$layer ni $blocked_layers} {
    lappend open_layers $layer
  }
}
judge [expr {![llength $open_layers]}] "keep-out routing" \
  [expr {[llength $open_layers] ? "no routing blockage on $open_layers" : "blocked on $signal_layers"}]

# Shapes of any net below TopMetal1 inside the keep-out (grid, rails, wires)
proc box_layers {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$box getTechLayer] getName]]
}
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        foreach layer [box_layers $box] {
          if {$layer in $signal_layers} {
            incr shapes
            break
          }
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Routed wires, segment by segment. dbWire has no shape list in Tcl, so the
  # wire is decoded: each path sets a layer, and consecutive points on it
  # bound a segment.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
      set layer [[$decoder getLayer] getName]
      continue
    }
    if {$opcode ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
    lassign [$decoder getPoint] x y
    if {$layer in $signal_layers} {
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous px py
      if {min($x, $px) < $kx1 && max($x, $px) > $kx0 && min($y, $py) < $ky1 && max($y, $py) > $ky0} {
        incr shapes
      }
    }
    set previous [list $x $y]
  }
}
judge [expr {$shapes == 0}] "keep-out metal" "$shapes shapes on Metal1 to Metal5 inside the keep-out"

# Pads: count, sides, order, clocks in the middle, gaps at supply pads
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $pad_masters} {
    lappend pads $inst
  }
}
judge [expr {[llength $pads] == 73}] "pad count" "[llength $pads] pads"

proc pad_for {side entry} {
  if {[regexp {^(vdd|vss|iovdd|iovss)([0-9])$} $entry -> kind index]} {
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $::supply_masters $kind] &&
          [string match "*_${kind}_$side$index" [$inst getName]]} {
        return $inst
      }
    }
    return ""
  }
  set bterm [$::block findBTerm $entry]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $::pad_masters} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pad_side {inst} {
  set box [$inst getBBox]
  set core [$::block getCoreArea]
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  return core
}

proc along {side inst} {
  set box [$inst getBBox]
  return [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
}

dict for {side entries} $pad_sides {
  set found {}
  set misplaced {}
  foreach entry $entries {
    set inst [pad_for $side $entry]
    if {$inst eq ""} {
      lappend misplaced "$entry (no pad)"
      continue
    }
    if {[pad_side $inst] ne $side} {
      lappend misplaced "$entry ([pad_side $inst])"
    }
    lappend found [list [along $side $inst] $entry $inst]
  }
  judge [expr {![llength $misplaced]}] "pads $side" \
    [expr {[llength $misplaced] ? "off their side: $misplaced" : "[llength $entries] pads on the $side side"}]

  set order [lmap item [lsort -integer -index 0 $found] {lindex $item 1}]
  judge [expr {$order eq [lmap item $found {lindex $item 1}]}] "pad order $side" \
    [expr {$order eq [lmap item $found {lindex $item 1}] ? "as specified" : "found $order"}]

  # Every pad next to a supply pad keeps a gap for an I/O filler
  set sorted [lsort -integer -index 0 $found]
  set abutting {}
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set left [lindex $sorted $i-1 2]
    set right [lindex $sorted $i 2]
    set supply [expr {[[$left getMaster] getName] in [dict values $supply_masters] ||
      [[$right getMaster] getName] in [dict values $supply_masters]}]
    set gap [expr {[along $side $right] - [along $side $left] - [[$left getMaster] getWidth]}]
    if {$supply && $gap < $dbu} {
      lappend abutting "[$left getName]/[$right getName]"
    }
  }
  judge [expr {![llength $abutting]}] "pad gaps $side" \
    [expr {[llength $abutting] ? "supply pads abut: $abutting" : "a filler beside every supply pad"}]
}

foreach {side clock} {west ing_clk east eg_clk} {
  set entries [dict get $pad_sides $side]
  set position [lsearch $entries $clock]
  set middle [expr {([llength $entries] - 1) / 2.0}]
  judge [expr {abs($position - $middle) <= 0.5}] "$clock pad" "position $position of [llength $entries] on the $side side"
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set east_signal 0
set beyond_keepout 0
foreach entry [dict get $pad_sides north] {
  set inst [pad_for north $entry]
  if {$inst eq ""} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ni [dict values $supply_masters] && [$box xMax] > $middle} {
    incr east_signal
  }
  if {[$box xMax] > $kx0} {
    incr beyond_keepout
  }
}
judge [expr {$east_signal == 0}] "north signal pads" "$east_signal signal pads east of the middle of the side"
judge [expr {$beyond_keepout == 0}] "north pads" "$beyond_keepout pads reach east of the keep-out's west edge"

# The TDO register beside its pad
set tdo_pad [pad_for north tdo]
set tdo_register ""
foreach iterm [[[$tdo_pad findITerm c2p] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tdo_register [$iterm getInst]
  }
}
if {$tdo_register eq ""} {
  judge 0 "tdo register" "nothing drives the tdo pad"
} else {
  set pad_box [$tdo_pad getBBox]
  set register_box [$tdo_register getBBox]
  set distance [expr {(abs(([$register_box xMin] + [$register_box xMax]) / 2 - ([$pad_box xMin] + [$pad_box xMax]) / 2)
    + [$pad_box yMin] - [$register_box yMax]) / double($dbu)}]
  set allowed [expr {([$pad_box yMin] - [$core yMax]) / double($dbu) + 20.0}]
  judge [expr {$distance <= $allowed}] "tdo register" \
    [format "%s is %.0f um from its pad, at most %.0f" [[$tdo_register getMaster] getName] $distance $allowed]
}

# Macros: R0 or MX, and their pin edge (bottom in R0, top in MX) facing a
# free channel of the minimum width
set channel [expr {round($macro_channel_min_um * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    judge 0 "macro orientation" "$name is $orient"
    continue
  }
  set box [$inst getBBox]
  if {$orient eq "R0"} {
    set strip [list [$box xMin] [expr {[$box yMin] - $channel}] [$box xMax] [$box yMin]]
  } else {
    set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $channel}]]
  }
  set blocked [expr {[lindex $strip 1] < [$core yMin] || [lindex $strip 3] > [$core yMax]}]
  foreach other [$block getInsts] {
    if {$other ne $inst && [[$other getMaster] isBlock] && [overlaps [$other getBBox] {*}$strip]} {
      set blocked 1
    }
  }
  lassign $strip sx0 sy0 sx1 sy1
  if {$sx1 > $kx0 && $sx0 < $kx1 && $sy1 > $ky0 && $sy0 < $ky1} {
    set blocked 1
  }
  judge [expr {!$blocked}] "macro channel" "$name $orient, pins face [expr {$blocked ? "no free channel" : "a channel of at least $macro_channel_min_um um"}]"
}

# Signal layers: the flow's settings, and no signal shape above Metal5 (ports
# at the bond pads aside)
judge [expr {$route_max_layer eq "Metal5" && $route_min_layer in $signal_layers}] "routing layers" \
  "signals on $route_min_layer to $route_max_layer"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT] && $layer ni $signal_layers} {
      incr high
    }
  }
}
judge [expr {$high == 0}] "signal wires" "$high signal shapes above Metal5"

# The next scan flop on a chain net, through buffers and delay cells that
# timing repair may have put in front of its SCD pin. A chain's first flop
# can sit behind the functional hold cells of its scan input and the
# chain-head delay cells, more than eight on run route-s, so the search goes up
# to 32 cells deep.
set scan_search_depth 32
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  if {$depth >= $::scan_search_depth} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set next [scan_successor [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc reaches_scan_output {net chain {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "u_pads.u_scan_out$chain" && [[$iterm getMTerm] getName] eq "A"} {
      return 1
    }
    if {$depth < $::scan_search_depth && [$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] &&
        [reaches_scan_output [[$inst findITerm X] getNet] $chain [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# Scan: four chains from ing_data[3:0] to eg_data[3:0], judged on the
# latest database that has them (scan insertion comes after placement)
set scan_path ""
foreach stage {final route scan_hold hold cts dft} {
  if {[file exists $flow_build/$stage.odb]} {
    set scan_path $flow_build/$stage.odb
    break
  }
}
if {$scan_path eq ""} {
  puts [format "%-4s %-22s %s" "--" "scan chains" "no database after scan insertion yet, so no chain is judged"]
} else {
  set scan_db [odb::dbDatabase_create]
  odb::read_db $scan_db $scan_path
  set scan_block [[$scan_db getChip] getBlock]
  if {[info exists ::env(FLOOR_CHECK_SCAN_CASE)]} {
    source $::env(FLOOR_CHECK_SCAN_CASE)
  }
  set scan_flops {}
  foreach inst [$scan_block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
    }
  }
  set lengths {}
  set visited 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set pad [$scan_block findInst "u_pads.u_pad_ing_data_$chain"]
    set net [[$pad findITerm p2c] getNet]
    set length 0
    while {1} {
      set next [scan_successor $net]
      if {$next eq "" || $length > [llength $scan_flops]} break
      incr length
      set net [[$next findITerm Q] getNet]
    }
    lappend lengths $length
    incr visited $length
    set ends_at_output [reaches_scan_output $net $chain]
    judge $ends_at_output "scan chain $chain" "ing_data\[$chain\] through $length flops to [expr {$ends_at_output ? "u_scan_out$chain" : "no scan output"}] in [file tail $scan_path]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  judge [expr {$visited == [llength $scan_flops] && $spread <= 1}] "scan chains" \
    "lengths $lengths for [llength $scan_flops] scan flops"

  # Scan enables: the functional and BIST constraints leave the scan-data
  # pins untimed because every flop's SCE comes from scan_en, which those
  # modes hold at 0. Each SCE is traced back through buffers and delay cells
  # to the pad.
  set enable_net [[[$scan_block findInst u_pads.u_pad_scan_en] findITerm p2c] getNet]
  set stray {}
  foreach flop $scan_flops {
    set net [[$flop findITerm SCE] getNet]
    for {set step 0} {$net ne "NULL" && $net ne $enable_net && $step < $::scan_search_depth} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        set net "NULL"
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$net ne $enable_net} {
      lappend stray [$flop getName]
    }
  }
  judge [expr {[llength $scan_flops] > 0 && ![llength $stray]}] "scan enables" \
    "[expr {[llength $scan_flops] - [llength $stray]}] of [llength $scan_flops] scan flops take SCE from scan_en through buffers and delay cells[expr {[llength $stray] ? ", not [lindex $stray 0]" : ""}]"
}

if {$failures} {
  flow_fail "$failures floorplan checks failed"
}
puts "floorplan checks passed"
