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
    $twin setLocation [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]] \
      [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    $twin setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "${prefix}_${twins}_net"]
    $driven setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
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
