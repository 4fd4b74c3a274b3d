# Skagit-QM ECO edits on the extracted wires of the routed design, made in the
# route stage's own session
#
# The router cannot take up a routed database in a new session. On run v1's
# routed database an ECO round that changed 162 nets stopped with DRT-1010
# (non-orthogonal wire) on wires the router had written at the SRAMs'
# off-grid pins, and with those nets routed again as well its first pass
# ended with 647,306 violations. In the session that routed the design, the
# router takes up its own wires: the route stage's antenna rounds start from
# about 2,000 violations and end clean in three passes. The edits below
# therefore run in the route stage, after its antenna rounds and before the
# fill cells, and the changed nets are routed there.

# Nets whose wires this round removes and routes again: every net whose
# pins an edit changes, and every net of a cell that moves or changes size
set ::eco_nets {}
proc eco_touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::eco_nets [$net getName] 1
  }
}
proc eco_touch_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      eco_touch $net
    }
  }
}

# A net's sinks but antenna diodes
proc eco_sinks {net} {
  set sinks {}
  foreach iterm [net_sinks $net] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc eco_arrival {name min_max} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    flow_fail "no pin $name"
  }
  set rise [get_property $pin arrival_${min_max}_rise]
  set fall [get_property $pin arrival_${min_max}_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    flow_fail "no $min_max arrival at $name"
  }
  return [expr {$min_max eq "max" ? max($rise, $fall) : min($rise, $fall)}]
}

proc eco_output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  flow_fail "no output on [$inst getName]"
}

# Chain heads. Each scan input's pad drives a chain of hold cells that the
# hold repairs put in for the ingress data bit, and the branch to the
# chain's first flop splits off after them: on run v1, whose hold stages did
# not time that branch, the
# four scan inputs reached their SCD pins through 8 shared hold cells, 3 of
# the branch's own and 4 chain-head delay cells, and missed their functional
# setup (ing_clk, 4.5 ns input delay) by up to 1.767 ns at the slow corner,
# while their hold at the fast corner had 1.48 ns or more to spare. The
# branch is moved to the output of an earlier cell of the shared chain, the
# latest one that gives the given setup slack (ns) at the slow corner while
# the fast corner keeps the given hold slack; no cell is added. The hold
# stages now time the branch, so this only acts on what the extraction
# shows. Returns the number of branches moved.
proc eco_scan_head_taps {setup_target hold_target} {
  set block [ord::get_db_block]
  set stream [open $::flow_build/scan_chains.txt]
  set lines [split [read $stream] \n]
  close $stream
  set moved 0
  for {set line 0} {$line < [llength $lines]} {incr line} {
    if {![regexp {^chain (\d+) } [lindex $lines $line] -> chain]} continue
    set head [string trim [lindex $lines [expr {$line + 1}]]]
    set flop [$block findInst $head]
    if {$flop eq "NULL"} {
      flow_fail "no first flop $head on chain $chain"
    }
    set scd "$head/SCD"
    set setup [get_property [sta::find_pin $scd] slack_max]
    set hold [get_property [sta::find_pin $scd] slack_min]
    # Back from the SCD pin through one-input cells to the first net with
    # more than one sink, then on to the pad: $shared holds the nets from the
    # pad's to the split net, each with the pin that drives it.
    set branch [$flop findITerm SCD]
    set net [$branch getNet]
    while {[llength [eco_sinks $net]] == 1} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        flow_fail "chain $chain: no driver on [$net getName]"
      }
      set inst [$driver getInst]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} break
      set branch [$inst findITerm A]
      if {$branch eq "NULL"} {
        flow_fail "chain $chain: [$inst getName] on the scan input is not a buffer"
      }
      set net [$branch getNet]
    }
    set shared {}
    set walk $net
    while {1} {
      set driver [net_driver $walk]
      if {$driver eq ""} {
        flow_fail "chain $chain: no driver on [$walk getName]"
      }
      set inst [$driver getInst]
      set shared [linsert $shared 0 [list $walk [eco_output_pin $inst]]]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        flow_fail "chain $chain: [$inst getName] on the scan input is not a buffer"
      }
      set walk [$input getNet]
    }
    set last [expr {[llength $shared] - 1}]
    puts [format "chain %d head %s: setup %.3f ns, hold %.3f ns, %d shared cells" \
      $chain $head $setup $hold $last]
    if {$setup >= $setup_target || $last == 0} continue
    lassign [lindex $shared $last] split_net split_pin
    set slow_split [eco_arrival $split_pin max]
    set fast_split [eco_arrival $split_pin min]
    set chosen -1
    for {set tap [expr {$last - 1}]} {$tap >= 0} {incr tap -1} {
      set tap_pin [lindex $shared $tap 1]
      set gain [expr {$slow_split - [eco_arrival $tap_pin max]}]
      set loss [expr {$fast_split - [eco_arrival $tap_pin min]}]
      if {$setup + $gain >= $setup_target} {
        if {$hold - $loss >= $hold_target} {
          set chosen $tap
        }
        break
      }
    }
    if {$chosen < 0} {
      puts "chain $chain: no tap on the shared cells gives both targets"
      continue
    }
    set tap_net [lindex $shared $chosen 0]
    $branch disconnect
    $branch connect $tap_net
    eco_touch $split_net
    eco_touch $tap_net
    puts [format "chain %d: branch moved from %s to %s, %d shared cells left out" \
      $chain [$split_net getName] [$tap_net getName] [expr {$last - $chosen}]]
    incr moved
  }
  return $moved
}

