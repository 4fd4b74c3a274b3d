# Skagit-QM hand-off: netlist, abstract, constraints and parasitics read back by OpenROAD
source flow/common.tcl

proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

set netlist $::env(HANDOFF_CHECK_NETLIST)
set physical_netlist [string match *_physical.v $netlist]
flow_read_views $::env(HANDOFF_CORNER)
if {[catch {read_verilog $netlist; link_design skagit_chip} message]} {
  fail "$netlist: $message"
}
set block [ord::get_db_block]

# Physical-only cells in the physical netlist alone
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT PAD_SPACER COVER COVER_BUMP}
set instances 0
set physical 0
foreach inst [$block getInsts] {
  incr instances
  if {[[$inst getMaster] getType] in $physical_types} {
    incr physical
  }
}
if {$physical_netlist ? $physical == 0 : $physical > 0} {
  fail "$netlist: $physical physical-only instances"
}
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
puts "NETLIST [file tail $netlist]: $instances instances, $physical physical-only, [llength $ports] ports"

# Abstract: outline, and every pin a port on the side of its pad
if {[info exists ::env(HANDOFF_CHECK_LEF)]} {
  set lef $::env(HANDOFF_CHECK_LEF)
  if {[catch {read_lef $lef} message]} {
    fail "$lef: $message"
  }
  set master [[ord::get_db] findMaster skagit_chip]
  if {$master eq "NULL"} {
    fail "$lef: no macro skagit_chip"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $::env(HANDOFF_DIE) die_left die_bottom die_right die_top
  set width [expr {round(($die_right - $die_left) * $dbu)}]
  set height [expr {round(($die_top - $die_bottom) * $dbu)}]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "$lef: size [$master getWidth] by [$master getHeight], not the die's $width by $height"
  }
  set side_of {}
  foreach {side names} $::pad_sides {
    foreach name $names {
      dict set side_of $name $side
    }
  }
  set pins {}
  set signal_pins {}
  set problems {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    lappend pins $name
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend signal_pins $name
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
    set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {![dict exists $side_of $name]} {
      lappend problems "pin $name has no pad"
    } elseif {$nearest ne [dict get $side_of $name]} {
      lappend problems "pin $name is on the $nearest side, its pad on the [dict get $side_of $name]"
    }
  }
  foreach port $ports {
    if {$port ni $pins} {
      lappend problems "port $port has no pin"
    }
  }
  foreach pin $signal_pins {
    if {$pin ni $ports} {
      lappend problems "pin $pin is no port of the netlist"
    }
  }
  if {[llength $problems]} {
    fail "$lef: [join $problems {; }]"
  }
  puts "LEF [file tail $lef]: [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}] um, [llength $pins] pins, [llength $signal_pins] signal pins on their pads' sides"
}

# Constraints: a query that matches nothing fails the read
set sdc $::env(HANDOFF_CHECK_SDC)
if {[catch {flow_strict_queries; read_sdc $sdc} message]} {
  fail "$sdc: $message"
}
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {![llength $clocks]} {
  fail "$sdc: no clocks"
}
puts "SDC [file tail $sdc]: clocks [join $clocks]"

set spef $::env(HANDOFF_CHECK_SPEF)
if {[catch {read_spef $spef} message]} {
  fail "$spef: $message"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "$spef: no annotation report"
}
puts "SPEF [file tail $spef]: $unannotated drivers without parasitics"
