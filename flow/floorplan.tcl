# Skagit-QM floorplan: outline, pad ring, macro column, keep-out, rows and tracks
source flow/common.tcl
set_thread_count [flow_threads]

flow_read_views slow
read_verilog $flow_build/synth.v
link_design skagit_chip
flow_read_sdc flow/func.sdc
flow_check_setup

set block [ord::get_db_block]
set tech [ord::get_db_tech]

set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

proc insts_of {masters {pattern *}} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $masters && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc one_inst {masters pattern} {
  set found [insts_of $masters $pattern]
  if {[llength $found] != 1} {
    flow_fail "expected one instance of $masters named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Core and die size
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cell_area [flow_logic_area_um2]
set keepout_area [expr {$keepout_um * $keepout_um}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization + $keepout_area}]

# The die is die_aspect times as tall as wide and the margin is the same on
# every side, so the core height is die_aspect * width + (die_aspect - 1) * 2 * margin.
set margin [expr {$sealring_and_bondpad_um + $pad_depth_um + $core_ring_space_um}]
set extra_height [expr {($die_aspect - 1.0) * 2.0 * $margin}]
set core_width [expr {(-$extra_height + sqrt($extra_height ** 2 + 4.0 * $die_aspect * $core_area)) / (2.0 * $die_aspect)}]
set die_width [expr {ceil($core_width + 2.0 * $margin)}]

# The outline is frozen with the RTL at 2249 um wide, which meets the die area
# limit. Later RTL changes keep it while the derived width stays within 1% of
# it, and the utilization follows their cell area.
set frozen_die_width 2249
if {abs($die_width - $frozen_die_width) > 0.01 * $frozen_die_width} {
  flow_fail [format "derived die width %.0f um is more than 1%% from the frozen %d um" $die_width $frozen_die_width]
}
puts [format "  derived die width   %10.0f um, frozen at %d um" $die_width $frozen_die_width]
set die_width $frozen_die_width

# The north signal pads must fit the west half of their side
set signal_pad_width [expr {[[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth] / double($dbu)}]
set north_signal_count [llength [lsearch -all -inline -not -regexp [dict get $pad_sides north] {^(io)?v(dd|ss)[0-9]$}]]
set north_width [expr {2.0 * ($sealring_and_bondpad_um + $pad_depth_um + $north_signal_count * $signal_pad_width)}]
set widened ""
if {$north_width > $die_width} {
  set widened [format "  die widened from %.0f um to fit %d north signal pads in the west half" \
    $die_width $north_signal_count]
  set die_width $north_width
}
set die_height [expr {round($die_aspect * $die_width)}]
set core_x0 [expr {ceil($margin / $site_width_um) * $site_width_um}]
set core_y0 [expr {ceil($margin / $row_height_um) * $row_height_um}]
set core_x1 [expr {$core_x0 + floor(($die_width - $margin - $core_x0) / $site_width_um) * $site_width_um}]
set core_y1 [expr {$core_y0 + floor(($die_height - $margin - $core_y0) / $row_height_um) * $row_height_um}]

puts "Floorplan derivation"
puts [format "  standard cells      %10.0f um2" $cell_area]
puts [format "  macros              %10.0f um2" $macro_area]
puts [format "  at %.0f%% utilization  %10.0f um2" [expr {100 * $target_utilization}] [expr {$core_area - $keepout_area}]]
puts [format "  plus keep-out       %10.0f um2 = core %.0f um2" $keepout_area $core_area]
puts [format "  margin per side     %10.0f um (seal ring and bond pad %.0f, pads %.0f, core ring %.0f)" \
  $margin $sealring_and_bondpad_um $pad_depth_um $core_ring_space_um]
puts [format "  core                %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "  die                 %.0f x %.0f um (height / width %.3f)" $die_width $die_height [expr {double($die_height) / $die_width}]]
puts [format "  utilization         %.2f%% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_area)}]]
if {$widened ne ""} {
  puts $widened
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# One tie cell for each constant pin, once the outline follows the
# synthesized area
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  repair_tie_fanout [get_lib_pins */$cell/$pin]
}

# Tracks on the cells' grid
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Pad ring
set pad_offset $sealring_and_bondpad_um
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth_um
make_fake_io_site -name IOLibCSite -width $pad_depth_um -height $pad_depth_um
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# Signal pads are found from the port they carry, supply pads by master and
# by name, which gives kind, side and index (u_vdd_west0)
proc side_pads {side entries} {
  set pads {}
  foreach entry $entries {
    if {[regexp {^(vdd|vss|iovdd|iovss)([0-9])$} $entry -> kind index]} {
      lappend pads [one_inst [dict get $::supply_masters $kind] "*_${kind}_$side$index"]
    } else {
      lappend pads [flow_port_pad $entry]
    }
  }
  return $pads
}

set west [side_pads west [dict get $pad_sides west]]
set east [side_pads east [dict get $pad_sides east]]
set south [side_pads south [dict get $pad_sides south]]
set north [side_pads north [dict get $pad_sides north]]
set north_signals {}
set north_supplies {}
foreach inst $north {
  if {[[$inst getMaster] getName] in [dict values $supply_masters]} {
    lappend north_supplies $inst
  } else {
    lappend north_signals $inst
  }
}

set pad_width [expr {[[[lindex $west 0] getMaster] getWidth] / double($dbu)}]
set corner_end [expr {$pad_offset + $pad_depth_um}]
proc spread {row pads from to {gap 1.0}} {
  set pitch [expr {($to - $from) / [llength $pads]}]
  if {$pitch < $::pad_width + $gap} {
    flow_fail "[llength $pads] pads do not fit between $from and $to um on $row"
  }
  set index 0
  foreach inst $pads {
    set location [expr {floor($from + $pitch * ($index + 0.5) - $::pad_width / 2.0)}]
    place_pad -row $row -location $location [$inst getName]
    incr index
  }
}

spread IO_WEST $west $corner_end [expr {$die_height - $corner_end}]
spread IO_EAST $east $corner_end [expr {$die_height - $corner_end}]
spread IO_SOUTH $south $corner_end [expr {$die_width - $corner_end}]

# North: the signal pads take the west half, and may abut. The supply pads
# follow, all west of the keep-out, with an I/O filler in every gap, because
# some supply pads break the kit's rules where they abut.
set north_middle [expr {$die_width / 2.0}]
set north_packed [expr {$corner_end + [llength $north_signals] * $pad_width}]
if {$north_packed > $north_middle} {
  puts [format "  north signal pads need %.0f um and pass the middle of the side by %.0f um" \
    [expr {$north_packed - $corner_end}] [expr {$north_packed - $north_middle}]]
}
set north_split [expr {max($north_middle, $north_packed)}]
set keepout_x0 [expr {$core_x1 - $keepout_um}]
spread IO_NORTH $north_signals $corner_end $north_split 0.0
spread IO_NORTH $north_supplies $north_split $keepout_x0

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_filler_masters
}

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Standard cells and SRAMs. The SRAMs' VDD! and VDDARRAY! join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
connect_by_abutment

# Bond pads, which also carry the ports
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$sealring_and_bondpad_um / 2.0}]] \
  [lmap inst [insts_of $pad_masters] {$inst getName}]