# The reset bypass in the test modes. In scan mode the tester drives rst_n
# against clk_core and sign-off times its removal at every flop it resets;
# on run v1 47 pins behind the core reset's bypass mux missed by up to
# 0.299 ns at the fast corner. The functional session reaches those pins
# from rst_n once test_mode is set to 1 (rst_n's hold check is restored
# below, 0.15 ns early). Delay cells go ahead of each bypass mux's test
# input until its removal slack reaches the target; that input is used only
# in the test modes, and rst_n's recovery in scan has 18 ns to spare.
proc eco_reset_bypass_delays {target} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set_case_analysis 1 [get_ports test_mode]
  set added 0
  set index 0
  foreach mux [get_cells u_clkrst.*.u_bypass.u_mux] {
    set name [get_full_name $mux]
    set pin [get_pins $name/A1]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set before [get_property $pin slack_min]
    set step 0
    while {[string is double -strict [get_property $pin slack_min]] && [get_property $pin slack_min] < $target} {
      if {$step >= 6} {
        flow_fail "reset bypass $name: removal still [get_property $pin slack_min] ns after $step delay cells"
      }
      eco_touch [[$inst findITerm A1] getNet]
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
        -buffer_name reset_bypass_delay_${index}_$step -net_name reset_bypass_delay_${index}_${step}_net
      incr step
      incr added
    }
    if {$step} {
      eco_touch [[$inst findITerm A1] getNet]
      puts [format "reset bypass %s: removal %.3f ns, %.3f ns after %d delay cells" \
        $name $before [get_property $pin slack_min] $step]
    }
    incr index
  }
  set_case_analysis 0 [get_ports test_mode]
  return $added
}

# Scan enable's hold in scan mode. The tester drives scan_en against clk_core
# (0 ns early at the pin), and in scan mode clk_core reaches every scanned
# register, the ingress and egress registers through the test-mode muxes,
# 4.7 to 5.9 ns after its pin at the slow corner. The scan hold stage puts
# delay cells at the root of scan_en's tree for that, but the route stage's
# electrical repairs, which time only the functional mode, speed the tree up
# again: on run rc7 they made the last of those delay cells a sg13g2_buf_4,
# added two sg13g2_buf_8 wire buffers and sized the fanout buffers up, and
# sign-off read scan-mode hold from scan_en at -1.012 ns (slow, 550 SCE pins,
# ingress registers first) and -0.503 ns (fast, 1,448).
#
# This session holds the functional constraints, in which scan_en has no
# delay and so no hold check. eco_scan_enable_constraints gives it one:
# 0 ns minimum input delay against clk_core, which times the core registers'
# SCE pins through the same tree and clock gates as in scan mode, and a
# second against ing_clk, which times the ingress registers: in this mode
# they are clocked by ing_clk through the same mux and tree, whose latency
# on run rc7's routed database was 0.46 ns longer at the slow corner and
# 0.08 ns longer at the fast one than clk_core's through the mux's test
# input, so the check is that much stricter than scan mode's. The egress
# registers (eg_clk_div here) stay out, as this session keeps no hold check
# into the egress clocks. No maximum delay is set, so no setup path starts at
# scan_en here; in scan mode its setup had 17.6 ns to spare on run rc7.
proc eco_scan_enable_constraints {} {
  set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]
  set_input_delay -clock ing_clk -min 0.0 -add_delay [get_ports scan_en]
}

