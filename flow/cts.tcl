# Skagit-QM clock tree: clk_core, ing_clk, eg_clk_div and tck trees, the TDO branch, setup repair
source flow/common.tcl
source flow/clock_fix.tcl
set_thread_count [flow_threads]

# One corner a session: with the fast corner loaded as well, the divided
# egress clock takes the slow corner's latency at the fast one, and repair
# would chase hold misses that do not exist. Hold is repaired in its own
# stage with the fast corner alone.
flow_read_views slow
read_db $flow_build/dft.odb
flow_read_sdc flow/func.sdc
flow_check_setup
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]

source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]

# Gates by side of the macro column. A gate whose registers lie on both sides
# had its subtree's nets cross the column, and on the run full-2 those nets
# came out up to 1.5 ns slower at global route than the tree builder's
# estimate, which left 1,563 hold and 231 setup misses there. Such a gate
# gets a twin on the same clock, enable and test enable for the registers on
# the other side, placed among them. A twin is a new sink on its parent's net,
# so the pass repeats up the tree until no gate drives both sides; the SRAMs,
# which stand in the column, count as the gate's own side.
set column_left 1e12
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_left [expr {min($column_left, [$box xMin])}]
    set column_right [expr {max($column_right, [$box xMax])}]
  }
}
set column_middle [expr {($column_left + $column_right) / 2}]
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gate_twins 0
for {set pass 0} {$pass < 6} {incr pass} {
  set split 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $gate_master} continue
    lassign [$inst getLocation] gate_x gate_y
    set home [expr {$gate_x < $column_middle}]
    set away {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {($x < $column_middle) != $home} {
        lappend away $iterm
      }
    }
    if {![llength $away]} continue
    set twin [odb::dbInst_create $block $gate_master "clock_gate_twin_$gate_twins"]
    foreach pin {CLK GATE SCE} {
      [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set driven [odb::dbNet_create $block "clock_gate_twin_${gate_twins}_net"]
    $driven setSigType CLOCK
    [$twin findITerm GCLK] connect $driven
    set xs {}
    set ys {}
    foreach iterm $away {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $driven
    }
    $twin setLocation [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
      [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $twin setPlacementStatus PLACED
    incr gate_twins
    incr split
  }
  if {!$split} break
}
if {$split} {
  flow_fail "gates still drive both sides of the macro column after $pass passes"
}
puts "gate twins across the macro column: $gate_twins"

# Gates at the side roots. At idle every clock gate is closed, and what
# still switches is the tree above the gates: on run r1 that ungated trunk
# (140 cells) took 1.80 of the 2.11 mW of standard-cell power at idle
# (make power-report, typical corner), because the core clock's top-level
# gates stood among their registers all over the core and the trunk had to
# reach each of them. Those gates are therefore placed together at the
# middle of their side's clock sinks, where the side's root buffer goes
# below, so that the long wires to their registers lie behind the gates.
# The ingress port gates are left to their own structure at the west edge
# further down.
proc clock_source_pad {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad] || [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm A0]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set core_pad [flow_port_pad clk_core]
set port_gate_names {}
foreach inst [flow_port_registers {ing_valid ing_sof ing_data[*]}] {
  set gate [flow_gate_above [[$inst findITerm CLK] getNet]]
  if {$gate ne ""} {
    dict set port_gate_names [$gate getName] 1
  }
}
set side_sinks {}
set side_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] ni {CLK}} continue
    if {[clock_source_pad [$iterm getNet]] ne $core_pad} continue
    lassign [$inst getLocation] x y
    set side [expr {$x < $column_middle ? "west" : "east"}]
    dict lappend side_sinks $side [list $x $y]
    if {$master eq $gate_master && ![dict exists $port_gate_names [$inst getName]]} {
      dict lappend side_gates $side $inst
    }
  }
}
# A gate at a side root is clocked up to about 2 ns ahead of the registers
# that drive its enable, and its enable wire grows by the distance moved. On
# run p1 clock_gate_twin_33, five repeaters from its enable logic in u_frag,
# was left with +0.124 ns of setup. A gate stays among its enable logic unless
# its enable's setup slack where it stands (ideal clocks), less 2 ns and
# 0.6 ns a millimetre of the move (a repeated wire at the slow corner), leaves
# 0.3 ns.
estimate_parasitics -placement
set root_gates 0
set kept_gates 0
dict for {side gates} $side_gates {
  set xs {}
  set ys {}
  foreach point [dict get $side_sinks $side] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set moved {}
  foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set move [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / 1e6}]
    set slack [get_property [get_pins [$gate getName]/GATE] slack_max]
    if {[string is double -strict $slack] && $slack - 2.0 - 0.6 * $move < 0.3} {
      puts [format "gate %s stays: enable slack %.2f ns, %.2f mm from the side root" [$gate getName] $slack $move]
      incr kept_gates
      continue
    }
    lappend moved $gate
  }
  foreach gate $moved {
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr root_gates
  }
  puts [format "gates at the %s side root (%.0f, %.0f um): %d of %d core clock sinks" $side \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $moved] [llength [dict get $side_sinks $side]]]
}
puts "gates kept among their enable logic: $kept_gates"
global_connect
detailed_placement
global_connect
detailed_placement

