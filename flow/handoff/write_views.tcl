# Skagit-QM hand-off: netlists, abstract and parasitics from the final database
source flow/common.tcl
set_thread_count $::env(HANDOFF_THREADS)

set stem [file join $::env(HANDOFF_DIR) $::env(HANDOFF_STEM)]
set logs [file join $::env(HANDOFF_DIR) logs]
flow_read_views slow
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne "skagit_chip"} {
  flow_fail "top block is [$block getName], not skagit_chip"
}

# Die box in microns, for the GDS and LEF read-back
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set stream [open $logs/die.txt w]
puts $stream [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
close $stream

# The flow's own netlist is written the same way, so the two must match
write_verilog $logs/final_from_db.v

# Physical-only masters by LEF class: fill, decap, antenna diodes, taps and
# end caps, I/O fillers and corners, bond pads
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT PAD_SPACER COVER COVER_BUMP}
set physical_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical_types} {
    dict incr physical_count [$master getName]
  }
}
foreach {master count} $physical_count {
  puts "physical-only $master $count"
}

write_verilog -include_pwr_gnd ${stem}_physical.v
if {[dict size $physical_count]} {
  write_verilog -remove_cells [dict keys $physical_count] $stem.v
} else {
  write_verilog $stem.v
}

write_abstract_lef -bloat_occupied_layers $stem.lef

# The kit's reference OpenRCX rules cover nominal interconnect only, so one
# extraction serves all three corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef ${stem}_slow.spef
if {![file exists ${stem}_slow.spef]} {
  flow_fail "extraction gave no parasitics"
}
file copy -force ${stem}_slow.spef ${stem}_typ.spef
file copy -force ${stem}_slow.spef ${stem}_fast.spef
