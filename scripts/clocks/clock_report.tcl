# Clock insertion delays and skew at the registers, and eg_clk against eg_data at the pads, for one mode at one corner
source flow/common.tcl
set_thread_count 1

proc clocks_fail {message} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

foreach name {CLOCKS_DB CLOCKS_SPEF CLOCKS_MODE CLOCKS_SDC CLOCKS_CORNER CLOCKS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    clocks_fail "$name is not set"
  }
}
set database $::env(CLOCKS_DB)
set spef $::env(CLOCKS_SPEF)
set mode $::env(CLOCKS_MODE)
set sdc $::env(CLOCKS_SDC)
set corner $::env(CLOCKS_CORNER)
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    clocks_fail "no $path"
  }
}
if {$corner ni {slow typ fast}} {
  clocks_fail "unknown corner $corner"
}

# One corner in the session. With the slow and fast views loaded together
# the fast arrivals of the divided egress clock take the slow delays up to
# the divider (see flow/corners.tcl).
flow_read_views $corner
read_db $database

# CLOCKS_SPEF=none times a database without extraction on placement
# parasitics, and every figure is then an estimate
if {$spef eq "none"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  clocks_fail "no $spef"
}

set ::clock_tree_built 1
flow_read_sdc $sdc

# Clocks of each mode: scan has no ing_clk and no divided egress clock
set mode_clocks {
  func {clk_core ing_clk tck eg_clk_div eg_clk}
  bist {clk_core ing_clk tck eg_clk_div eg_clk}
  scan {clk_core tck eg_clk}
}
set all_clock_names {clk_core ing_clk tck eg_clk_div eg_clk}
if {![dict exists $mode_clocks $mode]} {
  clocks_fail "unknown mode $mode"
}
set expected [dict get $mode_clocks $mode]
foreach name $expected {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    clocks_fail "$sdc defines no clock $name for mode $mode"
  }
  if {![get_property $clock is_propagated]} {
    clocks_fail "clock $name is not propagated in mode $mode"
  }
}

# Clock edges in ns, from the waveform
proc edge_time {clock edge} {
  set waveform [$clock waveform]
  set index [expr {$edge eq "^" ? 0 : 1}]
  return [sta::time_sta_ui [lindex $waveform $index]]
}

# Arrivals at a pin as report_arrival gives them: one entry per clock edge
# and pin transition, with the early and late arrival
proc pin_arrivals {pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      clocks_fail "unparsed arrival line at [get_full_name $pin]: $line"
    }
    foreach {transition early late} [list rise $rise_min $rise_max fall $fall_min $fall_max] {
      if {$early eq "---" || $late eq "---"} continue
      lappend arrivals [list $clock $edge $transition $early $late]
    }
  }
  return $arrivals
}