# Worst hold slack from scan_en over both corners, under the constraints above
proc eco_scan_enable_hold {} {
  set worst ""
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    flow_fail "no hold path from scan_en"
  }
  return $worst
}

# Delay cells at the root of scan_en's tree, between its pad and the first
# cell behind it, until the worst hold slack from scan_en reaches the target
# (ns), at most the given number. A cell at the root delays every SCE pin
# alike; hold repair at the pins would need a cell on each of some 300 leaf
# nets. Returns the number of delay cells.
proc eco_scan_enable_delays {target most} {
  set block [ord::get_db_block]
  set net [[[flow_port_pad scan_en] findITerm p2c] getNet]
  set before [eco_scan_enable_hold]
  set added 0
  while {[eco_scan_enable_hold] < $target} {
    if {$added >= $most} {
      puts [format "scan_en: hold %.3f ns after %d delay cells, short of %.3f ns" \
        [eco_scan_enable_hold] $added $target]
      break
    }
    set loads [eco_sinks $net]
    if {![llength $loads]} {
      flow_fail "scan_en's pad drives no cell"
    }
    set pins [lmap load $loads {get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    eco_touch $net
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name scan_enable_delay_$added -net_name scan_enable_delay_${added}_net
    incr added
  }
  puts [format "scan_en: hold %.3f ns, %.3f ns after %d delay cells" $before [eco_scan_enable_hold] $added]
  return $added
}

# Slew at the SRAMs' inputs. Their Liberty allows 0.595 ns at the slow
# corner; sign-off's extraction (maximum RC) read 11% more slew than this
# session's on run v1, where five data inputs were driven by sg13g2_buf_2 and
# sg13g2_buf_4 over 150 to 240 fF of wire and bank 2's A_DIN[62] saw
# 0.874 ns. A buffer that drives an SRAM input over the given slew (ns, slow
# corner) is made a sg13g2_buf_8, which keeps its footprint's row. Returns
# the number of drivers made stronger and the pins left over the slew.
proc eco_sram_input_drivers {limit} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set upsized 0
  set left {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew] || $slew <= $limit} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set source [$driver getInst]
      set master [[$source getMaster] getName]
      if {[regexp {^sg13g2_buf_(1|2|4)$} $master]} {
        $source swapMaster $strong
        eco_touch_inst $source
        incr upsized
        puts [format "SRAM input %s: %.3f ns from %s (%s), made sg13g2_buf_8" \
          [get_full_name $pin] $slew [$source getName] $master]
      } else {
        lappend left [format "%s %.3f ns from %s" [get_full_name $pin] $slew $master]
      }
    }
  }
  return [list $upsized $left]
}

# Output capacitance limits of the standard cells at the slow corner, from
# the kit's Liberty: each output pin's max_capacitance, or the library's
# default_max_capacitance where it has none. OpenSTA applies them but does
# not hand them to a script.
proc eco_cell_cap_limits {} {
  global kit
  set path $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  set stream [open $path]
  set limits {}
  set default ""
  set cell ""
  set pin ""
  set output 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default $value
    } elseif {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
      set output 0
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?output"?} $line]} {
      set output 1
      if {![dict exists $limits $cell/$pin]} {
        dict set limits $cell/$pin ""
      }
    } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set limits $cell/$pin $value
    }
  }
  close $stream
  if {$default eq "" || [dict size $limits] < 50} {
    flow_fail "no output capacitance limits read from $path"
  }
  dict for {key value} $limits {
    if {$value eq ""} {
      dict set limits $key $default
    }
  }
  return $limits
}

