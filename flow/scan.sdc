# Skagit-QM scan mode: clk_core at 25 MHz through the test-mode muxes, TAP still on tck
set sdc_mode scan
source flow/clocks.tcl
