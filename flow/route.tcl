# Skagit-QM routing: SRAM antenna cells, global route, antenna repair, fill cells, detailed route
source flow/common.tcl
source flow/corners.tcl
source flow/clock_fix.tcl
source flow/eco_edits.tcl
set_thread_count [flow_threads]

# Both corners, so that the repairs at global route keep hold at the fast
# corner and setup at the slow one
flow_read_corners
read_db $flow_build/scan_hold.odb
set ::clock_tree_built 1
flow_read_sdc flow/func.sdc
unset_case_analysis [get_ports scan_en]
# Scan enable stays free in the flow's sessions, and each scan input's path
# to the first flop of its chain stays timed, as sign-off times it in the
# functional modes: ing_data against ing_clk into the SCD pin of an ingress
# register. With the path cut here, hold repair for the ingress data bits put
# up to 8 hold cells ahead of the split to the chain head, and on run v1 the
# four scan inputs missed their functional setup by up to 1.767 ns.
# The egress clocks' hold was repaired at the fast corner alone. With both
# corners loaded their latencies mix, so their hold is left out of this
# session's repairs; sign-off times them one corner at a time.
set_false_path -hold -to [get_clocks {eg_clk eg_clk_div}]

# Sign-off holds every output without a limit of its own to the kit
# Liberty's default of 0.3 pF, which OpenSTA does not apply; slews are held to
# 1 ns for the repairs (the Liberty allows 2.5). The output pads' board loads
# are left alone.
set_max_capacitance 0.3 [current_design]
set_max_transition 1.0 [current_design]
set_dont_touch [get_nets -of_objects [get_pins u_pads.*/pad]]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $platform/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_dont_use [concat $dont_use_cells sg13g2_IOPad*]
# Delay cells serve only the hold repair at global route (see the power
# recovery below); the ECO round on the extracted wires has them again
set_dont_use {sg13g2_dlygate*}

# The SRAM abstracts have no antenna values, so the checker cannot see a long
# wire into a macro input, nor one from a macro output to a gate. A diode goes
# beside each macro input and beside each gate that a macro drives.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  set name "sram_diode_$::diodes"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # Macro pins sit on the bottom edge: the diode goes in the channel below
      set pin [$iterm getBBox]
      add_diode $net [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$pin yMin] - round(5.0 * $dbu)}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        add_diode $net {*}[[$load getInst] getLocation]
      }
    }
  }
}
puts "antenna diodes at the SRAMs: $diodes"

# Electrical repair on placement parasitics, before the global route. On run
# c1 the repair on the global route's wires put a buffer 5 um west of
# u_link's SRAM, unlegalized, and the incremental route of its net stopped
# with GRT-0183 (heap underflow in the 3D maze). Buffers that this repair
# puts in are legalized before the router sees them, which leaves the repair
# below little to add.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 40
set_case_analysis 0 [get_ports test_mode]
global_connect
detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow_fail "check_placement: $message"
}

# Global-route capacity as in the stages before it
flow_routing_adjustments

# The router stops with GRT-0116 while any overflow is left; the database
# is then kept for the congestion map.
if {[catch {global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $flow_build/route_congestion.rpt} message]} {
  write_db $flow_build/route_overflow.odb
  flow_fail "global route: $message"
}
set overflow 0

