# Skagit-QM constraints, shared by the three mode files (func.sdc, scan.sdc, bist.sdc)
if {![info exists sdc_mode] || $sdc_mode ni {func scan bist}} {
  error "clocks.tcl: set sdc_mode to func, scan or bist first"
}
set functional [expr {$sdc_mode ne "scan"}]
set core_period [expr {$functional ? 9.765625 : 40.0}]
set crossing_bound 9.765625

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]

# TAP clock, asynchronous to every other clock
create_clock -name tck -period 50.0 [get_ports tck]

if {$functional} {
  # Ingress clock, forwarded by the host
  create_clock -name ing_clk -period 10.0 [get_ports ing_clk]

  # Egress clock: the divider register drives the one clock buffer in
  # u_clkrst. The divided clock is defined on that buffer's output, not on the
  # register, because the tree builder crashes on a clock at a divider's own
  # output.
  set divider_output [get_pins u_clkrst.u_eg_clk_div.u_buf/X]
  create_generated_clock -name eg_clk_div -source [get_ports clk_core] -divide_by 2 $divider_output

  # The forwarded clock leaves through an output pad. It is generated on the
  # port as a combinational copy of eg_clk_div, so the egress data count from
  # its edge at the pin.
  create_generated_clock -name eg_clk -source $divider_output -master_clock eg_clk_div \
    -combinational [get_ports eg_clk]
} else {
  # In scan the eg_clk pad forwards clk_core through the test-mode mux
  create_generated_clock -name eg_clk -source [get_ports clk_core] -master_clock clk_core \
    -combinational [get_ports eg_clk]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode pins
if {$functional} {
  # Functional clocks and resets at every test-mode mux
  set_case_analysis 0 [get_ports test_mode]
  # No scan shift outside the scan mode
  set_case_analysis 0 [get_ports scan_en]
  # The clock muxes then pass only their functional input, but OpenSTA's clock
  # network ignores case analysis and puts clk_core on every ingress and
  # egress register as a second clock. Cutting the test input's arc agrees
  # with the case analysis and removes it.
  set_disable_timing -from A1 -to X [get_cells u_clkrst.u_clk_*_mux.u_mux]
} else {
  # clk_core clocks every scanned register and the reset synchronisers are
  # bypassed. scan_en stays free, so shift and capture are both timed.
  set_case_analysis 1 [get_ports test_mode]
  # As in the functional modes, the clock muxes' unused input is cut to agree
  # with the case analysis; it also leaves ing_clk without a load to time.
  set_disable_timing -from A0 -to X [get_cells u_clkrst.u_clk_*_mux.u_mux]
}

# Derates, 5% early and late on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board: drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 8.0 [get_ports {ing_xoff eg_clk eg_valid eg_sos eg_data[*] spi_miso irq_n}]
set_load 3.0 [get_ports tdo]

# Every port is at a pad, so its budget counts from the clock's edge at the
# clock pin, and the tree's latency is part of each port path.

# Ingress bus, 4.5 ns after ing_clk at the pin
set ingress_inputs [get_ports {ing_valid ing_sof ing_data[*]}]
if {$functional} {
  set ingress_clock {-clock ing_clk}
  set_input_delay {*}$ingress_clock -max 4.5 $ingress_inputs
  set_input_delay {*}$ingress_clock -min 0.0 $ingress_inputs
}

# Egress bus, 8.8 ns before eg_clk at the pin. The forwarded clock itself
# leaves within 40% of its period, like every other timed port.
set egress_outputs [get_ports {eg_valid eg_sos eg_data[*]}]
if {$functional} {
  set egress_clock {-clock eg_clk}
  set_output_delay {*}$egress_clock -max 8.8 $egress_outputs
  set_output_delay {*}$egress_clock -min 0.0 $egress_outputs
  set divided_clock {-clock eg_clk_div}
  set_output_delay {*}$divided_clock -max [expr {0.4 * 2.0 * $core_period}] [get_ports eg_clk]
  set_output_delay {*}$divided_clock -min 0.0 [get_ports eg_clk]
}

# TAP, 40% of the TCK period. The tester launches TDI and TMS on the falling
# edge, and TDO changes on the falling edge for the next device's rising edge.
set tap_budget [expr {0.4 * 50.0}]
set tap_clock {-clock tck}
set_input_delay {*}$tap_clock -clock_fall -max $tap_budget [get_ports {tdi tms}]
set_input_delay {*}$tap_clock -clock_fall -min 0.0 [get_ports {tdi tms}]
set_output_delay {*}$tap_clock -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_clock -min 0.0 [get_ports tdo]

# Scan: the ingress and egress pads and scan_en are timed against clk_core,
# 40% of the 40 ns scan period. The ing_clk pad drives only the cut input of
# its clock mux here, and gets the same budget.
if {!$functional} {
  lappend ingress_inputs [get_ports ing_clk]
  set scan_budget [expr {0.4 * $core_period}]
  set scan_clock {-clock clk_core}
  set_input_delay {*}$scan_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$scan_clock -min 0.0 [get_ports scan_en]
  set_input_delay {*}$scan_clock -max $scan_budget $ingress_inputs
  # The reset synchronisers are bypassed, so the tester drives rst_n as a
  # scan input and its recovery and removal at the flops are timed.
  set_input_delay {*}$scan_clock -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$scan_clock -min 0.0 [get_ports rst_n]
  set_input_delay {*}$scan_clock -min 0.0 $ingress_inputs
  set_output_delay {*}$scan_clock -max $scan_budget [get_ports eg_clk]
  set_output_delay {*}$scan_clock -min 0.0 [get_ports eg_clk]
  set_output_delay {*}$scan_clock -max $scan_budget $egress_outputs
  set_output_delay {*}$scan_clock -min 0.0 $egress_outputs
}

# Asynchronous ports: the resets enter reset synchronisers, the SPI pins are
# sampled by synchronisers on clk_core, and ing_xoff, spi_miso and irq_n are
# read by asynchronous receivers. They get a zero delay against the clock of
# their own domain only so that their paths start.
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
if {$functional} {
  lappend async_inputs [get_ports rst_n]
}
set async_outputs [get_ports {ing_xoff spi_miso irq_n}]
set core_clock {-clock clk_core}
set_input_delay {*}$core_clock 0.0 $async_inputs
set_input_delay {*}$tap_clock 0.0 [get_ports trst_n]
set_output_delay {*}$core_clock 0.0 $async_outputs
lappend async_inputs [get_ports trst_n]

# No board clock to budget against: bounded to one core period instead.
set_max_delay -ignore_clock_latency $crossing_bound -from $async_inputs
# Hold is meaningless without a common clock, see the bound above.
set_false_path -hold -from $async_inputs
# Outputs read by asynchronous receivers, bounded to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -to $async_outputs
# Hold is meaningless without a common clock, see the bound above.
set_false_path -hold -to $async_outputs

# Clock-domain crossings
# tck and clk_core meet only through synchronisers: the TDR start toggles into
# clk_core and the done and fail bits back to tck. Bound to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk_core]
# Hold is meaningless between asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# Done and fail bits into tck, synchronised there. Bound to one core period.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks tck]
# Hold is meaningless between asynchronous clocks, see the bound above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

if {$functional} {
  # Ingress FIFOs: Gray write pointers and the qualified FIFO words into
  # clk_core, and the ingress hold and out-of-reset flags through
  # synchronisers. Bound to one core period.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ing_clk] -to [get_clocks clk_core]
  # Hold is meaningless between asynchronous clocks, see the bound above.
  set_false_path -hold -from [get_clocks ing_clk] -to [get_clocks clk_core]
  # Gray read pointers and the ingress hold back into ing_clk, through
  # synchronisers. Bound to one core period.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk_core] -to [get_clocks ing_clk]
  # Hold is meaningless between asynchronous clocks, see the bound above.
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ing_clk]
}
