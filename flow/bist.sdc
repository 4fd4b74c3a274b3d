# Skagit-QM memory BIST mode
#
# The March controllers drive the SRAMs' BIST ports from registers, which the
# functional mode already times at 102.4 MHz, because no case analysis holds
# those enables. Holding them at 1 here could only remove paths, so this mode
# uses the functional constraints unchanged.
set sdc_mode bist
source flow/clocks.tcl