estimate_parasitics -global_routing
puts [format "global route: setup %.3f ns, hold %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Wire delay now known: repair what the global route shows, then route the
# changed nets again.
#
# Margins. Sign-off reads detailed routes, extracted at the slow corner with
# maximum RC, which the global route's estimate does not see. On route-s the
# repairs here left every functional endpoint with setup slack of 0 ns or more
# and hold slack of 0.045 ns, and sign-off then read setup -0.421 ns
# (105 endpoints), hold -0.151 ns at the slow corner (bank 3's data inputs),
# SRAM data outputs loaded to 65-160 fF against their 64 fF limit and SRAM
# inputs with up to 0.85 ns of slew against 0.595 ns. The repairs here
# therefore keep 0.5 ns of setup, 40% of capacitance and 30% of slew in hand.
# Hold keeps 0.05 ns: with 0.2 ns (run v1) this repair bought 4,587 hold
# cells, 4,854 of the routed design's 6,208 sat on scan shift paths, and the
# slack of 5,073 cells' chains met hold at the fast corner on the extraction
# without them. The last hold repair is the ECO stage's, on extracted wires.
set route_setup_margin 0.5
set route_hold_margin 0.05

# The incremental global router stops with GRT-0183 (heap underflow in its
# 3D maze, an open fault of the router) on a net whose new buffer stands
# unlegalized against an SRAM: run c1 met it on a buffer 5 um from u_link's
# SRAM, and run rc2 on a sg13g2_buf_8 that the electrical repair put 3.5 um
# west of the same SRAM, ahead of a net into the channel between u_link and
# u_free. After the error the router's state is broken (a fresh global route
# in the same session stopped with GRT-0171). The electrical repairs, which
# buffer long nets, therefore run without the incremental router: their
# cells are legalized and the whole design is then routed globally afresh
# (about 2.5 minutes a time). The timing repairs, which mostly resize and
# buffer short nets, keep the incremental router.
proc route_repair_design {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 30 -cap_margin 40
  set_case_analysis 0 [get_ports test_mode]
  global_connect
  detailed_placement
  if {[catch {global_route -congestion_iterations 100 \
      -congestion_report_file [file join $::flow_build route_congestion_repair.rpt]} message]} {
    write_db $::flow_build/route_overflow.odb
    flow_fail "global route after the electrical repair: $message"
  }
  estimate_parasitics -global_routing
}
proc route_repair_timing {script} {
  global_route -start_incremental
  if {[catch {uplevel #0 $script} message]} {
    write_db $::flow_build/route_repair.odb
    flow_fail "route repair '$script': $message"
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

route_repair_design
route_repair_timing {
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  # Hold at both corners: the branches' latencies grow with the corner, so a
  # few skew-bound paths miss at the slow one too. Hold cells keep the setup
  # margin, and setup is repaired again after them: without both, hold repair
  # here took setup from -0.20 to -0.94 ns.
  unset_dont_use {sg13g2_dlygate*}
  repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin -max_buffer_percent 5
  set_dont_use {sg13g2_dlygate*}
}
# Hold cells are weak drivers, and one that lands ahead of a long wire
# drives it unsized: on the trial pins-1 a hold cell drove 586 fF, and on
# full-4 the BIST enables of u_free and u_link, behind hold cells, slewed
# 1.73 ns. The electrical repair therefore runs again after the hold repair.
route_repair_design
# Cells on paths with slack are made smaller once the hold cells are in, with
# the same setup margin. On run p2's global route (run rp-1) this took 1,865
# cells and 8,030 um2 without moving setup or hold; the slew and capacitance
# repair after it catches any driver left too weak.
#
# On run rc4 the repairs at global route, which then had every buffer cell
# to choose from, left 153 of their buffers (wire*, place*, load_slew*,
# max_cap*) as sg13g2_dlygate4sd3_1, whose delay grows steeply with load
# (1.41 ns into 0.2 pF); three of them on one path from u_enqueue.state[1]
# left setup at -0.630 ns on the extraction after routing, where the global
# route had shown it inside the 0.5 ns margin. The delay cells are therefore
# barred from every repair at global route but the hold repair.
route_repair_timing {
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
  repair_timing -recover_power 100 -setup_margin $route_setup_margin
}
route_repair_design
set grt_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set grt_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route after repair: setup %.3f ns, hold %.3f ns" $grt_setup $grt_hold]
# The global route's estimate reads about 0.6 ns worse than extraction does
# on this kit, so detailed routing starts from up to 0.7 ns short.
if {$grt_setup < -0.7} {
  write_db $flow_build/route_timing.odb
  flow_fail "setup misses by more than 0.7 ns at global route"
}

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
global_connect
if {[catch {check_placement} message]} {
  flow_fail "check_placement after antenna repair: $message"
}

write_db $flow_build/route_grt.odb

detailed_route \
  -output_drc $flow_build/route_drc.rpt \
  -droute_end_iter 64 \
  -save_guide_updates \
  -verbose 1
set violations [detailed_route_num_drvs]
write_db $flow_build/route_drt.odb

# Antenna repair on the routed nets. Diodes need free sites, so fill cells
# go in only after it: with the rows already filled, the first routed run
# stopped here with DPL-0036.
set antenna_violations [check_antennas -report_file $flow_build/route_antenna.rpt]
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route \
    -output_drc $flow_build/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $flow_build/route_antenna.rpt]
}

# ECO on the extracted wires, in this session (see flow/eco_edits.tcl), and
# the touched nets routed again in detail with the antenna rounds as above
define_process_corner -ext_model_index 0 X
set eco_stream [open $flow_build/route_eco.rpt w]
unset_dont_use {sg13g2_dlygate*}
set eco_nets [eco_round $eco_stream]
if {$eco_nets > 0} {
  detailed_route \
    -output_drc $flow_build/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas -report_file $flow_build/route_antenna.rpt]
  for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    global_connect
    detailed_route \
      -output_drc $flow_build/route_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
    set violations [detailed_route_num_drvs]
    set antenna_violations [check_antennas -report_file $flow_build/route_antenna.rpt]
  }
}

# Fill cells only: decap cells break M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {[catch {check_placement} message]} {
  flow_fail "check_placement after filling: $message"
}
flow_check_supplies

write_db $flow_build/route.odb

# Timing on extracted wires, after the database is saved. The extraction
# reaches the timer only through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/route.spef
read_spef $flow_build/route.spef
puts $eco_stream "router_violations $violations"
puts $eco_stream "antenna_violations $antenna_violations"
eco_figures $eco_stream ""
close $eco_stream
set summary $flow_build/route.rpt
set stream [open $summary w]
puts $stream "overflow $overflow"
puts $stream "router_violations $violations"
puts $stream "antenna_violations $antenna_violations"
puts $stream "sram_diodes $diodes"
puts $stream [format "grt_setup_wns_ns %.3f" $grt_setup]
puts $stream [format "grt_hold_wns_ns %.3f" $grt_hold]
puts $stream [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $stream [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "hold_wns_ns_slow %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $stream [format "standard_cell_area_um2 %.0f" [flow_logic_area_um2]]
close $stream
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $flow_build/route_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $flow_build/route_timing.rpt
set stream [open $summary]
puts [read $stream]
close $stream
