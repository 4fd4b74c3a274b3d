# Skagit-QM scan chains reordered by clock leaf, between the clock tree and setup repair

proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

proc scan_source_name {net} {
  if {$net eq "NULL"} {
    return nothing
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return "undriven net [$net getName]"
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Each flop's SCD from the previous flop's Q (the first from its scan input's
# pad), the last Q to the chain's scan output, every synchroniser first stage
# followed by its own second stage, every scan flop on one chain
proc scan_check_chains {when} {
  set block [ord::get_db_block]
  set problems {}
  set seen {}
  foreach chain $::scan_chain_ids {
    set names $::scan_flops($chain)
    if {[llength $names] != $::scan_length($chain)} {
      lappend problems "chain $chain has [llength $names] flops, its header says $::scan_length($chain)"
    }
    set expected [[[flow_port_pad $::scan_input($chain)] findITerm p2c] getNet]
    set previous $::scan_input($chain)
    set stage2 ""
    foreach name $names {
      set flop [$block findInst $name]
      if {$flop eq "NULL" || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
        lappend problems "chain $chain: $name is not a scan flop in the database"
        set expected NULL
        break
      }
      if {[dict exists $seen $name]} {
        lappend problems "chain $chain: $name is listed twice"
      }
      dict set seen $name 1
      if {$stage2 ne "" && $name ne $stage2} {
        lappend problems "chain $chain: $name follows a first stage whose second stage is $stage2"
      }
      set stage2 [expr {[dict exists $::scan_second_stage $name] ? [dict get $::scan_second_stage $name] : ""}]
      set source [scan_source [[$flop findITerm SCD] getNet]]
      if {$source eq "NULL" || $source ne $expected} {
        lappend problems "chain $chain: $name/SCD comes from [scan_source_name $source], not $previous"
      }
      set expected [[$flop findITerm Q] getNet]
      set previous $name/Q
    }
    if {$stage2 ne ""} {
      lappend problems "chain $chain ends on the first stage [lindex $names end]"
    }
    set output [$block findInst $::scan_output($chain)]
    if {$output eq "NULL"} {
      lappend problems "chain $chain: no $::scan_output($chain)"
    } elseif {$expected eq "NULL" || [scan_source [[$output findITerm A] getNet]] ne $expected} {
      lappend problems "chain $chain: $::scan_output($chain)/A does not come from $previous"
    }
  }
  set scan_count 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      incr scan_count
    }
  }
  if {$scan_count != [dict size $seen]} {
    lappend problems "the chains hold [dict size $seen] flops, the database $scan_count scan flops"
  }
  if {[llength $problems]} {
    puts [join [lrange $problems 0 19] \n]
    flow_fail "$when: [llength $problems] mismatches between $::scan_file and the database"
  }
}

proc scan_pin_point {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late steps across leaves and Q-to-SCD length (um)
proc scan_figures {names} {
  set late 0
  set length 0
  foreach launch [lrange $names 0 end-1] capture [lrange $names 1 end] {
    if {$::scan_leaf($launch) ne $::scan_leaf($capture) &&
        $::chain_arrival($capture) - $::chain_arrival($launch) > 0.05} {
      incr late
    }
    lassign $::scan_q($launch) x0 y0
    lassign $::scan_scd($capture) x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list $late [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Buffers and delay cells left without a load go, up to the first other driver
proc scan_release {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set removed 0
  while {$net ne "NULL" && ![llength [net_sinks $net]] && ![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      flow_fail "scan net $name is left with [$inst getName] and no load"
    }
    set above [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

# Chains as scan insertion wrote them
set scan_file $flow_build/scan_chains_dft.txt
if {![file exists $scan_file]} {
  flow_fail "no $scan_file"
}
set scan_stream [open $scan_file]
set scan_lines [split [read $scan_stream] \n]
close $scan_stream
set scan_chain_ids {}
set scan_line_number 0
foreach line $scan_lines {
  incr scan_line_number
  if {[regexp {^chain (\d+) (\d+) (\S+) (\S+)$} $line -> chain length input output]} {
    lappend scan_chain_ids $chain
    set scan_length($chain) $length
    set scan_input($chain) $input
    set scan_output($chain) $output
    set scan_flops($chain) {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && [llength $scan_chain_ids]} {
    lappend scan_flops([lindex $scan_chain_ids end]) $name
  } elseif {$line ne "" || $scan_line_number != [llength $scan_lines]} {
    flow_fail "$scan_file line $scan_line_number not understood: $line"
  }
}
if {$scan_chain_ids ne {0 1 2 3}} {
  flow_fail "$scan_file holds chains {$scan_chain_ids}, not 0 to 3"
}
foreach chain $scan_chain_ids {
  if {$scan_input($chain) ne "ing_data\[$chain\]" || $scan_output($chain) ne "u_pads.u_scan_out$chain"} {
    flow_fail "chain $chain runs from $scan_input($chain) to $scan_output($chain)"
  }
}

# Synchroniser pairs, from the netlist
set scan_second_stage {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match {*.stage1$*} [$inst getName]]} continue
  set seconds {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend seconds [[$iterm getInst] getName]
    }
  }
  if {[llength $seconds] != 1} {
    flow_fail "[$inst getName] feeds [llength $seconds] scan flops, not one second stage"
  }
  dict set scan_second_stage [$inst getName] [lindex $seconds 0]
}

scan_check_chains "before the reorder"

# Scan-mode clock arrivals. The ingress and egress registers take clk_core
# through the test-mode muxes in scan mode, but this session times them on
# ing_clk and eg_clk_div, so each is moved by the difference between its
# mux's scan and functional inputs.
set scan_offsets {clk_core 0.0}
foreach side {ing eg} {
  set mux u_clkrst.u_clk_${side}_mux.u_mux
  set clock [get_property [lindex [get_property [get_pins $mux/X] clocks] 0] full_name]
  dict set scan_offsets $clock [expr {[get_property [get_pins $mux/A1] arrival_max_rise] -
    [get_property [get_pins $mux/A0] arrival_max_rise]}]
}
foreach chain $scan_chain_ids {
  foreach name $scan_flops($chain) {
    set pin [get_pins "$name/CLK"]
    set arrival [get_property $pin arrival_max_rise]
    set clock [get_property [lindex [get_property $pin clocks] 0] full_name]
    if {![string is double -strict $arrival] || ![dict exists $scan_offsets $clock]} {
      flow_fail "$name/CLK has no scan-mode arrival (clock $clock, arrival $arrival)"
    }
    set inst [[ord::get_db_block] findInst $name]
    set chain_arrival($name) [expr {$arrival + [dict get $scan_offsets $clock]}]
    set scan_leaf($name) [[[$inst findITerm CLK] getNet] getName]
    set scan_q($name) [scan_pin_point $inst Q]
    set scan_scd($name) [scan_pin_point $inst SCD]
  }
}

# New order. From the chain's head, each step takes the nearest unit (a flop,
# or a synchroniser pair) among those within 0.05 ns of the latest still
# waiting, one on the same leaf first, and one whose clock arrives no more
# than 0.05 ns after the last flop's before any other. The later flop then
# launches into the earlier one, which costs no hold delay. Ordering by
# arrival alone, or by arrival buckets swept as a snake, gave longer wires
# for the same number of late steps.
set scan_window 0.05
set scan_rise 0.05
foreach chain $scan_chain_ids {
  set names $scan_flops($chain)
  set units {}
  for {set index 1} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    if {[dict exists $scan_second_stage $name]} {
      incr index
      lappend units [list $chain_arrival($name) [list $name [lindex $names $index]]]
    } else {
      lappend units [list $chain_arrival($name) [list $name]]
    }
  }
  set units [lsort -real -decreasing -index 0 $units]
  set count [llength $units]
  set used [lrepeat $count 0]
  set top 0
  set current [lindex $names 0]
  set order [list $current]
  for {set step 0} {$step < $count} {incr step} {
    while {[lindex $used $top]} {
      incr top
    }
    set floor [expr {[lindex $units $top 0] - $scan_window}]
    lassign $scan_q($current) x y
    set best -1
    set best_cost 0
    for {set index $top} {$index < $count && [lindex $units $index 0] >= $floor} {incr index} {
      if {[lindex $used $index]} continue
      set entry [lindex $units $index 1 0]
      lassign $scan_scd($entry) entry_x entry_y
      set cost [expr {abs($entry_x - $x) + abs($entry_y - $y)
        + ($scan_leaf($entry) ne $scan_leaf($current) ? 1e8 : 0)
        + ($chain_arrival($entry) - $chain_arrival($current) > $scan_rise ? 1e9 : 0)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    lset used $best 1
    lappend order {*}[lindex $units $best 1]
    set current [lindex $order end]
  }
  set scan_before($chain) [scan_figures $names]
  set scan_flops($chain) $order
  set scan_after($chain) [scan_figures $order]
}

# Scan inputs onto their new predecessors' outputs
flow_edit_begin
set block [ord::get_db_block]
set scan_old_nets {}
set scan_moved 0
foreach chain $scan_chain_ids {
  set source [[[flow_port_pad $scan_input($chain)] findITerm p2c] getNet]
  set loads {}
  foreach name $scan_flops($chain) {
    set flop [$block findInst $name]
    lappend loads [list [$flop findITerm SCD] $source]
    set source [[$flop findITerm Q] getNet]
  }
  lappend loads [list [[$block findInst $scan_output($chain)] findITerm A] $source]
  foreach load $loads {
    lassign $load iterm source
    if {[scan_source [$iterm getNet]] eq $source} continue
    dict set scan_old_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $source
    incr scan_moved
  }
}
set scan_removed 0
foreach name [dict keys $scan_old_nets] {
  incr scan_removed [scan_release $name]
}
if {$scan_removed} {
  global_connect
  detailed_placement
}
flow_edit_end

scan_check_chains "after the reorder"

set scan_stream [open $flow_build/scan_chains.txt w]
foreach chain $scan_chain_ids {
  puts $scan_stream "chain $chain [llength $scan_flops($chain)] $scan_input($chain) $scan_output($chain)"
  foreach name $scan_flops($chain) {
    puts $scan_stream "  $name"
  }
}
close $scan_stream

puts "scan reorder: $scan_moved scan inputs reconnected, $scan_removed buffers and delay cells removed"
foreach chain $scan_chain_ids {
  lassign $scan_before($chain) late_before length_before
  lassign $scan_after($chain) late_after length_after
  puts [format "scan reorder chain %d: late leaf steps %d to %d, Q-to-SCD length %.0f to %.0f um" \
    $chain $late_before $late_after $length_before $length_after]
}