remove_io_rows

# Macro column, north to south, with a channel under each row for the
# registers at its pins. Every macro is R0, so its pins (bottom edge) face
# the channel below it.
set bank [lindex $macros 0]
set list_ram [lindex $macros 1]
set context [lindex $macros 2]
set grant_ram [lindex $macros 3]
set column [list \
  [list [one_inst $bank *u_bank3.*]] \
  [list [one_inst $bank *u_bank2.*]] \
  [list [one_inst $context *u_ctx_head.*]] \
  [list [one_inst $grant_ram *u_grantq.*]] \
  [list [one_inst $list_ram *u_link.*] [one_inst $list_ram *u_free.*]] \
  [list [one_inst $context *u_ctx_tail.*]] \
  [list [one_inst $bank *u_bank1.*]] \
  [list [one_inst $bank *u_bank0.*]]]
if {[llength [insts_of $macros]] != 9} {
  flow_fail "expected nine SRAMs, found [llength [insts_of $macros]]"
}

set macro_heights 0.0
foreach row $column {
  set height 0.0
  foreach inst $row {
    set height [expr {max($height, [[$inst getMaster] getHeight] / double($dbu))}]
  }
  set macro_heights [expr {$macro_heights + $height}]
}
# Each row is snapped down to the row grid, which can take one row height
# from the channels, so the channel is sized with that allowance.
set channel [expr {floor(($core_y1 - $core_y0 - $macro_heights - [llength $column] * $row_height_um)
  / [llength $column] / $row_height_um) * $row_height_um}]
