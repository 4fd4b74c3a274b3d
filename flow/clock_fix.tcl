# Skagit-QM clock-net fixes shared by the clock tree and ECO stages

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# The net that a twin of a clock buffer takes at its input. Behind a leaf
# lift (clock_lift_* delay cells ahead of the leaf buffer) the twin would
# hang on the last delay cell's output, which then drives the wire out to
# the twin: on run rc5 such a sg13g2_dlygate4sd3_1 took 0.87 ns into 58 fF,
# u_mbist_g2.active launched 0.7 ns late into a -0.640 ns setup miss, and
# flow_backlog[15] came 0.37 ns after every other clk_core register. The
# twin therefore gets its own copy of the lift's delay cells, from the
# lift's source net, placed with it. Returns the net for the twin's input.
proc flow_twin_input {inst name x y} {
  set net [[$inst findITerm A] getNet]
  set chain {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {![string match sg13g2_dlygate* [[$cell getMaster] getName]] || ![string match clock_lift_* [$cell getName]]} break
    set chain [linsert $chain 0 $cell]
    set net [[$cell findITerm A] getNet]
  }
  set block [ord::get_db_block]
  set step 0
  foreach cell $chain {
    set copy [odb::dbInst_create $block [$cell getMaster] "${name}_lift_$step"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_lift_${step}_net"]
    $net setSigType CLOCK
    [$copy findITerm X] connect $net
    incr step
  }
  return $net
}

# Liberty's fanout limit of 8 holds on clock nets too. The tree builder leaves
# a net of up to 16 sinks on one buffer (9 such buffers in the first sign-off
# run), so each clock buffer with more than eight sinks gets a twin, on the
# same input, that takes the half of its sinks farther from it. Returns the
# number of twins.
proc flow_twin_clock_drivers {prefix} {
  set block [ord::get_db_block]
  set twins 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set loads [net_sinks $net]
    if {[llength $loads] <= 8} continue
    lassign [$inst getLocation] x0 y0
    set ranked {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $load]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    set twin [odb::dbInst_create $block [$inst getMaster] "${prefix}_$twins"]
    set xs {}
    set ys {}
    foreach item $far {
      lassign [[[lindex $item 1] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set twin_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set twin_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $twin setLocation $twin_x $twin_y
    $twin setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "${prefix}_${twins}_net"]
    $driven setSigType CLOCK
    [$twin findITerm A] connect [flow_twin_input $inst "${prefix}_$twins" $twin_x $twin_y]
    [$twin findITerm X] connect $driven
    foreach item $far {
      set load [lindex $item 1]
      $load disconnect
      $load connect $driven
    }
    incr twins
  }
  return $twins
}

# Sign-off holds clock pins to 150 ps of slew at the typical corner. A leaf
# net whose registers see more than the given slew at the slow corner gets a
# stronger driver: a buffer becomes a sg13g2_buf_16, any other driver (a clock
# gate or a test mux) gets one beside it. Returns {upsized buffered}.
proc flow_strengthen_clock_drivers {prefix limit} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set slow_nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(sdf|dfr)} [[$inst getMaster] getName]]} continue
    set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    dict set slow_nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  set upsized 0
  set beside 0
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        $inst swapMaster $strong
        incr upsized
      }
      continue
    }
    set loads [net_sinks $net]
    set buffer [odb::dbInst_create $block $strong "${prefix}_$beside"]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "${prefix}_${beside}_net"]
    $driven setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    foreach load $loads {
      $load disconnect
      $load connect $driven
    }
    incr beside
  }
  return [list $upsized $beside]
}

