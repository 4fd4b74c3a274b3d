# Skagit-QM flow settings shared by every stage (Yosys and OpenROAD)

# Paths
set flow_build build/flow
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Kit views
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set pad_lef $kit/sg13g2_io/lef/sg13g2_io.lef
set bondpad_lef $platform/lef/bondpad_70x70.lef
set macros {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_1024x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Liberty by corner: standard cells, pads, SRAMs
set corner_suffix {
  slow {1p08V_125C 1p08V_3p0V_125C 1p08V_125C}
  typ {1p20V_25C 1p2V_3p3V_25C 1p20V_25C}
  fast {1p32V_m40C 1p32V_3p6V_m40C 1p32V_m55C}
}

proc corner_libs {corner} {
  global kit macros corner_suffix
  lassign [dict get $corner_suffix $corner] cells pads srams
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_${corner}_$cells.lib \
    $kit/sg13g2_io/lib/sg13g2_io_${corner}_$pads.lib]
  foreach macro $macros {
    lappend libs $kit/sg13g2_sram/lib/${macro}_${corner}_$srams.lib
  }
  return $libs
}

# Synthesis
set core_period_ns 9.765625
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1

# Floorplan: utilization, shape and the ring around the core
set target_utilization 0.53
set die_aspect 1.4
set sealring_and_bondpad_um 140.0
set pad_depth_um 180.0
set core_ring_space_um 40.0
set keepout_um 300.0
set macro_channel_min_um 40.0
set macro_halo_um {10.0 5.0}
set site_name CoreSite
set row_height_um 3.78
set site_width_um 0.48
set pad_masters {sg13g2_IOPadIn sg13g2_IOPadOut16mA sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
set pad_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads along each side, west and east from south to north, north and south
# from west to east. A port name stands for its pad, vdd0 for the supply pad
# u_vdd_<side>0. The north signal pads take the west half of their side,
# the TAP pads first, because only the west strip beside bank 3 has room for
# the registers at the TAP pads.
set pad_sides {
  west {
    vdd0 vss0 iovss0 ing_xoff ing_data[0] ing_data[1] ing_data[2] ing_data[3] ing_data[4]
    ing_data[5] ing_data[6] ing_data[7] ing_valid ing_clk ing_sof ing_data[8] ing_data[9]
    ing_data[10] ing_data[11] ing_data[12] ing_data[13] ing_data[14] ing_data[15] iovdd0
    vdd1 vss1
  }
  east {
    vdd0 vss0 iovss0 eg_data[0] eg_data[1] eg_data[2] eg_data[3] eg_data[4] eg_data[5]
    eg_data[6] eg_data[7] eg_valid eg_clk eg_sos eg_data[8] eg_data[9] eg_data[10]
    eg_data[11] eg_data[12] eg_data[13] eg_data[14] eg_data[15] iovdd0 vdd1 vss1
  }
  north {
    tdo tck tdi tms trst_n spi_cs_n spi_sclk spi_mosi spi_miso irq_n vdd0 vss0 iovdd0 iovss0
  }
  south {
    vss0 iovdd0 rst_n clk_core test_mode scan_en iovss0 vdd0
  }
}
set supply_masters {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}

# Routing: signals on Metal1 to Metal5, grid on the top metals
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_min_layer Metal2
set route_max_layer Metal5

# Placement. The cells fill about a quarter of the area beside the macros,
# and at 0.62 the placer packed them around the control memories at
# mid-height, where detailed routing then failed on Metal2.
set place_density 0.45

# Stages stop here when something is wrong
proc flow_fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc flow_threads {} {
  if {[info exists ::env(THREADS)] && $::env(THREADS) in {4 8}} {
    return $::env(THREADS)
  }
  return 8
}

# Kit views into an OpenROAD session
proc flow_read_views {corner} {
  global tech_lef cell_lef pad_lef bondpad_lef kit macros
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $pad_lef
  read_lef $bondpad_lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
}

# A constraint that matches nothing stops the stage: the query commands are
# wrapped so that an empty answer without -quiet is an error.
proc flow_strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info procs ::flow_loose_$command] ne ""} continue
    rename ::$command ::flow_loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::flow_loose_COMMAND {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

# Electrical repair. test_mode is held by case analysis in every flow
# session, and repair_design leaves a constant net alone, so its net once
# drove the SRAM wrappers and egress muxes across the die from a
# sg13g2_buf_1 at 5.1 ns of slew in run route-b, over sign-off's limit. The
# case is lifted for the repair and set back to the functional value.
proc flow_repair_design {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

# Global-route capacity. Tracks on the cells' grid come from the floorplan.
# The macro column leaves vertical routes only in the strips beside it, so
# capacity is reserved moderately. On the spread placement, 0.4 on Metal2,
# 0.3 on Metal3 and 0.1 above routed with no overflow in about two minutes,
# while 0.65 and 0.5 still overflowed after ten extra iterations. On the
# first, denser placement, 0.15 with nothing above routed globally but left
# 25,000 violations after two detailed passes around the control memories.
proc flow_routing_adjustments {} {
  set_global_routing_layer_adjustment Metal2 0.4
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.1
  set_global_routing_layer_adjustment Metal5 0.1
}

# Timing on global-route parasitics, from the clock tree on. The tree
# builder and the placement estimate route a net straight across the macro
# column; the global route takes it through the channels between the SRAMs
# or round the column's ends. On run full-2 the clock arrivals grew by
# 0.76 ns on average and up to 2 ns from the hold stage's estimate to the
# route stage's global route, so hold repair made against the estimate left
# -2.391 ns there. The clock tree stage therefore routes globally once the
# tree is built, and reads the arrivals for its lift and repairs on those
# wires. The hold stages repair on placement parasitics: with the core clock
# split by side, register arrivals there lie within about 0.25 ns of the
# global route's (run grt-2), and their repair on global-route wires was slow
# and weak. The route stage routes afresh.
proc flow_global_route {name} {
  flow_routing_adjustments
  if {[catch {global_route -congestion_iterations 100 \
      -congestion_report_file [file join $::flow_build ${name}_congestion.rpt]} message]} {
    flow_fail "$name: global route: $message"
  }
  estimate_parasitics -global_routing
}

# Netlist and placement edits between these two are routed again
# incrementally, and the parasitics estimated from the new wires.
proc flow_edit_begin {} {
  global_route -start_incremental
}

proc flow_edit_end {} {
  global_route -end_incremental
  # Edits made through the database leave nets marked stale, which a
  # global-route estimate does not clear and the next repair then refuses
  # (EST-0104); a placement estimate clears them first.
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

proc flow_read_sdc {path} {
  flow_strict_queries
  if {[catch {read_sdc $path} message]} {
    flow_fail "$path: $message"
  }
}

# Unconstrained endpoints, unclocked registers, missing delays and loops
proc flow_check_setup {} {
  set report [file join $::flow_build check_setup.rpt]
  check_setup -verbose > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    flow_fail "check_setup found problems, see $report"
  }
}

# Every supply pin of every instance is on a net
proc flow_check_supplies {} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $missing]} {
    puts [join [lrange $missing 0 19] \n]
    flow_fail "[llength $missing] supply pins are not connected"
  }
}