puts [format "  macro column        %.2f um of macros and %d channels of %.2f um" $macro_heights [llength $column] $channel]
if {$channel < $macro_channel_min_um} {
  flow_fail "the macro column leaves channels of $channel um, less than $macro_channel_min_um"
}

set pair_gap 60.0
set center_x [expr {($core_x0 + $core_x1) / 2.0}]
set top $core_y1
foreach row $column {
  set widths [lmap inst $row {expr {[[$inst getMaster] getWidth] / double($dbu)}}]
  set row_width [expr [join $widths +] + $pair_gap * ([llength $row] - 1)]
  set height [tcl::mathfunc::max {*}[lmap inst $row {expr {[[$inst getMaster] getHeight] / double($dbu)}}]]
  set y [expr {$core_y0 + floor(($top - $height - $core_y0) / $row_height_um) * $row_height_um}]
  set x [expr {$center_x - $row_width / 2.0}]
  foreach inst $row width $widths {
    set snapped [expr {$core_x0 + round(($x - $core_x0) / $site_width_um) * $site_width_um}]
    $inst setOrient R0
    $inst setLocation [um $snapped] [um $y]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width + $pair_gap}]
  }
  set top [expr {$y - $channel}]
}

# Rows stop at the macros' halos
lassign $macro_halo_um halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Pockets. Beside the narrower macro rows (u_link and u_free, u_grantq) the
# column leaves strips, and between u_link and u_free a channel, which the
# placer filled with logic (2,294 cells on run rc2) whose nets cross those
# SRAMs sideways. The global router has no way across an SRAM and fails on
# such a net when a repair buffer shortens it: runs c1 and rc2 stopped with
# GRT-0183 (heap underflow in the router's 3D maze) on a net from the strip
# west of u_link to the channel beside it, in the route stage's electrical
# repair, the second time after a fresh global route too. The pockets
# therefore take no cells: a hard placement blockage covers every stretch
# of each macro row's height, across the column's width, that no macro
# covers.
set column_left 1e12
set column_right -1e12
foreach row $column {
  foreach inst $row {
    set box [$inst getBBox]
    set column_left [expr {min($column_left, [$box xMin])}]
    set column_right [expr {max($column_right, [$box xMax])}]
  }
}
set pockets 0
foreach row $column {
  set spans {}
  set bottom 1e12
  set top_edge -1e12
  foreach inst $row {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top_edge [expr {max($top_edge, [$box yMax])}]
  }
  set x $column_left
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_left span_right
    if {$span_left > $x} {
      odb::dbBlockage_create $block $x $bottom $span_left $top_edge
      incr pockets
    }
    set x [expr {max($x, $span_right)}]
  }
  if {$x < $column_right} {
    odb::dbBlockage_create $block $x $bottom $column_right $top_edge
    incr pockets
  }
}
puts "  pockets beside the macros blocked: $pockets"

# Keep-out for the process monitor and thermal sensor: no cells, no rails
# and no routing below TopMetal1
set keepout [flow_keepout]
# The placement blockage reaches 1 um past the keep-out's west and south
# edges: cells draw their NWell and pSD up to 0.24 um past their outline,
# and on run rc5 scan flops placed flush with the keep-out's west edge
# put 15 such shapes inside it (make check-keepout). Routing obstructions
# cover the keep-out alone.
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block [expr {$keepout_x0 - [um 1.0]}] [expr {$keepout_y0 - [um 1.0]}] $keepout_x1 $keepout_y1
foreach layer $signal_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}
lassign $keepout keepout_left keepout_bottom
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box xMax] <= $keepout_left} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# Macros stay where the column puts them
foreach inst [insts_of $macros] {
  $inst setPlacementStatus LOCKED
}
flow_check_macros

flow_check_supplies
write_db $flow_build/floorplan.odb
