# Standard-cell area of a database by class, held to the flow's own figure
source flow/common.tcl
source flow/clock_fix.tcl
set_thread_count 4

set database [expr {[info exists ::env(AREA_DB)] ? $::env(AREA_DB) : "$flow_build/final.odb"}]
set report [expr {[info exists ::env(AREA_REPORT)] ? $::env(AREA_REPORT) : "build/checks/area/area_report.txt"}]

proc area_fail {message} {
  puts "AREA FAIL: $message"
  exit 1
}

if {![file exists $database]} {
  area_fail "no $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# A test case may add cells before they are classified
if {[info exists ::env(AREA_CASE)]} {
  source $::env(AREA_CASE)
}

# Classes, first match wins: label, master, instance name, role. The role
# "tree" asks for a cell that drives a clock net, "unloaded" for one with an
# input on a clock net and an output that drives nothing. The names are
# those that the flow stages and the OpenROAD commands they call give.
set clock_cell {^sg13g2_(buf|inv|dlygate)}
set scan_label "scan flops (sg13g2_sdf*)"
set classes [list \
  [list $scan_label {^sg13g2_sdf} . any] \
  [list "plain flops" {^sg13g2_df} . any] \
  [list "latches" {^sg13g2_dl[hl]} . any] \
  [list "clock gates" {^sg13g2_s?lgcp_} {^_[0-9]+_$|\.} any] \
  [list "clock gate twins (clock_gate_twin_*)" {^sg13g2_s?lgcp_} {^clock_gate_twin_} any] \
  [list "dummy clock loads (clkload*)" $clock_cell {^clkload} unloaded] \
  [list "clock tree cells driving nothing" $clock_cell . unloaded] \
  [list "clock tree: clock_root_*" $clock_cell {^clock_root_} tree] \
  [list "clock tree: clock_side_*" $clock_cell {^clock_side_} tree] \
  [list "clock tree: clock_port_*" $clock_cell {^clock_port_} tree] \
  [list "clock tree: clock_lift_*" $clock_cell {^clock_lift_} tree] \
  [list "clock tree: clock_ingress_delay_*" $clock_cell {^clock_ingress_delay_} tree] \
  [list "clock tree: clock_gate_out_*" $clock_cell {^clock_gate_out_} tree] \
  [list "clock tree: clock_strong_*" $clock_cell {^clock_strong_} tree] \
  [list "clock tree: clock_far_*" $clock_cell {^clock_far_} tree] \
  [list "clock tree: clock_twin*" $clock_cell {^clock_twin} tree] \
  [list "clock tree: clock_eco_twin_*" $clock_cell {^clock_eco_twin_} tree] \
  [list "clock tree: builder's clkbuf*" $clock_cell {^clkbuf} tree] \
  [list "clock tree: other names" $clock_cell . tree] \
  [list "hold cells (hold*)" . {^hold[0-9]+$} any] \
  [list "egress hold (egress_hold_*)" . {^egress_hold_} any] \
  [list "reset bypass delays" {^sg13g2_dlygate} {^reset_bypass_delay_} any] \
  [list "scan head delays" {^sg13g2_dlygate} {^scan_head_delay_} any] \
  [list "other delay cells" {^sg13g2_dlygate} . any] \
  [list "repair: timing-driven placement (place*)" . {^place[0-9]+$} any] \
  [list "repair: fanout*" . {^fanout[0-9]+$} any] \
  [list "repair: gain*" . {^gain[0-9]+$} any] \
  [list "repair: load_slew*" . {^load_slew[0-9]+$} any] \
  [list "repair: max_cap*, max_length*" . {^max_(cap|length)[0-9]+$} any] \
  [list "repair: wire*" . {^wire[0-9]+$} any] \
  [list "repair: rebuffer*, split*, clone*" . {^(rebuffer|split|clone)[0-9]+$} any] \
  [list "repair: input*, output*" . {^(input|output)[0-9]+$} any] \
  [list "long-net buffers (eco_long_*)" . {^eco_long_} any] \
  [list "tie cells" {^sg13g2_tie(hi|lo)$} . any] \
  [list "antenna diodes at SRAM pins (sram_diode_*)" {^sg13g2_antennanp$} {^sram_diode_} any] \
  [list "antenna repair diodes (ANTENNA_*)" {^sg13g2_antennanp$} {^ANTENNA_} any] \
  [list "synthesized logic (combinational)" . {^(_[0-9]+_|u_[^.]+\..+)$} any] \
]

proc on_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc drives {inst} {
  set state nothing
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {![llength [net_sinks $net]] && ![llength [$net getBTerms]]} continue
    if {[$net getSigType] eq "CLOCK"} {
      return clock
    }
    set state signal
  }
  return $state
}

proc classify {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  foreach class $::classes {
    lassign $class label master_pattern name_pattern role
    if {![regexp $master_pattern $master] || ![regexp $name_pattern $name]} continue
    if {$role eq "tree" && [drives $inst] ne "clock"} continue
    if {$role eq "unloaded" && ([drives $inst] ne "nothing" || ![on_clock_input $inst])} continue
    return $label
  }
  return ""
}

