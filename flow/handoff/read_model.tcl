# Skagit-QM hand-off: the Liberty models read back by OpenSTA

proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

set expected_nominal {slow {1.08 125} typ {1.2 25} fast {1.32 -40}}
set latency {}
foreach path $::env(HANDOFF_CHECK_LIBS) {
  if {![regexp {_(slow|typ|fast)\.lib$} $path -> corner]} {
    fail "$path: no corner in the file name"
  }
  set before [get_libs -quiet *]
  if {[catch {read_liberty $path} message]} {
    fail "$path: $message"
  }
  set library [get_libs -quiet skagit_chip_$corner]
  if {$library eq "" || $library in $before} {
    fail "$path: no library skagit_chip_$corner"
  }
  set cell [get_lib_cells -quiet skagit_chip_$corner/skagit_chip]
  if {$cell eq ""} {
    fail "$path: no cell skagit_chip"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream

  # Arcs by role, and a few of them by name. report_lib_cell and the arc
  # sets' full_name crash OpenSTA on this model, so the names are put
  # together here.
  set roles {}
  set timed_outputs {}
  set arc_sets [$cell timing_arc_sets]
  foreach arc_set $arc_sets {
    dict incr roles [$arc_set role]
    lappend timed_outputs [get_name [$arc_set to]]
  }
  foreach arc_set [lrange $arc_sets 0 5] {
    set from [$arc_set from]
    puts "  arc [expr {$from eq "NULL" ? "" : "[get_name $from] -> "}][get_name [$arc_set to]] [$arc_set role]"
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$path: no $role arcs"
    }
  }

  # Pins bit by bit, and those that the model leaves without timing
  set names [lmap pin [get_lib_pins skagit_chip_$corner/skagit_chip/*] {get_name $pin}]
  set bits {}
  set untimed {}
  set supplies {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
    lappend bits $name
    set direction [get_property [get_lib_pins skagit_chip_$corner/skagit_chip/$name] direction]
    if {$direction eq "output" && $name ni $timed_outputs} {
      lappend untimed $name
    }
    if {[regexp {^(IO)?V(DD|SS)$} $name] && ![string match *pg_pin* $text]} {
      lappend supplies $name
    }
  }
  if {[llength $untimed]} {
    puts "  outputs without an arc: [join $untimed]"
  }
  if {[llength $supplies]} {
    puts "  supply ports as plain input pins: [join $supplies]"
  }

  # The corner's own operating point and clock latency
  if {![regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> voltage] ||
      ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> temperature]} {
    fail "$path: no nominal voltage or temperature"
  }
  lassign [dict get $expected_nominal $corner] expected_voltage expected_temperature
  if {$voltage != $expected_voltage || $temperature != $expected_temperature} {
    fail "$path: nominal $voltage V $temperature C, not $expected_voltage V $expected_temperature C"
  }
  if {![regexp {pin\("clk_core"\).*?timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} \
      $text -> clock_latency]} {
    fail "$path: no clk_core latency"
  }
  dict set latency $corner $clock_latency
  puts [format "LIBERTY %s: %d pins, %d arc sets (%s), %s V %s C, clk_core latency %s ns" [file tail $path] \
    [llength $bits] [llength $arc_sets] [join [lmap {role count} $roles {string cat "$count $role"}] ", "] \
    $voltage $temperature $clock_latency]
}

# With every corner loaded in one session the fast model can take the slow
# delays, so the clock latency must fall from slow to fast.
if {[dict exists $latency slow] && [dict exists $latency typ] && [dict exists $latency fast]} {
  if {!([dict get $latency slow] > [dict get $latency typ] && [dict get $latency typ] > [dict get $latency fast])} {
    fail "clk_core latency does not fall from slow to fast: $latency"
  }
}
puts "HANDOFF PASS Liberty models"