# Long signal nets. Sign-off holds every output to its Liberty limit, 0.3 pF
# for the kit's default and its weakest cells, on its own extraction at
# maximum RC, which read 11% more than this session's on run v1: there a
# sg13g2_buf_1 from the placement's repairs drove 650 um of wire to one gate,
# 433 fF at sign-off against 300 fF, and its load saw 2.81 ns of slew. Every
# signal net driven by a standard cell with more than the given share of its
# driver's limit (slow corner) gets a sg13g2_buf_4 at the free point nearest
# half way to its farthest load, which takes the loads beyond that point; a
# point as near as a tenth of the way to either end serves, since on run p1
# five nets that crossed the macro column found none between 0.3 and 0.7
# and one of them read 401 fF at sign-off; a
# weaker buffer driving the net is made a sg13g2_buf_4 too. Returns the
# number of nets split.
proc eco_split_long_nets {share prefix} {
  set limits [eco_cell_cap_limits]
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set halo [expr {10 * $dbu}]
  set obstacles [list [flow_keepout]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      set box [$inst getBBox]
      lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set core [$block getCoreArea]
  set jobs {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {![[$source getMaster] isCore]} continue
    set pin [sta::find_pin "[$source getName]/[[$driver getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set key "[[$source getMaster] getName]/[[$driver getMTerm] getName]"
    if {![dict exists $limits $key]} {
      flow_fail "no capacitance limit for $key"
    }
    set cap [[$pin net] capacitance $scene max]
    if {$cap > $share * [dict get $limits $key] * 1e-12} {
      lappend jobs [list $net $driver $cap]
    }
  }
  set index 0
  foreach job $jobs {
    lassign $job net driver cap
    set source [$driver getInst]
    lassign [$source getLocation] x0 y0
    set farthest 0
    set loads {}
    foreach load [net_sinks $net] {
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend loads [list $distance $load $x $y]
      if {$distance >= $farthest} {
        set farthest $distance
        set far_x $x
        set far_y $y
      }
    }
    if {![llength $loads]} continue
    set spot {}
    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8 0.15 0.85 0.1 0.9} {
      set x [expr {round($x0 + $fraction * ($far_x - $x0))}]
      set y [expr {round($y0 + $fraction * ($far_y - $y0))}]
      if {$x < [$core xMin] || $x > [$core xMax] - 4 * $dbu || $y < [$core yMin] || $y > [$core yMax] - 4 * $dbu} continue
      set free 1
      foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          set free 0
          break
        }
      }
      if {$free} {
        set spot [list $x $y]
        break
      }
    }
    if {![llength $spot]} {
      puts [format "long net %s: %.0f fF, no free point between its driver and far load" \
        [$net getName] [expr {$cap * 1e15}]]
      continue
    }
    lassign $spot x y
    set half [expr {abs($x - $x0) + abs($y - $y0)}]
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "${name}_net"]
    eco_touch $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    set moved 0
    foreach item $loads {
      lassign $item distance load
      if {$distance >= $half || [llength $loads] == 1} {
        $load disconnect
        $load connect $driven
        incr moved
      }
    }
    eco_touch $driven
    set master [[$source getMaster] getName]
    if {[regexp {^sg13g2_buf_(1|2)$} $master]} {
      $source swapMaster $buffer_master
      eco_touch_inst $source
    }
    puts [format "long net %s: %.0f fF from %s (%s), %d of %d loads behind %s" \
      [$net getName] [expr {$cap * 1e15}] [$source getName] $master $moved [llength $loads] $name]
    incr index
  }
  return $index
}

# Pins over their capacitance and slew limits, with the limits of the
# calling session: the route stage's 0.3 pF and 1 ns on every pin, which
# are tighter than sign-off's Liberty limits, and the output pads' board
# loads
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

# Worst slack over every endpoint but the given ports. The tdo output's
# setup is set by the tck pad, the TDO register's clock to output and the
# tdo pad, which no edit here changes, and as the worst setup slack it
# would hide every other change in the comparison below.
proc eco_worst_slack_but {min_max ports} {
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [get_property $path_end endpoint]] ni $ports} {
      return [get_property $path_end slack]
    }
  }
  flow_fail "no timing path to any endpoint but $ports"
}

