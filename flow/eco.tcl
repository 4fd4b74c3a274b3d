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

# SRAM pins on long wires. The SRAMs' outputs may drive 64 fF and their
# inputs take 0.595 ns of slew (1 ns on the BIST enables) at the slow corner.
# Their pins sit on the macro column's edges, and a repair buffer ends up
# beside its sinks: on full-4's rerouted design ctx_tail's A_DOUT[49] drove
# 290 um of wire to a sg13g2_buf_8 at the column's edge (96 fF at sign-off),
# and the BIST enables of u_free and u_link reached 1.73 ns. An output pin
# whose extracted net is over the given capacitance (pF) gets a sg13g2_buf_4
# 5 um outside the macro's nearest edge, which takes the pin's loads; an
# input pin over the given slew (ns) gets a sg13g2_buf_2 there, which drives
# the pin alone. The long net keeps its extracted wire capacitance as a load,
# so that the repairs below see it. Returns {outputs inputs}.
proc eco_buffer_sram_pins {prefix cap_limit slew_limit} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set output_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set input_buffer [[ord::get_db] findMaster sg13g2_buf_2]
  set jobs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      if {[$iterm isOutputSignal]} {
        if {![llength [net_sinks $net]]} continue
        set sta_net [$pin net]
        set cap [$sta_net capacitance $scene max]
        if {$cap > $cap_limit * 1e-12} {
          lappend jobs [list output $inst $iterm [$sta_net wire_capacitance $scene max]]
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [net_driver $net]
        if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $slew_limit} {
          set sta_net [$pin net]
          lappend jobs [list input $inst $iterm [$sta_net wire_capacitance $scene max]]
        }
      }
    }
  }
  set outputs 0
  set inputs 0
  set index 0
  foreach job $jobs {
    lassign $job kind inst iterm wire_cap
    set net [$iterm getNet]
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set gap [expr {5 * $dbu}]
    set sides [list \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap - 4 * $dbu}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]] \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap - 4 * $dbu}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] -> x y
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block [expr {$kind eq "output" ? $output_buffer : $input_buffer}] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "${name}_net"]
    if {$kind eq "output"} {
      set loads [net_sinks $net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      foreach load $loads {
        $load disconnect
        $load connect $driven
      }
      set long_net $driven
      incr outputs
    } else {
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $driven
      $iterm connect $driven
      set long_net $net
      incr inputs
    }
    set_load [expr {$wire_cap * 1e12}] [get_nets [$long_net getName]]
    incr index
  }
  return [list $outputs $inputs]
}

# Sign-off holds the registers on a clock's port paths to within 0.5 ns of
# their mean clock arrival. The clock tree stage lifts early leaves on the
# global route's arrivals, which misorder leaves by a few tenths of a
# nanosecond; on full-4's extracted wires u_ingress.beat_sof and beat_valid,
# each alone on its leaf, arrived 0.59 ns before the mean of the ingress
# port registers. Here the arrivals are read on the extracted wires. The
# registers whose data input is reached from the given input ports (through
# buffers, hold cells and logic, not through a scan input) are collected;
# those more than the given margin (ns) before their mean get delay cells
# (each counted at the given step, ns, at the slow corner) and a sg13g2_buf_4
# ahead of their clock pins, so that the last stage drives the pin with a
# sharp edge. Returns the number of registers lifted.
proc eco_lift_port_registers {patterns margin step} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [flow_port_registers $patterns] {
    dict set registers [$inst getName] $inst
  }
  if {![dict size $registers]} {
    flow_fail "port lift: no registers behind $patterns"
  }
  set arrivals {}
  dict for {name inst} $registers {
    set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      flow_fail "port lift: no clock arrival at $name"
    }
    dict set arrivals $name $arrival
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "port registers: %d behind %s, mean clock arrival %.3f ns" [llength $values] $patterns $mean]
  set early {}
  dict for {name arrival} $arrivals {
    set short [expr {$mean - $arrival}]
    if {$short <= $margin} continue
    set inst [dict get $registers $name]
    set net [[$inst findITerm CLK] getNet]
    set count [expr {max(1, round(($short - 0.1) / $step))}]
    dict lappend early "[$net getName] $count" $inst
    puts [format "port registers: %s %.3f ns, %.3f before the mean, %d delay cells" $name $arrival $short $count]
  }
  set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set lifted 0
  set chains 0
  dict for {key insts} $early {
    lassign $key name count
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set source [$block findNet $name]
    for {set stage 0} {$stage <= $count} {incr stage} {
      set cell_name "clock_eco_lift_${chains}_$stage"
      set cell [odb::dbInst_create $block [expr {$stage < $count ? $delay_cell : $leaf_buffer}] $cell_name]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $source
      set source [odb::dbNet_create $block ${cell_name}_net]
      $source setSigType CLOCK
      [$cell findITerm X] connect $source
    }
    foreach inst $insts {
      set clock_pin [$inst findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $source
      incr lifted
    }
    incr chains
  }
  return $lifted
}

# Worst slack over every endpoint but the given ports. The tdo output's
# setup is set by the tck pad, the TDO register's clock to output and the
# tdo pad, which no repair here changes, and as the worst setup slack it
# would hide every other change in the comparison below.
# Pins over their capacitance and slew limits, with the limits of this
# session (the kit's Liberty, 0.3 pF and 1 ns).
proc eco_electrical_misses {} {
  return [list [sta::max_capacitance_violation_count] [sta::max_slew_violation_count]]
}

