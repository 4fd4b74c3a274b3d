# Power of one workload at one corner, by cell class, and at idle by clock-tree group
proc report_fail {message} {
  puts "POWER FAIL: $message"
  exit 1
}

foreach name {POWER_NETLIST_FILE POWER_SPEF_FILE POWER_VCD POWER_STOPPED_CLOCKS POWER_CORNER POWER_PAD_LIB POWER_GROUPS POWER_OUT} {
  if {![info exists ::env($name)]} {
    report_fail "$name is not set"
  }
}
set corner $::env(POWER_CORNER)
set corners {
  typ {1p20V_25C 1p20V_25C}
  slow {1p08V_125C 1p08V_125C}
}
if {![dict exists $corners $corner]} {
  report_fail "no corner $corner"
}
lassign [dict get $corners $corner] cells_suffix sram_suffix

# Liberty: the corner's standard cells, the given pad view and the SRAMs.
# A macro with no view at this corner takes its typical one, and its
# figures are then estimates.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells_suffix.lib $::env(POWER_PAD_LIB)]
set sram_views $corner
foreach macro {1P_1024x64 1P_1024x16 1P_64x64 2P_256x32} {
  set view $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_${corner}_$sram_suffix.lib
  if {![file exists $view]} {
    set view $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
    set sram_views typical
  }
  lappend libs $view
}
foreach lib $libs {
  if {![file exists $lib]} {
    report_fail "no $lib"
  }
  read_liberty $lib
}

read_verilog $::env(POWER_NETLIST_FILE)
link_design skagit_chip

# Propagated clocks, so that clock pins see the tree's slews
set ::clock_tree_built 1
read_sdc flow/func.sdc
if {$::env(POWER_SPEF_FILE) ne ""} {
  read_spef $::env(POWER_SPEF_FILE)
}

# The tree's cells are classed before any clock is deleted
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc cell_kind {cell} {
  set master [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $master]} {
    return sram
  }
  if {[string match sg13g2_IOPad* $master]} {
    return pad
  }
  if {$master in $::gate_cells} {
    return gate
  }
  if {[dict exists $::registers [get_full_name $cell]]} {
    return register
  }
  return logic
}

proc net_loads {driver} {
  if {[$driver is_top_level_port]} {
    set net [get_nets -quiet [get_full_name $driver]]
  } else {
    set net [get_nets -quiet -of_objects $driver]
  }
  # An unconnected output gives NULL, not an empty list
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc output_pins {cell} {
  return [get_pins -quiet -of_objects $cell -filter "direction == output"]
}

# Walk from every clock source through the tree. A cell keeps the first
# class it is reached with, except that an ungated path overrides a gated one.
proc class_clock_tree {} {
  set class [dict create]
  set objects [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[$source is_top_level_port]} {
        if {[get_property $source direction] eq "output"} continue
      } else {
        set root [get_cells -of_objects $source]
        dict set class [get_full_name $root] trunk
        dict set objects [get_full_name $root] $root
      }
      lappend queue [list $source 0]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item driver gated
    foreach load [net_loads $driver] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      set outputs [output_pins $cell]
      set kind [cell_kind $cell]
      set next $gated
      switch $kind {
        register {
          if {[get_property $load is_register_clock]} {
            set wanted [expr {$gated ? "gated_register" : "ungated_register"}]
            if {![dict exists $class $name] || $wanted eq "ungated_register"} {
              dict set class $name $wanted
            }
          }
          continue
        }
        sram {
          continue
        }
        gate {
          if {[get_property $load lib_pin_name] ne "CLK"} continue
          set wanted [expr {$gated ? "gate_below_gate" : "gate"}]
          set next 1
        }
        pad {
          set wanted pad
        }
        default {
          # Antenna diodes on the clock nets drive nothing
          if {$outputs eq ""} continue
          set wanted [expr {$gated ? "branch" : "trunk"}]
        }
      }
      if {[dict exists $class $name]} {
        set known [dict get $class $name]
        if {$known eq $wanted || $gated || $known ni {branch gate_below_gate}} continue
      }
      dict set class $name $wanted
      dict set objects $name $cell
      foreach output $outputs {
        lappend queue [list $output $next]
      }
    }
  }

  # Tree cells that drive an SRAM clock pin. The leaf beside a macro usually
  # clocks a few registers too, so one SRAM pin among its loads is enough.
  dict for {name kind} $class {
    if {$kind ni {trunk branch}} continue
    foreach load [net_loads [lindex [output_pins [dict get $objects $name]] 0]] {
      if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $load] ref_name]]} {
        dict set class $name sram_buffer
        break
      }
    }
  }
  return $class
}

if {$::env(POWER_GROUPS)} {
  set tree_class [class_clock_tree]
}

foreach clock $::env(POWER_STOPPED_CLOCKS) {
  delete_clock [get_clocks $clock]
}

read_vcd -scope power_top/tb/dut $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  report_fail "no activity annotation: $annotation"
}

sta::redirect_string_begin
report_power -digits 8
set text [sta::redirect_string_end]
puts $text
set stream [open $::env(POWER_OUT) w]
puts $stream "corner $corner sram_views $sram_views annotated $annotated unannotated $unannotated"
set found {}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
         $line -> group internal switching leakage total]} {
    puts $stream "class $group $internal $switching $leakage $total"
    lappend found $group
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {$group ni $found} {
    report_fail "report_power has no $group row"
  }
}

# Idle groups: dynamic power (internal and switching) of the tree's classes,
# leakage of every cell, and the rest by cell kind
if {$::env(POWER_GROUPS)} {
  set sums [dict create]
  foreach group {trunk gate branch sram_buffer ungated_register leakage rest_logic rest_sram rest_pad} {
    dict set sums $group 0.0
    dict set counts $group 0
  }
  set scene [sta::cmd_scene]
  foreach cell [get_cells *] {
    set power [sta::instance_power $cell $scene]
    lassign $power internal switching leakage total
    set dynamic [expr {$internal + $switching}]
    set name [get_full_name $cell]
    set group ""
    if {[dict exists $tree_class $name]} {
      switch [dict get $tree_class $name] {
        trunk { set group trunk }
        gate - gate_below_gate { set group gate }
        branch { set group branch }
        sram_buffer { set group sram_buffer }
        ungated_register { set group ungated_register }
      }
    }
    if {$group eq ""} {
      switch [cell_kind $cell] {
        sram { set group rest_sram }
        pad { set group rest_pad }
        default { set group rest_logic }
      }
    }
    dict set sums $group [expr {[dict get $sums $group] + $dynamic}]
    dict incr counts $group
    dict set sums leakage [expr {[dict get $sums leakage] + $leakage}]
  }
  dict for {group value} $sums {
    puts $stream "idle $group [dict get $counts $group] $value"
  }
}
close $stream
puts "POWER DONE $corner"
