# Clock-gate coverage of a netlist: the share of flip-flops clocked through a clock gate

# Netlist and top module, from GATE_NETLIST and GATE_TOP
set netlist [expr {[info exists env(GATE_NETLIST)] ? $env(GATE_NETLIST) : "build/flow/synth.v"}]
set top [expr {[info exists env(GATE_TOP)] ? $env(GATE_TOP) : "skagit_chip"}]
set limit_pct 92.0

proc fail {message} {
  puts "GATING FAIL: $message"
  exit 1
}

if {![file exists $netlist]} {
  fail "no netlist $netlist"
}

# Typical-corner views; only the cell functions and pin roles are used
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {1P_1024x64 1P_1024x16 1P_64x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
if {[catch {read_verilog $netlist} message]} {
  fail "cannot read $netlist: $message"
}
if {[catch {link_design $top} message] || [get_cells *] eq ""} {
  fail "cannot link $top in $netlist"
}

# Walk back from a clock net to the cell that forms its clock. Buffers,
# inverters, delay cells and input pads pass the clock on, and the test-mode
# clock muxes pass their functional input (A0). Result: {gate NAME}, {port NAME} or
# {cell NAME}. Nets already walked are remembered.
array set root_of_net {}
proc clock_root {net} {
  global root_of_net
  set path {}
  set root {}
  while {$root eq ""} {
    set name [get_full_name $net]
    if {[info exists root_of_net($name)]} {
      set root $root_of_net($name)
      break
    }
    lappend path $name
    set ports [get_ports -quiet -of_objects $net]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$ports ne "" && $drivers eq ""} {
      set root [list port [get_full_name [lindex $ports 0]]]
      break
    }
    if {[llength $drivers] != 1} {
      set root [list none $name]
      break
    }
    set cell [get_cells -of_objects $drivers]
    set ref [get_property $cell ref_name]
    set cell_name [get_full_name $cell]
    if {[regexp {^sg13g2_s?lgcp_} $ref]} {
      set root [list gate $cell_name]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)} $ref]} {
      set net [get_nets -of_objects [get_pins $cell_name/A]]
    } elseif {$ref eq "sg13g2_IOPadIn"} {
      set net [get_nets -of_objects [get_pins $cell_name/pad]]
    } elseif {[regexp {^sg13g2_mux2_} $ref]} {
      set net [get_nets -of_objects [get_pins $cell_name/A0]]
    } else {
      set root [list cell $cell_name]
    }
  }
  foreach name $path {
    set root_of_net($name) $root
  }
  return $root
}

# Flip-flops of the kit; the SRAM macros count as registers in STA but are not flops
set flops 0
set gated 0
set groups {synchroniser divider tck other}
foreach group $groups {
  set ungated($group) {}
}
foreach cell [all_registers -edge_triggered -cells] {
  set ref [get_property $cell ref_name]
  if {![string match sg13g2_* $ref]} {
    continue
  }
  incr flops
  set name [get_full_name $cell]
  set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
  if {[llength $clock_pin] != 1} {
    fail "$name ($ref) has no single clock pin"
  }
  set net [get_nets -quiet -of_objects $clock_pin]
  if {$net eq ""} {
    set root [list none unconnected]
  } else {
    set root [clock_root $net]
  }
  if {[lindex $root 0] eq "gate"} {
    incr gated
    continue
  }

  # Ungated flops by group: synchronisers and the divider by name, then
  # the TAP and everything else on tck, then the rest
  if {[regexp {sync|_rst\.stage} $name]} {
    set group synchroniser
  } elseif {[regexp {divide_q} $name]} {
    set group divider
  } elseif {$root eq {port tck}} {
    set group tck
  } else {
    set group other
  }
  lappend ungated($group) "$name  (clock from [join $root { }])"
}

if {$flops == 0} {
  fail "no flip-flops in $netlist"
}

set titles {synchroniser "synchronisers" divider "divider" tck "TAP and tck domain" other "other"}
puts "Clock-gate coverage of $netlist"
puts [format "  %-22s %6s" group flops]
foreach group $groups {
  puts [format "  %-22s %6d" [dict get $titles $group] [llength $ungated($group)]]
}
set share [expr {100.0 * $gated / $flops}]
puts [format "  flops %d, gated %d, ungated %d" $flops $gated [expr {$flops - $gated}]]
puts [format "  coverage %.2f%%, limit at least %.0f%%" $share $limit_pct]

foreach group $groups {
  if {[llength $ungated($group)] == 0} {
    continue
  }
  puts "Ungated, [dict get $titles $group]:"
  foreach line [lsort -dictionary $ungated($group)] {
    puts "  $line"
  }
}

if {$share < $limit_pct} {
  fail [format "coverage %.2f%% is below %.0f%%" $share $limit_pct]
}
puts [format "GATING PASS: %.2f%%" $share]
exit 0