# Register and SRAM clock pins take the rising transition. The insertion
# delay counts from the edge of the clock at its source port, so a pin below
# an odd number of inversions counts from the falling edge.
# The egress divider's register drives eg_clk_div's source buffer. Its clock
# pin is where eg_clk_div branches from clk_core, not a sink that the tree
# balances (it leads the divided registers by its clock-to-output and their
# tree), so it is reported as a kind of its own.
set divider_cells {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins u_clkrst.u_eg_clk_div.u_buf/A]]] {
  if {[get_property $pin direction] eq "output"} {
    lappend divider_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
if {[llength $divider_cells] != 1} {
  clocks_fail "u_clkrst.u_eg_clk_div.u_buf/A has [llength $divider_cells] drivers, not the divider's register alone"
}
set sinks [dict create]
set divider_seen 0
foreach pin [all_registers -clock_pins] {
  set instance [get_cells -of_objects $pin]
  set kind [expr {[string match RM_IHPSG13_* [get_property $instance ref_name]] ? "sram" : "register"}]
  if {[get_full_name $instance] in $divider_cells} {
    set kind divider
    set divider_seen 1
  }
  set seen {}
  foreach arrival [pin_arrivals $pin] {
    lassign $arrival clock_name edge transition early late
    if {$transition ne "rise"} continue
    if {$clock_name in $seen} {
      clocks_fail "[get_full_name $pin] rises on both edges of $clock_name in mode $mode"
    }
    lappend seen $clock_name
    set edge_ns [edge_time [get_clocks $clock_name] $edge]
    dict lappend sinks "$clock_name $kind" [list [expr {$late - $edge_ns}] [get_full_name $pin]]
  }
}

if {!$divider_seen} {
  clocks_fail "the divider's register [lindex $divider_cells 0] has no register clock pin"
}

set stream [open $::env(CLOCKS_OUT) w]
puts $stream "parasitics $mode $corner $parasitics"
foreach name $all_clock_names {
  if {$name ni $expected} {
    puts $stream "undefined $mode $corner $name"
    continue
  }
  foreach kind {register divider sram} {
    if {![dict exists $sinks "$name $kind"]} continue
    set delays [lsort -real -index 0 [dict get $sinks "$name $kind"]]
    set total 0.0
    foreach entry $delays {
      set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $delays 0] minimum first_pin
    lassign [lindex $delays end] maximum last_pin
    set count [llength $delays]
    if {$maximum <= 0.0} {
      clocks_fail "clock $name reaches its ${kind}s with no network delay in mode $mode"
    }
    puts $stream [format "latency %s %s %s %s %d %.4f %.4f %.4f %.4f %s %s" $mode $corner $name $kind $count \
      $minimum $maximum [expr {$total / $count}] [expr {$maximum - $minimum}] $first_pin $last_pin]
  }
}
foreach name $expected {
  if {$name ne "eg_clk" && ![dict exists $sinks "$name register"]} {
    clocks_fail "clock $name reaches no register clock pin in mode $mode"
  }
}

# eg_clk leaves through its pad as a copy of its master clock (eg_clk_div,
# or clk_core in scan), and its arrival at the port is reported under its
# own name. That rise is set against the launch of every eg_data bit at its
# port, both from the master clock's rising edge at time 0.
set master [expr {"eg_clk_div" in $expected ? "eg_clk_div" : "clk_core"}]
set clock_early ""
foreach arrival [pin_arrivals [get_ports eg_clk]] {
  lassign $arrival clock_name edge transition early late
  if {$clock_name eq "eg_clk" && $edge eq "^" && $transition eq "rise"} {
    set edge_ns [edge_time [get_clocks eg_clk] ^]
    set clock_early [expr {$early - $edge_ns}]
    set clock_late [expr {$late - $edge_ns}]
  }
}
if {$clock_early eq ""} {
  clocks_fail "no rising arrival of eg_clk at its port in mode $mode"
}
set data_early ""
set data_late ""
set bits 0
foreach port [get_ports {eg_data[*]}] {
  set found 0
  foreach arrival [pin_arrivals $port] {
    lassign $arrival clock_name edge transition early late
    if {$clock_name ne $master || $edge ne "^"} continue
    set found 1
    set edge_ns [edge_time [get_clocks $master] ^]
    set early [expr {$early - $edge_ns}]
    set late [expr {$late - $edge_ns}]
    if {$data_early eq "" || $early < $data_early} {
      set data_early $early
      set early_bit [get_full_name $port]
    }
    if {$data_late eq "" || $late > $data_late} {
      set data_late $late
      set late_bit [get_full_name $port]
    }
  }
  if {!$found} {
    clocks_fail "[get_full_name $port] is not launched by $master in mode $mode"
  }
  incr bits
}
puts $stream [format "pads %s %s %s %.4f %.4f %.4f %.4f %d %s %s" $mode $corner $master $clock_early $clock_late \
  $data_early $data_late $bits $early_bit $late_bit]
close $stream
puts "CLOCKS DONE $mode $corner"