# Standard cells by master type; the rest is counted for the note
set logic_types {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}
set cells {}
set areas {}
foreach class $classes {
  dict set cells [lindex $class 0] 0
  dict set areas [lindex $class 0] 0
}
set others {}
set unclassified {}
set tree {}
set scan_growth 0
set plain_masters {}
set idle_gates 0
set total_cells 0
set total_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type ni $logic_types} {
    set master_name [$master getName]
    if {[$master isBlock]} {
      set kind "SRAM macros"
    } elseif {[$master isPad]} {
      set kind "pads, corners and pad fillers"
    } elseif {$type eq "COVER"} {
      set kind "bond pads"
    } elseif {[string match sg13g2_decap_* $master_name]} {
      set kind "decap cells"
    } elseif {$type eq "CORE_SPACER"} {
      set kind "fill cells"
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set kind "tap and end cells"
    } else {
      set kind "other $type cells"
    }
    dict incr others $kind
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight]}]
  incr total_cells
  incr total_area $area
  set label [classify $inst]
  if {$label eq ""} {
    lappend unclassified "[$inst getName] ([$master getName])"
    continue
  }
  dict incr cells $label
  dict incr areas $label $area
  if {[string match "clock gate*" $label] && [drives $inst] eq "nothing"} {
    incr idle_gates
  }

  # Scan flops against the plain flop of the same drive
  if {$label eq $scan_label} {
    set plain [[ord::get_db] findMaster [regsub {^sg13g2_s} [$master getName] sg13g2_]]
    if {$plain eq "NULL"} {
      area_fail "no plain flop for [$master getName]"
    }
    incr scan_growth [expr {$area - [$plain getWidth] * [$plain getHeight]}]
    dict set plain_masters [$plain getName] 1
  }

  # Clock tree cells by size and by a gate above them
  if {[string match "clock tree:*" $label]} {
    if {![regexp {^sg13g2_(buf_(4|8|16))$} [$master getName] -> size]} {
      set size other
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      area_fail "clock tree cell [$inst getName] has no input net"
    }
    set gating [expr {[flow_gate_above [$input getNet]] eq "" ? "ungated" : "gated"}]
    dict incr tree "$size $gating cells"
    dict incr tree "$size $gating area" $area
  }
}

# Cells that drive an SRAM input, already counted in their classes above
set sram_drivers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [[[$driver getInst] getMaster] isCore]} {
      dict set sram_drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
}
set sram_buffers 0
set sram_buffer_area 0
dict for {name inst} $sram_drivers {
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} continue
  incr sram_buffers
  incr sram_buffer_area [expr {[$master getWidth] * [$master getHeight]}]
}

proc um2 {area} {
  return [expr {double($area) / $::dbu / $::dbu}]
}

proc share {area} {
  if {!$::total_area} {
    return "-"
  }
  return [format "%.2f%%" [expr {100.0 * $area / $::total_area}]]
}

# Table
set lines {}
lappend lines "Standard-cell area by class, $database"
lappend lines ""
lappend lines [format "%-46s %8s %14s %8s" class cells "area um2" share]
set sum_cells 0
set sum_area 0
foreach class $classes {
  set label [lindex $class 0]
  set count [dict get $cells $label]
  set area [dict get $areas $label]
  incr sum_cells $count
  incr sum_area $area
  lappend lines [format "%-46s %8d %14.1f %8s" $label $count [um2 $area] [share $area]]
}
lappend lines [format "%-46s %8d %14.1f %8s" total $sum_cells [um2 $sum_area] [share $sum_area]]
set flow_area [flow_logic_area_um2]
set flow_cells 0
foreach inst [$block getInsts] {
  if {[flow_is_logic $inst]} {
    incr flow_cells
  }
}
lappend lines [format "%-46s %8d %14.1f" "flow's figure (flow_logic_area_um2)" $flow_cells $flow_area]

lappend lines ""
lappend lines [format "The %d scan flops add %.1f um2, %s of the total, over plain flops of the same drive (%s)." \
  [dict get $cells $scan_label] [um2 $scan_growth] [share $scan_growth] [join [lsort [dict keys $plain_masters]] {, }]]

lappend lines ""
lappend lines "Clock tree cells by size and by a clock gate above them"
lappend lines [format "%-10s %8s %14s %8s %14s" size gated "area um2" ungated "area um2"]
foreach size {buf_4 buf_8 buf_16 other} {
  set row [list $size]
  foreach gating {gated ungated} {
    lappend row [expr {[dict exists $tree "$size $gating cells"] ? [dict get $tree "$size $gating cells"] : 0}]
    lappend row [um2 [expr {[dict exists $tree "$size $gating area"] ? [dict get $tree "$size $gating area"] : 0}]]
  }
  lappend lines [format "%-10s %8d %14.1f %8d %14.1f" {*}$row]
}

lappend lines ""
lappend lines "Clock gates whose output drives nothing: $idle_gates, counted with the clock gates."
lappend lines [format "Buffers driving SRAM inputs: %d cells, %.1f um2, counted in their classes above." \
  $sram_buffers [um2 $sram_buffer_area]]
set note {}
foreach kind [lsort [dict keys $others]] {
  lappend note "[dict get $others $kind] $kind"
}
lappend lines "Not standard cells, left out: [expr {[llength $note] ? [join $note {, }] : {none}}]."

# Verdict
set problems {}
if {[llength $unclassified]} {
  lappend problems "[llength $unclassified] of $total_cells cells in no class: [join [lrange $unclassified 0 19] {, }]"
}
if {$total_cells != $flow_cells} {
  lappend problems "$total_cells standard cells against the flow's $flow_cells"
}
if {abs([um2 $sum_area] - $flow_area) > 0.01} {
  lappend problems [format "the classes sum to %.1f um2 against the flow's %.1f um2" [um2 $sum_area] $flow_area]
}
if {!$total_cells} {
  lappend problems "no standard cells in $database"
}
lappend lines ""
foreach problem $problems {
  lappend lines "AREA FAIL: $problem"
}
if {![llength $problems]} {
  lappend lines [format "AREA PASS: %d cells, %.1f um2" $sum_cells [um2 $sum_area]]
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $problems]} {
  exit 1
}
