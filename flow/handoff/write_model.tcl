# Skagit-QM hand-off: Liberty model of the chip at one corner, functional mode
source flow/common.tcl
set_thread_count $::env(HANDOFF_THREADS)

set corner $::env(HANDOFF_CORNER)
set stem [file join $::env(HANDOFF_DIR) $::env(HANDOFF_STEM)]
flow_read_views $corner
read_db $::env(HANDOFF_DB)
read_spef ${stem}_$corner.spef

# The board driver on a clock pin would be counted into every arc of the
# model, so the mode's set_driving_cell is applied to the other inputs only.
# OpenSTA cannot remove a driving cell once set, and set_drive does not
# override it in delay calculation.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port] && [get_property $source direction] eq "input"} {
        lappend clock_ports [get_full_name $source]
      }
    }
  }
  set ports {}
  foreach port [sta::get_ports_error ports [lindex $args end]] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  puts "board driver left off [join [lsort -unique $clock_ports]]"
  if {[llength $ports]} {
    handoff_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

set ::clock_tree_built 1
flow_read_sdc flow/func.sdc
report_checks -from [get_ports clk_core] -unconstrained -group_path_count 1 -fields slew

write_timing_model -library_name skagit_chip_$corner -cell_name skagit_chip ${stem}_$corner.lib