# Registers whose data input is reached from the given input ports, through
# the pads, buffers, hold cells and logic but not through a scan input
proc flow_port_registers_from {net depth} {
  if {$depth > 24 || [dict exists $::flow_port_seen [$net getName]]} {
    return {}
  }
  dict set ::flow_port_seen [$net getName] 1
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    if {[regexp {^sg13g2_(sdf|dfr)} [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[flow_port_registers_from [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc flow_port_registers {patterns} {
  set block [ord::get_db_block]
  set registers {}
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_full_name $port]]
    set ::flow_port_seen {}
    foreach pad_iterm [[$bterm getNet] getITerms] {
      foreach out [[$pad_iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach inst [flow_port_registers_from [$out getNet] 0] {
            dict set registers [$inst getName] $inst
          }
        }
      }
    }
  }
  return [dict values $registers]
}

# The first clock gate above a clock pin's net, or ""
proc flow_gate_above {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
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

# Clock buffers by load. Each buffer on a clock net, but those of the
# ingress port structure, becomes the smallest of sg13g2_buf_4, buf_8 and
# buf_16 whose load at the given scene is under its limit (pF). Buffers with
# no clock gate above them get a limit of their own for buf_4: they switch at
# idle, when every gate is closed. A new size changes its parent's load, so
# the pass runs until nothing changes. Returns the number of buffers resized.
proc flow_size_clock_buffers {scene small_limit medium_limit ungated_small_limit} {
  set block [ord::get_db_block]
  set sizes [list \
    [[ord::get_db] findMaster sg13g2_buf_4] $small_limit \
    [[ord::get_db] findMaster sg13g2_buf_8] $medium_limit \
    [[ord::get_db] findMaster sg13g2_buf_16] 1e9]
  set ungated_sizes [lreplace $sizes 1 1 $ungated_small_limit]
  set resized {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set changes {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
      if {[string match clock_port_* [$inst getName]]} continue
      set pin [sta::find_pin "[$inst getName]/X"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set load [[$pin net] capacitance $scene max]
      set choices [expr {[flow_gate_above [[$inst findITerm A] getNet]] eq "" ? $ungated_sizes : $sizes}]
      foreach {master limit} $choices {
        if {$load < $limit * 1e-12} break
      }
      if {$master ne [$inst getMaster]} {
        lappend changes [list $inst $master]
      }
    }
    if {![llength $changes]} break
    foreach item $changes {
      lassign $item inst master
      $inst swapMaster $master
      dict set resized [$inst getName] 1
    }
  }
  return [dict size $resized]
}

# A clock pin's slew on a leaf whose driver is already the strongest buffer
# comes from the wire. On full-4 a sg13g2_buf_16 drove five registers over
# 666 um, across a channel of the macro column, and its two farthest clock
# pins saw 209 ps at the typical corner against 150 ps. Each buffer-driven
# clock net with a register clock pin over the given slew at the slow corner
# and a sink farther than the given distance (um) from its driver gets a twin
# on the same input, placed among the far sinks, which takes the sinks
# farther than half the net's reach. Returns the number of twins.
proc flow_twin_far_sinks {prefix limit reach} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(sdf|dfr)} [[$inst getMaster] getName]]} continue
    set slew [get_property [sta::find_pin "[$inst getName]/CLK"] slew_max]
    if {![string is double -strict $slew] || $slew <= $limit} continue
    dict set nets [[[$inst findITerm CLK] getNet] getName] 1
  }
  set twins 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x0 y0
    set ranked {}
    set longest 0
    foreach load [net_sinks $net] {
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend ranked [list $distance $load]
      set longest [expr {max($longest, $distance)}]
    }
    if {$longest < $reach * 1000 || [llength $ranked] < 2} continue
    set far {}
    foreach item $ranked {
      if {[lindex $item 0] > $longest / 2} {
        lappend far [lindex $item 1]
      }
    }
    set twin [odb::dbInst_create $block [$inst getMaster] "${prefix}_$twins"]
    set xs {}
    set ys {}
    foreach load $far {
      lassign [[$load getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set twin_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set twin_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $twin setLocation $twin_x $twin_y
    $twin setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "${prefix}_${twins}_net"]
    $driven setSigType CLOCK
    [$twin findITerm A] connect [flow_twin_input $inst "${prefix}_$twins" $twin_x $twin_y]
    [$twin findITerm X] connect $driven
    foreach load $far {
      $load disconnect
      $load connect $driven
    }
    incr twins
  }
  return $twins
}