proc eco_port_slack {min_max port} {
  set path_end [lindex [find_timing_paths -path_delay $min_max -to [get_ports $port]] 0]
  if {$path_end eq ""} {
    flow_fail "no timing path to $port"
  }
  return [get_property $path_end slack]
}

proc eco_worst_slack_but {min_max ports} {
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [get_property $path_end endpoint]] ni $ports} {
      return [get_property $path_end slack]
    }
  }
  flow_fail "no timing path to any endpoint but $ports"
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

# The reset's removal at the core's reset synchroniser. In scan mode the
# tester drives rst_n against clk_core and sign-off times its recovery and
# removal at every flop it resets; in the functional mode it is an
# asynchronous input with no hold check. It reaches the synchroniser's two
# flops in both modes through the same cells, and on full-4's rerouted
# design their scan-mode removal missed by 0.077 ns at the fast corner,
# which this session did not see. Here the check is restored from rst_n,
# 0.15 ns early for the reroute that follows, so that hold repair covers it.
# Its other endpoints are in other clocks' domains (the egress side, whose
# hold is left out below, and tck's) and keep the exception.
unset_path_exceptions -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] -to [get_clocks {ing_clk tck}]
set_input_delay -clock clk_core -min -0.15 [get_ports rst_n]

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
set inner_before [eco_worst_slack_but max {tdo}]
set tdo_before [eco_port_slack max tdo]
lassign [eco_electrical_misses] cap_before slew_before
puts [format "routed: setup %.3f ns (%.3f ns but tdo), hold %.3f ns" $setup_before $inner_before $hold_before]

set summary $flow_build/eco.rpt
set stream [open $summary w]
puts $stream [format "routed_setup_wns_ns %.3f" $setup_before]
puts $stream [format "routed_setup_wns_but_tdo_ns %.3f" $inner_before]
puts $stream [format "routed_tdo_setup_ns %.3f" $tdo_before]
puts $stream [format "routed_hold_wns_ns %.3f" $hold_before]
puts $stream "routed_capacitance_misses $cap_before"
puts $stream "routed_slew_misses $slew_before"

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
lassign [eco_buffer_sram_pins sram_pin 0.040 0.4] sram_outputs sram_inputs
puts "SRAM pins: $sram_outputs outputs and $sram_inputs inputs buffered"
puts $stream "sram_outputs_buffered $sram_outputs"
puts $stream "sram_inputs_buffered $sram_inputs"
set smaller [flow_size_ungated_clock_buffers [sta::find_scene slow] 0.030 0.080]
puts "ungated clock buffers: $smaller made smaller"
puts $stream "ungated_clock_buffers_smaller $smaller"
set far [flow_twin_far_sinks clock_eco_far 0.13 150]
set lifted [eco_lift_port_registers {ing_valid ing_sof ing_data[*]} 0.3 0.55]
lassign [flow_strengthen_clock_drivers clock_eco_buffer 0.2] upsized beside
set twins [flow_twin_clock_drivers clock_eco_twin]
puts "clock drivers: $upsized upsized, $beside buffered, $twins twinned, $far twinned for far sinks"
puts "port registers: $lifted lifted"
puts $stream "clock_far_twins $far"
puts $stream "port_registers_lifted $lifted"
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
#
# The electrical repair keeps no margin. With margins of 20% (run eco-1)
# it buffered nets whose new wires the timer did not know, and one of its
# sg13g2_buf_1 came to drive 0.26 pF with 1.35 ns of slew once routed.
set_max_transition 1.0 [current_design]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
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
set inner_after [eco_worst_slack_but max {tdo}]
set tdo_after [eco_port_slack max tdo]
lassign [eco_electrical_misses] cap_after slew_after
puts $stream "cells_changed [llength $changed]"
puts $stream "nets_rerouted $rerouted"
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antenna_violations"
puts $stream [format "setup_wns_ns %.3f" $setup_after]
puts $stream [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "setup_wns_but_tdo_ns %.3f" $inner_after]
puts $stream [format "tdo_setup_ns %.3f" $tdo_after]
puts $stream [format "hold_wns_ns %.3f" $hold_after]
puts $stream "capacitance_misses $cap_after"
puts $stream "slew_misses $slew_after"
puts $stream [format "hold_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# The rerouted design is kept only if it is clean and its timing is no
# worse than the routed design's: setup at every endpoint but tdo and hold
# each at least the routed design's slack where that was negative, or at
# least zero, tdo within 5 ps of its routed slack, and no more pins over
# their capacitance and slew limits (on this session's extraction). The whole-design
# reroute made setup worse on route-2 (-1.121 to -1.972 ns) and route-b
# (-0.351 to -1.083 ns). On full-4 the rule was that the worse of setup
# and hold improve; tdo's -0.124 ns, which nothing here changes, was the
# worse both times, so the rerouted design (its capacitance and slew
# repairs included) was dropped.
if {$violations == 0 && $antenna_violations == 0 &&
    $inner_after >= min($inner_before, 0.0) && $hold_after >= min($hold_before, 0.0) &&
    $tdo_after >= $tdo_before - 0.005 && $cap_after + $slew_after <= $cap_before + $slew_before} {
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
