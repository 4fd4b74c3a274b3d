# The chain list from scan insertion with two flops of chain 1 swapped, which
# the reorder's check against the database must refuse
source flow/common.tcl
source flow/clock_fix.tcl
flow_read_views slow
read_db $flow_build/dft.odb

set stream [open $flow_build/scan_chains_dft.txt]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
set first [lsearch -regexp $lines {^chain 1 }]
set swapped [lreplace $lines [expr {$first + 10}] [expr {$first + 11}] \
  [lindex $lines [expr {$first + 11}]] [lindex $lines [expr {$first + 10}]]]

set flow_build build/flow/scan_reorder_bad
file mkdir $flow_build
set stream [open $flow_build/scan_chains_dft.txt w]
puts $stream [join $swapped \n]
close $stream
source flow/scan_reorder.tcl
