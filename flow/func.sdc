# Skagit-QM functional mode: all five clocks, test pins at 0
set sdc_mode func
source flow/clocks.tcl