# The figures that this round changes: slack but tdo, tdo, hold, the chain
# heads' scan inputs, the reset bypass's removal in the test modes, and the
# electrical misses
proc eco_figures {stream prefix} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set inner [eco_worst_slack_but max {tdo}]
  set tdo [eco_port_slack max tdo]
  set head_setup 1e9
  set head_hold 1e9
  foreach port {ing_data[0] ing_data[1] ing_data[2] ing_data[3]} {
    foreach path_end [find_timing_paths -from [get_ports $port] -to [get_pins */SCD] -path_delay max] {
      set head_setup [expr {min($head_setup, [get_property $path_end slack])}]
    }
    foreach path_end [find_timing_paths -from [get_ports $port] -to [get_pins */SCD] -path_delay min] {
      set head_hold [expr {min($head_hold, [get_property $path_end slack])}]
    }
  }
  set_case_analysis 1 [get_ports test_mode]
  set removal 1e9
  foreach path_end [find_timing_paths -from [get_ports rst_n] -path_delay min -group_path_count 1] {
    set removal [expr {min($removal, [get_property $path_end slack])}]
  }
  set_case_analysis 0 [get_ports test_mode]
  set scan_enable [eco_scan_enable_hold]
  lassign [eco_electrical_misses] cap slew
  puts $stream [format "${prefix}setup_wns_ns %.3f" $setup]
  puts $stream [format "${prefix}setup_wns_but_tdo_ns %.3f" $inner]
  puts $stream [format "${prefix}tdo_setup_ns %.3f" $tdo]
  puts $stream [format "${prefix}hold_wns_ns %.3f" $hold]
  puts $stream [format "${prefix}scan_input_setup_ns %.3f" $head_setup]
  puts $stream [format "${prefix}scan_input_hold_ns %.3f" $head_hold]
  puts $stream [format "${prefix}reset_test_removal_ns %.3f" $removal]
  puts $stream [format "${prefix}scan_enable_hold_ns %.3f" $scan_enable]
  puts $stream "${prefix}capacitance_misses $cap"
  puts $stream "${prefix}slew_misses $slew"
  flush $stream
  return [list $inner $hold $tdo $cap $slew]
}


