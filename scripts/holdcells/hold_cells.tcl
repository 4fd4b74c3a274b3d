# Hold cells of a placed or routed database, counted by mode and by cause
source flow/common.tcl
source flow/clock_fix.tcl

set database $::env(HOLD_DB)
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set mode $::env(HOLD_MODE)
set report $::env(HOLD_REPORT)

flow_read_views fast
read_db $database
set ::clock_tree_built 1
flow_read_sdc flow/$mode.sdc
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
if {$spef ne ""} {
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# Chains of hold cells, from the cell whose input is driven by anything else
set heads {}
set cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr cells
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver eq "" || ![is_hold_cell [$driver getInst]]} {
    lappend heads $inst
  }
}
if {!$cells} {
  puts "HOLD CELLS FAIL: no hold cells in $database"
  exit 1
}

proc pin_value {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set counts {}
set removable 0
set unread 0
foreach head $heads {
  # Walk the chain while each cell drives exactly one hold cell
  set chain [list $head]
  set tail $head
  while 1 {
    set sinks [net_sinks [[$tail findITerm X] getNet]]
    if {[llength $sinks] != 1 || ![is_hold_cell [[lindex $sinks 0] getInst]]} break
    set tail [[lindex $sinks 0] getInst]
    lappend chain $tail
  }
  set length [llength $chain]
  set input [get_pins [$head getName]/A]
  set output [get_pins [$tail getName]/X]
  set slack [pin_value $output slack_min]
  set delay ""
  set in_arrival [pin_value $input arrival_min_rise]
  set out_arrival [pin_value $output arrival_min_rise]
  if {$in_arrival ne "" && $out_arrival ne ""} {
    set delay [expr {$out_arrival - $in_arrival}]
  }

  # Cause, from what the chain feeds and where its path starts
  set sinks [net_sinks [[$tail findITerm X] getNet]]
  set cause ""
  foreach sink $sinks {
    set master [[$sink getInst] getMaster]
    set pin_name [[$sink getMTerm] getName]
    if {[$master isBlock]} {
      set cause "SRAM input pin"
    } elseif {$pin_name in {SCD SI}} {
      set cause "scan shift path"
    }
  }
  if {$cause eq ""} {
    set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {![llength $paths]} {
      set cause "no timed path in $mode"
    } else {
      set path [lindex $paths 0]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start direction] eq "input"} {
        set cause "input port"
      } else {
        set launch_pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "direction == input && is_clock"] 0]
        set capture_pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "direction == input && is_clock"] 0]
        set skew ""
        if {$launch_pin ne "" && $capture_pin ne ""} {
          set launch [pin_value $launch_pin arrival_min_rise]
          set capture [pin_value $capture_pin arrival_max_rise]
          if {$launch ne "" && $capture ne ""} {
            set skew [expr {$capture - $launch}]
          }
        }
        if {$skew eq ""} {
          set cause "other endpoint"
          incr unread
        } elseif {$skew > 0.2} {
          set cause "clock skew over 0.2 ns"
        } else {
          set cause "short path, skew 0.2 ns or less"
        }
      }
    }
  }

  # Cells that the chain's slack alone would pay for
  set spare 0
  if {$slack ne "" && $delay ne "" && $delay > 0 && $slack > 0} {
    set spare [expr {min($length, int($slack / ($delay / $length)))}]
  }
  incr removable $spare
  dict incr counts $cause $length
}

set stream [open $report w]
puts $stream "Hold cells in $database, mode $mode, fast corner[expr {$spef ne "" ? ", extracted wires" : ", placement estimate"}]"
puts $stream [format "%-36s %6d" "hold cells" $cells]
puts $stream [format "%-36s %6d" "chains" [llength $heads]]
dict for {cause count} $counts {
  puts $stream [format "  %-34s %6d" $cause $count]
}
puts $stream [format "%-36s %6d" "covered by the chain's slack alone" $removable]
close $stream
set stream [open $report]
puts [read $stream]
close $stream
