# Skagit-QM hand-off: one mode's constraints on the final design, clocks propagated
source flow/common.tcl

set mode $::env(HANDOFF_MODE)
flow_read_views slow
read_db $::env(HANDOFF_DB)
set ::clock_tree_built 1
flow_read_sdc flow/$mode.sdc
write_sdc -no_timestamp -digits 6 [file join $::env(HANDOFF_DIR) $::env(HANDOFF_STEM)_$mode.sdc]