# Tree roots. The tree builder puts a net's first buffer at the middle of its
# sinks, so the clock pads (weak p2c outputs), the clock gates
# (sg13g2_slgcp_1) and the test-mode clock muxes drove up to 0.45 pF of wire
# to it, with 1.2 to 1.4 ns slews. Each gets a strong buffer beside it first,
# every gate with more than eight registers too: an inferred gate drove its
# subtree over 145 fF (0.77 ns, a late launch in the first sign-off run's
# worst path).
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set roots 0
proc drive_from_beside {iterm name {least 1}} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {$load ne $iterm && [$load isInputSignal]} {
      lappend loads $load
    }
  }
  if {[llength $loads] < $least} return
  set box [$inst getBBox]
  set x [expr {max([$::core xMin], min([$::core xMax] - 10000, ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$::core yMin], min([$::core yMax] - 10000, ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $::block $::root_master "clock_root_$name"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set driven [odb::dbNet_create $::block "clock_root_${name}_net"]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  incr ::roots
}
foreach port {clk_core ing_clk tck} {
  drive_from_beside [[flow_port_pad $port] findITerm p2c] $port
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    drive_from_beside [$inst findITerm GCLK] [regsub -all {[.\[\]]} $name _] 9
  } elseif {[string match *u_clk_*_mux.u_mux $name]} {
    drive_from_beside [$inst findITerm X] [regsub -all {[.\[\]]} $name _]
  }
}
puts "clock roots buffered: $roots"

# Core clock by side. The tree builder puts each level's buffer at the middle
# of its sinks, which for the core clock is the macro column: on run grt-1
# its upper buffers stood in the channels between the SRAMs, and their
# nets, detoured at global route, reached the leaves with up to 1.2 ns of
# slew. The core clock's root therefore drives one buffer on each side of the
# column, placed among that side's sinks, and the tree is built below each.
set side_roots 0
set core_root [$block findNet clock_root_clk_core_net]
set sides {}
foreach load [net_sinks $core_root] {
  set box [[$load getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend sides [expr {$x < $column_middle ? "west" : "east"}] $load
}
dict for {side loads} $sides {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set buffer [odb::dbInst_create $block $root_master "clock_side_$side"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $core_root
  set driven [odb::dbNet_create $block "clock_side_${side}_net"]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  puts "clock side $side: [llength $loads] sinks"
  incr side_roots
}
global_connect
detailed_placement

# Trees. Liberty's fanout limit of 8 holds on clock nets too, so leaf
# clusters take at most eight sinks. The trees get no non-default rule,
# because timing repair after a tree with one stops with ODB-0445.
# A buffer every 300 um on the trunks with sg13g2_buf_16 at the root: 100 um
# gave 0.5 ns more latency at the median register. The tree is built of
# sg13g2_buf_8, which the builder then balances as built. Given buf_4 to
# buf_16 it used buf_16 throughout (2,343 below the gates on run r1, four
# registers each), and sizing those down afterwards unbalanced the tree: by
# load to buf_4 and buf_8 it added 1.0 ns of latency and 0.7 ns of skew to
# run p1's tree (run sz-1), while buf_8 with buf_16 only over 100 fF added
# 0.06 ns of latency and saved 49,000 of the 110,000 um2 of clock buffers.
# Dummy loads are left out: the builder had put 342 on r1's tree, and without
# them run t-b's tree had 0.22 ns less skew on the global route's wires. The
# leaf lifts below balance what is measured.
clock_tree_synthesis \
  -balance_levels \
  -buf_list {sg13g2_buf_8} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 200 \
  -distance_between_buffers 300 \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none
puts "clock twins: [flow_twin_clock_drivers clock_twin]"

# Ingress port registers. Sign-off holds the registers on a clock's port
# paths to within 0.5 ns of their mean arrival. The tree builder gave
# u_ingress.beat_sof and beat_valid, each alone behind its own gate, two
# stages fewer than beat_data, and on full-4 they arrived 0.59 ns early.
# Every ingress port register is therefore clocked through one structure,
# built here by hand: one sg13g2_buf_8 feeds all their gates, and below each
# gate a sg13g2_buf_8 drives sg13g2_buf_4 leaves of at most eight registers,
# all placed with the registers at the west edge.
set port_registers [flow_port_registers {ing_valid ing_sof ing_data[*]}]
set port_gates {}
foreach inst $port_registers {
  set gate [flow_gate_above [[$inst findITerm CLK] getNet]]
  if {$gate eq ""} {
    flow_fail "ingress port register [$inst getName] has no clock gate above it"
  }
  dict lappend port_gates [$gate getName] $inst
}
set xs {}
set ys {}
foreach inst $port_registers {
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
set port_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set port_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
proc port_clock_cell {master name input} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $cell setLocation $::port_x $::port_y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$cell findITerm X] connect $output
  return $output
}

# The feed takes the place of the gate with the most port registers on its net
set reference ""
dict for {name insts} $port_gates {
  if {$reference eq "" || [llength $insts] > [llength [dict get $port_gates $reference]]} {
    set reference $name
  }
}
set feed [port_clock_cell sg13g2_buf_8 clock_port_feed   [[[$block findInst $reference] findITerm CLK] getNet]]

set leaves 0
dict for {name insts} $port_gates {
  set gate [$block findInst $name]
  set gate_clock [$gate findITerm CLK]
  $gate_clock disconnect
  $gate_clock connect $feed
  $gate setLocation $port_x $port_y

  # The registers leave the old branch, and buffers left without a load go
  foreach inst $insts {
    set old [[$inst findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    while {[llength [net_sinks $old]] == 0} {
      set driver [net_driver $old]
      if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set buffer [$driver getInst]
      set above [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      set old $above
    }
  }

  set branch [port_clock_cell sg13g2_buf_8 clock_port_branch_$leaves [[$gate findITerm GCLK] getNet]]
  set count [expr {([llength $insts] + 7) / 8}]
  set per_leaf [expr {([llength $insts] + $count - 1) / $count}]
  for {set first 0} {$first < [llength $insts]} {incr first $per_leaf} {
    set leaf [port_clock_cell sg13g2_buf_4 clock_port_leaf_$leaves $branch]
    foreach inst [lrange $insts $first [expr {$first + $per_leaf - 1}]] {
      [$inst findITerm CLK] connect $leaf
    }
    incr leaves
  }
}
puts "ingress port registers: [llength $port_registers] behind [dict size $port_gates] gates, $leaves leaves"
set port_leaf_nets {}
foreach inst $port_registers {
  dict set port_leaf_nets [[[$inst findITerm CLK] getNet] getName] 1
}
global_connect
detailed_placement

# TDO branch: the inverter that gives the TDO register its falling edge is
# taken off the tck tree and fed from the tck pad, beside the register. The
# pad, clock to output and pad delay leave no room for the tree's latency.
set tck_root [[[flow_port_pad tck] findITerm p2c] getNet]
set tdo_register ""
foreach iterm [[[[flow_port_pad tdo] findITerm c2p] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tdo_register [$iterm getInst]
  }
}
set tdo_clock_driver ""
foreach iterm [[[$tdo_register findITerm CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set tdo_clock_driver [$iterm getInst]
  }
}
if {$tdo_clock_driver eq "" || ![string match sg13g2_inv_* [[$tdo_clock_driver getMaster] getName]]} {
  flow_fail "the TDO register's clock does not come from an inverter"
}
set tdo_clock_input [$tdo_clock_driver findITerm A]
set old_branch [$tdo_clock_input getNet]
if {$old_branch ne $tck_root} {
  $tdo_clock_input disconnect
  $tdo_clock_input connect $tck_root
  # A tree buffer left with no load goes too
  if {[llength [$old_branch getITerms]] == 1} {
    set orphan [[lindex [$old_branch getITerms] 0] getInst]
    puts "TDO branch: [$orphan getName] drove only the TDO inverter and is removed"
    set orphan_input [[$orphan findITerm A] getNet]
    odb::dbInst_destroy $orphan
    odb::dbNet_destroy $old_branch
  }
}
$tdo_clock_driver setLocation {*}[$tdo_register getLocation]
puts "TDO branch: [$tdo_clock_driver getName] on [$tck_root getName], clocking [$tdo_register getName]"

global_connect
detailed_placement

# Propagated clocks from here on
set ::clock_tree_built 1
flow_read_sdc flow/func.sdc
unset_case_analysis [get_ports scan_en]
# Scan enable stays free in the flow's sessions, so each scan input's path to
# the first flop of its chain would be timed as an ing_clk to clk_core
# crossing. It is a shift path only, which the scan mode times.
set_false_path -from [get_ports {ing_data[0] ing_data[1] ing_data[2] ing_data[3]}] -to [get_pins */SCD]

# From here on the clock arrivals and the repairs rest on a global route
flow_global_route cts

# Gate outputs. A clock gate with eight registers or fewer gets no root buffer
# above, yet the tree builder may still put its first buffer far off when the
# gate's loads are other gates spread along the macro column: on run heads-1
# clock_gate_twin_33 (sg13g2_slgcp_1) drove 253 fF to its tree with 1.6 ns of
# slew and 1.1 ns of delay at the slow corner, and the 95 registers behind it
# (u_banks.bank_din_q) arrived 1.345 ns after the scan mode's mean, against
# 1.2 ns. Each clock gate or test-mode mux whose output slews more than
# 0.3 ns at the slow corner on the global route's wires gets a sg13g2_buf_16
# beside it, which drives the gate's net from there.
set slow_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set output GCLK
  } elseif {[string match *u_clk_*_mux.u_mux $name]} {
    set output X
  } else {
    continue
  }
  set slew [get_property [get_pins $name/$output] slew_max]
  if {[string is double -strict $slew] && $slew > 0.3} {
    lappend slow_gates [list $inst $output $slew]
  }
}
flow_edit_begin
set gate_outputs 0
foreach item $slow_gates {
  lassign $item inst output slew
  set net [[$inst findITerm $output] getNet]
  set loads [net_sinks $net]
  if {![llength $loads]} continue
  set buffer [odb::dbInst_create $block $root_master "clock_gate_out_$gate_outputs"]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  set driven [odb::dbNet_create $block "clock_gate_out_${gate_outputs}_net"]
  $driven setSigType CLOCK
  [$buffer findITerm X] connect $driven
  foreach load $loads {
    $load disconnect
    $load connect $driven
  }
  [$buffer findITerm A] connect $net
  puts [format "gate output: %s slewed %.2f ns, now drives %s" [$inst getName] $slew [$buffer getName]]
  incr gate_outputs
}
global_connect
detailed_placement
flow_edit_end
puts "gate outputs buffered: $gate_outputs"

# Buffers over 100 fF of load on the global route's wires become sg13g2_buf_16,
# and ungated ones under 30 fF sg13g2_buf_4. Run t-f, with buf_8 there,
# estimated idle at 13.4% of full-load power, over the 13% aimed at.
flow_edit_begin
puts "clock buffers resized: [flow_size_clock_buffers [sta::cmd_scene] 0 0.100 0.030]"
global_connect
detailed_placement
flow_edit_end

# Ingress clock. In scan mode the ingress registers take clk_core through the
# test-mode mux, from a leaf of the core's tree, and in the functional mode
# ing_clk straight from its pad. The scan inputs' hold delay is bought against
# the later scan clock and would eat the functional ingress setup, so ing_clk
# is delayed ahead of the mux by the difference.
set ing_select [get_pins u_clkrst.u_clk_ing_mux.u_mux/A0]
set scan_arrival [get_property [get_pins u_clkrst.u_clk_ing_mux.u_mux/A1] arrival_max_rise]
set ingress_arrival [get_property $ing_select arrival_max_rise]
set ingress_delays [expr {int(($scan_arrival - $ingress_arrival) / 0.6 + 0.5)}]
set ing_input [[$block findInst u_clkrst.u_clk_ing_mux.u_mux] findITerm A0]
set source [$ing_input getNet]
flow_edit_begin
$ing_input disconnect
for {set step 0} {$step < $ingress_delays} {incr step} {
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] "clock_ingress_delay_$step"]
  $cell setLocation {*}[[$ing_input getInst] getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $source
  set source [odb::dbNet_create $block "clock_ingress_delay_${step}_net"]
  $source setSigType CLOCK
  [$cell findITerm X] connect $source
}
$ing_input connect $source
puts [format "ingress clock: clk_core at the mux %.2f ns, ing_clk %.2f ns, %d delay cells" \
  $scan_arrival $ingress_arrival $ingress_delays]
global_connect
detailed_placement
flow_edit_end

# Early leaves. Registers right below a gate at a side root arrive 1 to
# 1.5 ns before those below a second, inferred gate, whose root buffer and
# subtree come on top. Each leaf net whose earliest register arrives more
# than 0.8 ns before the clock's latest register gets delay cells and a
# buffer ahead of its registers, as many as keep its latest register at
# least 0.05 ns inside the clock's latest, and a second pass corrects the
# first pass's estimate. A delay cell counts 0.55 ns here: with global-route
# wires it gave 0.6 ns. The ingress port leaves are lifted together against
# the mean, because sign-off holds the port registers to within 0.5 ns of it.
# The arrivals are read on the global route's wires.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set tdo_name [$tdo_register getName]

# The egress divider's register. Its output is eg_clk_div's source, so its
# clock pin is a branch point of the clock, not a sink to balance: the
# divided registers should arrive with clk_core's, and the divider must lead
# them by its clock-to-output and the divided tree. On run c2 the lift rule
# gave its leaf three delay cells (1.83 ns at the slow corner), the divided
# registers came 2.3 ns after clk_core's mean, and an eg_clk_div to clk_core
# path missed setup by 0.568 ns. It is left out of the lifts below and lifted
# on its own at the end, only as far as brings eg_clk_div's registers to
# clk_core's mean.
set divider_source [[[$block findInst u_clkrst.u_eg_clk_div.u_buf] findITerm A] getNet]
set divider_driver [net_driver $divider_source]
if {$divider_driver eq "" || ![regexp {^sg13g2_(sdf|dfr)} [[[$divider_driver getInst] getMaster] getName]]} {
  flow_fail "u_clkrst.u_eg_clk_div.u_buf is not driven by a register"
}
set divider_name [[$divider_driver getInst] getName]

proc clock_arrivals {} {
  set leaves {}
  set sums {}
  foreach inst [$::block getInsts] {
    if {![regexp {^sg13g2_(sdf|dfr)} [[$inst getMaster] getName]] || [$inst getName] in [list $::tdo_name $::divider_name]} continue
    set pin [get_pins "[$inst getName]/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
    if {$clock eq "tck"} continue
    dict lappend sums $clock $arrival
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $clock $arrival]
  }
  set means [dict map {clock values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  return [list $means $leaves]
}

proc delay_leaf {net count {only ""}} {
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$only eq "" ? [$inst getName] eq $::divider_name : [$inst getName] ne $only} continue
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(sdf|dfr)} [[$inst getMaster] getName]]} {
      lappend loads $iterm
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  set source $net
  for {set step 0} {$step <= $count} {incr step} {
    set name "clock_lift_${::lifted}_$step"
    set master [expr {$step < $count ? $::delay_cell : $::leaf_buffer}]
    set cell [odb::dbInst_create $::block $master $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    set source [odb::dbNet_create $::block ${name}_net]
    $source setSigType CLOCK
    [$cell findITerm X] connect $source
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  incr ::lifted
  incr ::lift_cells $count
  return $source
}

set lifted 0
set lift_cells 0
set lift_step 0.55
lassign [clock_arrivals] means leaves
flow_edit_begin
set lifted_nets {}

# The ingress port leaves are lifted together, by their common median, so
# that they keep one structure
set port_entries {}
dict for {name entries} $leaves {
  if {[dict exists $port_leaf_nets $name]} {
    lappend port_entries {*}$entries
  }
}
if {[llength $port_entries]} {
  set clock [lindex $port_entries 0 0]
  set values [lsort -real [lmap entry $port_entries {lindex $entry 1}]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set short [expr {[dict get $means $clock] - 0.5 - $median}]
  if {$short >= 0.3} {
    set count [expr {max(1, int($short / $lift_step))}]
    foreach name [dict keys $port_leaf_nets] {
      delay_leaf [$block findNet $name] $count
    }
    puts [format "clock lift: ingress port leaves %.2f ns short, %d delay cells each" $short $count]
  }
}

proc latest_arrivals {leaves} {
  set latest {}
  dict for {name entries} $leaves {
    foreach entry $entries {
      lassign $entry clock arrival
      if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
        dict set latest $clock $arrival
      }
    }
  }
  return $latest
}

# Delay cells that bring a leaf's earliest register within the window of its
# clock's latest while its own latest stays inside
set lift_window 0.8
proc lift_count {entries latest} {
  set values [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set short [expr {$latest - $::lift_window - [lindex $values 0]}]
  if {$short <= 0} {
    return 0
  }
  set count [expr {int(ceil($short / $::lift_step))}]
  while {$count > 0 && [lindex $values end] + $count * $::lift_step > $latest - 0.05} {
    incr count -1
  }
  return $count
}

set latest [latest_arrivals $leaves]
dict for {name entries} $leaves {
  if {[dict exists $port_leaf_nets $name]} continue
  set clock [lindex $entries 0 0]
  set count [lift_count $entries [dict get $latest $clock]]
  if {!$count} continue
  lappend lifted_nets [list [delay_leaf [$block findNet $name] $count] $clock]
}
global_connect
detailed_placement
flow_edit_end

# Second pass on the lifted leaves, one more delay cell where still short
lassign [clock_arrivals] means leaves
flow_edit_begin
set topped 0
set latest [latest_arrivals $leaves]
foreach item $lifted_nets {
  lassign $item net clock
  if {![dict exists $leaves [$net getName]]} continue
  if {[lift_count [dict get $leaves [$net getName]] [dict get $latest $clock]]} {
    delay_leaf $net 1
    incr topped
  }
}
global_connect
detailed_placement
flow_edit_end
# Fine pass. A delay cell is too coarse for a leaf that is still early but
# whose latest register would pass the clock's latest with one more: on run
# c2 the spread at the tree stage was 0.84 ns and grew to 1.02 ns after
# routing. Each leaf whose earliest register is more than 0.65 ns ahead of
# its clock's latest gets one buffer stage ahead of its registers, where its
# own latest stays 0.25 ns inside.
lassign [clock_arrivals] means leaves
set latest [latest_arrivals $leaves]
flow_edit_begin
set fine 0
dict for {name entries} $leaves {
  if {[dict exists $port_leaf_nets $name]} continue
  set clock [lindex $entries 0 0]
  set values [lsort -real [lmap entry $entries {lindex $entry 1}]]
  set top [dict get $latest $clock]
  if {[lindex $values 0] < $top - 0.65 && [lindex $values end] < $top - 0.25} {
    delay_leaf [$block findNet $name] 0
    incr fine
  }
}
global_connect
detailed_placement
flow_edit_end
lassign [clock_arrivals] means leaves
dict for {clock mean} $means {
  puts [format "clock lift: %s mean arrival %.2f ns" $clock $mean]
}
puts "clock lift: $lifted leaves, $lift_cells delay cells, $topped topped up, $fine buffer stages"

# The divider's own lift, by the whole delay cells that leave eg_clk_div's
# registers nearest clk_core's mean. In scan mode the divider is one more
# clk_core register, and sign-off holds those to within 1.2 ns of their
# mean arrival: run rc5, whose divider took no delay cell, failed that
# (2.714 ns against a mean of 4.374 ns, scan, slow). So the divider is also
# lifted to within 1.1 ns of clk_core's mean here, whatever that costs the
# divided clock. A delay cell on the divider's own leaf counts 0.7 ns: the
# trial dv's two gave 1.42 ns.
set divider_pin [get_pins $divider_name/CLK]
set divider_short [expr {[dict get $means clk_core] - [dict get $means eg_clk_div]}]
set divider_count [expr {max(0, int(floor($divider_short / $lift_step + 0.5)))}]
set divider_gap [expr {[dict get $means clk_core] - 1.1 - [get_property $divider_pin arrival_max_rise]}]
set divider_count [expr {max($divider_count, int(ceil($divider_gap / 0.7)))}]
puts [format "divider: %s at %.2f ns, eg_clk_div mean %.2f ns against clk_core %.2f ns, %d delay cells" \
  $divider_name [get_property $divider_pin arrival_max_rise] [dict get $means eg_clk_div] \
  [dict get $means clk_core] $divider_count]
if {$divider_count} {
  flow_edit_begin
  delay_leaf [[[$block findInst $divider_name] findITerm CLK] getNet] $divider_count $divider_name
  global_connect
  detailed_placement
  flow_edit_end
  lassign [clock_arrivals] means leaves
  puts [format "divider: at %.2f ns, eg_clk_div mean %.2f ns" \
    [get_property $divider_pin arrival_max_rise] [dict get $means eg_clk_div]]
}

# Leaf slews. Sign-off holds clock pins to 150 ps at the typical corner; the
# first routed run had 37 pins over it, behind lift buffers and clock gates
# driving long leaf nets. Leaves over 0.15 ns at the slow corner get a
# stronger driver.
flow_edit_begin
lassign [flow_strengthen_clock_drivers clock_strong 0.15] upsized beside
puts "clock drivers: $upsized upsized, $beside buffered"
puts "clock leaves twinned for far sinks: [flow_twin_far_sinks clock_far 0.13 150]"
# Fanout twins again, last: each far-sink twin is a new sink on its parent's
# net, and on run v1 three tree buffers were left with 9 or 10 sinks against
# Liberty's fanout limit of 8. A twin is itself a new sink one level up, so
# the rounds go on until none is made.
for {set round 0} {$round < 4} {incr round} {
  set late [flow_twin_clock_drivers clock_twin_late_$round]
  puts "clock twins after the far-sink twins, round $round: $late"
  if {!$late} break
}
global_connect
detailed_placement
flow_edit_end

# Egress hold at the fast corner: the output pad falls faster than it rises,
# so each egress bit gets two delay cells (about 0.6 ns there) ahead of its pad
# on top of the tree's latency. Setup has about 8 ns to spare.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
flow_edit_begin
set egress_ports {eg_valid eg_sos}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend egress_ports "eg_data\[$bit\]"
}
foreach port $egress_ports {
  set pad_input [[flow_port_pad $port] findITerm c2p]
  set source [$pad_input getNet]
  set driver ""
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  $pad_input disconnect
  set name "egress_hold_[regsub -all {[][]} $port _]"
  foreach stage {0 1} {
    set cell [odb::dbInst_create $block $delay_master ${name}_$stage]
    $cell setLocation {*}[$driver getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_${stage}_net]
    [$cell findITerm X] connect $source
  }
  $pad_input connect $source
}
global_connect
detailed_placement
flow_edit_end

# Setup repair at the slow corner. Sign-off holds every output without a
# limit of its own to the kit Liberty's default of 0.3 pF, which OpenSTA does
# not apply, so it is set for repair_design here, with the output pads' board
# loads left alone. Slews are held to 1 ns (the Liberty allows 2.5): the
# routed run's slowest paths ran through 1.5 to 2.5 ns slews on long nets.
set_max_capacitance 0.3 [current_design]
set_max_transition 1.0 [current_design]
set_dont_touch [get_nets -of_objects [get_pins u_pads.*/pad]]
puts [format "before repair: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
  > $flow_build/cts_before_repair.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $flow_build/cts_before_repair.rpt
source flow/scan_reorder.tcl
write_db $flow_build/cts_tree.odb
flow_edit_begin
flow_repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_connect

detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
flow_check_supplies
flow_edit_end

set report $flow_build/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_clock_skew >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary $flow_build/cts.rpt
set stream [open $summary w]
puts $stream [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr buffers
  }
}
puts $stream "clock_buffers $buffers"
puts $stream [format "standard_cell_area_um2 %.0f" [flow_logic_area_um2]]
lassign [clock_arrivals] means leaves
set spans {}
dict for {name entries} $leaves {
  foreach entry $entries {
    lassign $entry clock arrival
    if {![dict exists $spans $clock]} {
      dict set spans $clock [list $arrival $arrival]
    }
    lassign [dict get $spans $clock] low high
    dict set spans $clock [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
}
dict for {clock span} $spans {
  lassign $span low high
  puts $stream [format "register_arrivals_%s_ns %.3f %.3f skew %.3f" $clock $low $high [expr {$high - $low}]]
}
puts $stream [format "divider_arrival_ns %.3f" [get_property [get_pins $divider_name/CLK] arrival_max_rise]]
close $stream
report_clock_skew >> $summary
set stream [open $summary]
puts [read $stream]
close $stream

# Egress registers' hold. The divided clock reaches them about 1.5 ns after
# the core registers that feed them. The hold stage loads both corners, where
# the divided clock's latency mixes them, so their hold is repaired here at
# the slow corner alone, with a margin for the fast one. Setup has about 9 ns
# to spare there. The false path holds in this session only.
set_false_path -hold -to [get_clocks {clk_core ing_clk tck eg_clk}]
flow_edit_begin
repair_timing -hold -hold_margin 0.5
global_connect
detailed_placement
if {[catch {check_placement} message]} {
  flow_fail "check_placement after the egress hold repair: $message"
}
flow_edit_end

write_db $flow_build/cts.odb