# The ECO round. The caller has routed the design and repaired its
# antennas in this session, with both corners loaded and the functional
# constraints read. Writes the figures before and after to the given report
# stream, makes the edits, legalizes them with every other cell locked,
# removes the wires of every touched net and routes them globally; the
# caller routes them in detail. Returns the number of nets to route again.
proc eco_round {stream} {
  global flow_build platform
  set block [ord::get_db_block]

  # rst_n's removal. In the functional mode rst_n is an asynchronous input
  # with no hold check; in scan mode the tester drives it against clk_core.
  # Its hold check is restored from rst_n, 0.15 ns early for the wires that
  # change here, so that the test-mode figures and the hold repair below see
  # it. Its other endpoints are in other clocks' domains and keep the
  # exception.
  unset_path_exceptions -hold -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n] -to [get_clocks {ing_clk tck}]
  set_input_delay -clock clk_core -min -0.15 [get_ports rst_n]
  eco_scan_enable_constraints

  # Parasitics. The estimator marks a net stale when the database changes
  # under it, and the resizer's commands stop with EST-0104 (inconsistent
  # parasitics state) on stale nets: run e2's first routed trial stopped so
  # at its first insert_buffer, after the antenna rounds and an edit made
  # through the database. A placement estimate clears the marks, and the
  # extraction, read after it, stands for every routed net; a net that an
  # edit creates gets the placement estimate. The resizer's edits (delay
  # cells, hold repair) therefore come right after a read of the extraction,
  # and the edits made through the database after them.
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $flow_build/route_eco_before.spef
  estimate_parasitics -placement
  read_spef $flow_build/route_eco_before.spef
  eco_figures $stream routed_

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental

  # SRAM inputs first, since a stronger driver takes hold slack from the
  # SRAM's data paths, which the hold repair below then sees
  lassign [eco_sram_input_drivers 0.45] sram_drivers sram_left
  puts $stream "sram_input_drivers_upsized $sram_drivers"
  foreach item $sram_left {
    puts $stream "sram_input_left $item"
  }
  estimate_parasitics -placement
  read_spef $flow_build/route_eco_before.spef

  puts $stream "reset_bypass_delay_cells [eco_reset_bypass_delays 0.1]"
  puts $stream "scan_enable_delay_cells [eco_scan_enable_delays 0.15 8]"

  # Setup on the extracted wires, by sizing up alone: on run rc5 the repairs
  # at global route left u_frag.segment_read_flow[1] to u_frag.backlog[239]
  # at -0.246 ns on the extraction, through sg13g2_buf_1 repeaters of a
  # fanout tree. Sizing up the cells of the failing paths (11 cells in a
  # session on rc5's routed database) left every register path with
  # +0.31 ns or more, tdo alone short. Sizing moves no net and buys no new
  # wire; the cells that grow are legalized and their nets routed again
  # below, with the other edits. The hold repair after it keeps the setup.
  set sized_before {}
  foreach inst [$block getInsts] {
    dict set sized_before [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal -skip_size_down
  set sized 0
  foreach inst [$block getInsts] {
    if {[dict exists $sized_before [$inst getName]] && [dict get $sized_before [$inst getName]] ne [[$inst getMaster] getName]} {
      incr sized
    }
  }
  puts $stream "setup_cells_sized_up $sized"
  flush $stream

  # The last hold repair, on the extracted wires. The route stage repairs
  # hold on the global route's estimate with a small margin; with 0.2 ns
  # there (run v1) it bought 4,587 hold cells, and four in five of the
  # routed design's hold cells sat on scan shift paths whose chains the
  # extraction showed to meet hold without them. Both corners, with setup
  # kept; a hold cell goes beside its sink, so its new net is short.
  set hold_names [lmap inst [$block getInsts] {$inst getName}]
  set hold_before [llength [lsearch -all -regexp $hold_names {^hold[0-9]+$}]]
  repair_timing -hold -hold_margin 0.05 -setup_margin 0.2 -max_buffer_percent 2
  set hold_names [lmap inst [$block getInsts] {$inst getName}]
  set hold_after [llength [lsearch -all -regexp $hold_names {^hold[0-9]+$}]]
  puts $stream "hold_cells_added [expr {$hold_after - $hold_before}]"
  flush $stream

  # Edits through the database
  puts $stream "scan_input_branches_moved [eco_scan_head_taps 0.3 0.25]"
  puts $stream "long_nets_split [eco_split_long_nets 0.85 eco_long]"

  # Liberty's fanout limit of 8 holds on clock nets too. On run v1 the clock
  # tree stage's far-sink twins came after its fanout twins and left three
  # tree buffers with 9 or 10 sinks; the tree stage now twins last, and any
  # net over the limit here gets a twin in rounds, as there.
  set clock_nets_before {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set clock_nets_before [$net getName] [llength [net_sinks $net]]
    }
  }
  # Clock pins' slew. Sign-off holds registers' clock pins to 150 ps at the
  # typical corner. On run rc7 the leaf buffer (sg13g2_buf_16) under a clock
  # gate in u_frag drove four registers spread over 600 um of one column, and
  # u_frag.backlog[967]/CLK read 185 ps at the slow corner on this session's
  # extraction and 165 ps at sign-off's typical one; the clock tree stage's
  # far-sink twins had not taken it, as its slew on the placement's estimate
  # was under their 0.13 ns. Here the extraction decides: a register clock
  # pin over 0.15 ns at the slow corner gets a twin of its leaf buffer among
  # the far sinks, as in the clock tree stage.
  set far_twins [flow_twin_far_sinks clock_eco_far 0.15 150]
  puts $stream "clock_far_sink_twins $far_twins"
  set twins 0
  for {set round 0} {$round < 4} {incr round} {
    set made [flow_twin_clock_drivers clock_eco_twin_$round]
    incr twins $made
    if {!$made} break
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set name [$net getName]
    if {![dict exists $clock_nets_before $name] || [dict get $clock_nets_before $name] != [llength [net_sinks $net]]} {
      eco_touch $net
    }
  }
  puts $stream "clock_fanout_twins $twins"


  # Only new and resized cells may move: every other cell is locked around
  # the legalization.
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
  if {[catch {check_placement -verbose} message]} {
    flow_fail "check_placement after the ECO edits: $message"
  }
  foreach inst $changed {
    eco_touch_inst $inst
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      eco_touch_inst $inst
      incr moved
    }
  }
  puts $stream "cells_changed [llength $changed]"
  puts $stream "cells_moved $moved"

  # The touched nets lose their wires and are routed again around the
  # others, which keep theirs
  set rerouted 0
  foreach name [dict keys $::eco_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts $stream "nets_rerouted $rerouted"
  flush $stream
  if {[catch {global_route -end_incremental -congestion_report_file $flow_build/route_eco_congestion.rpt} message]} {
    flow_fail "ECO global route: $message"
  }
  return $rerouted
}
