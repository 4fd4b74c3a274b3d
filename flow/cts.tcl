# Skagit-QM clock tree: clk_core, ing_clk, eg_clk_div and tck trees, the TDO branch, setup repair
source flow/common.tcl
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

# Trees. Liberty's fanout limit of 8 holds on clock nets too, so leaf
# clusters take at most eight sinks and the trunk is buffered every 100 um.
# The trees get no non-default rule, because timing repair after a tree with
# one stops with ODB-0445.
# A buffer every 300 um on the trunks with sg13g2_buf_16 at the root: 100 um
# and sg13g2_buf_8 gave 0.5 ns more latency at the median register.
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 120 \
  -distance_between_buffers 300 \
  -repair_clock_nets \
  -apply_ndr none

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

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
flow_read_sdc flow/func.sdc
unset_case_analysis [get_ports scan_en]

# Branch balancing. The tree builder balances each gated net on its own, so
# registers behind one clock gate, or none, arrive 1 to 2 ns before those
# behind a coarse gate and an inferred one. Within each root (the clk_core
# pad, and the ingress and egress clock muxes) a chain of buffers goes in at
# the input of each early branch: the clock pin of a last-level gate, or the
# top of the tree of ungated registers.
estimate_parasitics -placement

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

# Up from a clock pin through buffers: the first other driver, and the
# topmost buffer input passed on the way
proc climb {net} {
  set input ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![is_clock_buffer $driver]} {
      return [list $driver $input $net]
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
  return [list "" "" $net]
}

# A register's root net (through buffers and gates) and the pin where its
# branch begins
proc clock_branch {register} {
  lassign [climb [[$register findITerm CLK] getNet]] driver input net
  if {$driver ne "" && [is_clock_gate $driver]} {
    set branch [$driver findITerm CLK]
    set net [$branch getNet]
    while {1} {
      lassign [climb $net] driver input net
      if {$driver eq "" || ![is_clock_gate $driver]} break
      set net [[$driver findITerm CLK] getNet]
    }
    return [list $net $branch]
  }
  return [list $net $input]
}

set tck_root [[[flow_port_pad tck] findITerm p2c] getNet]
set roots {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [clock_branch $inst] root branch
  if {$root eq $tck_root || $branch eq ""} continue
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  if {![string is double -strict $arrival]} continue
  dict lappend roots $root [list $branch $arrival]
}

# A gate with another gate below it is left alone
set upper_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  lassign [climb [[$inst findITerm CLK] getNet]] driver
  if {$driver ne "" && [is_clock_gate $driver]} {
    dict set upper_gates [$driver getName] 1
  }
}

set balance_master [[ord::get_db] findMaster sg13g2_buf_4]
set balance_step 0.13
set chains 0
set chain_buffers 0
dict for {root registers} $roots {
  set arrivals [lsort -real [lmap item $registers {lindex $item 1}]]
  set target [lindex $arrivals [expr {[llength $arrivals] * 9 / 10}]]
  set branches {}
  foreach item $registers {
    dict lappend branches [lindex $item 0] [lindex $item 1]
  }
  set delayed 0
  dict for {input values} $branches {
    set owner [$input getInst]
    if {[dict exists $upper_gates [$owner getName]]} continue
    set values [lsort -real $values]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set count [expr {int(($target - $median) / $balance_step)}]
    if {$count < 2} continue
    set source [$input getNet]
    $input disconnect
    for {set step 0} {$step < $count} {incr step} {
      set name "clock_balance_${chains}_$step"
      set buffer [odb::dbInst_create $block $balance_master $name]
      $buffer setLocation {*}[$owner getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      set source [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $source
    }
    $input connect $source
    incr chains
    incr delayed
    incr chain_buffers $count
  }
  puts [format "clock balance under %s: %d registers, target %.2f ns, %d branches delayed" \
    [$root getName] [llength $registers] $target $delayed]
}
puts "clock balance: $chains chains of $chain_buffers buffers"
global_connect
detailed_placement

# Egress hold at the fast corner: the output pad falls faster than it rises,
# so each egress bit gets two delay cells (about 0.6 ns there) ahead of its pad
# on top of the tree's latency. Setup has about 8 ns to spare.
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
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

# Setup repair at the slow corner
estimate_parasitics -placement
puts [format "before repair: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 100
global_connect

detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}
flow_check_supplies

estimate_parasitics -placement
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
close $stream
report_clock_skew >> $summary
set stream [open $summary]
puts [read $stream]
close $stream

write_db $flow_build/cts.odb