# The I/O cell that carries a port (its bond pad shares the net)
proc flow_port_pad {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    flow_fail "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $::pad_masters} {
      return [$iterm getInst]
    }
  }
  flow_fail "port $port reaches no pad"
}

# Standard cells only: pads, fillers, macros and bond pads aside
proc flow_is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && [$master getType] ne "CORE_SPACER"}]
}

proc flow_logic_area_um2 {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![flow_is_logic $inst]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Macros: inside the core, clear of each other and of the keep-out, R0 or MX,
# on the placement grid, and locked
proc flow_keepout {} {
  set core [[ord::get_db_block] getCoreArea]
  set size [expr {round($::keepout_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [list [expr {[$core xMax] - $size}] [expr {[$core yMax] - $size}] [$core xMax] [$core yMax]]
}

proc flow_check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [expr {round($::site_width_um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign [flow_keepout] keepout_left keepout_bottom
  set placed {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend problems "$name is not locked"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend problems "$name is [$inst getOrient], not R0 or MX"
    }
    if {([$box xMin] - [$core xMin]) % $site != 0} {
      lappend problems "$name is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMax] > $keepout_left && [$box yMax] > $keepout_bottom} {
      lappend problems "$name enters the keep-out"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
          [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }
    lappend placed $inst
  }
  if {[llength $placed] != 9} {
    lappend problems "[llength $placed] macros placed, not nine"
  }
  if {[llength $problems]} {
    puts [join $problems \n]
    flow_fail "illegal macro placement"
  }
}
