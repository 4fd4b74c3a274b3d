# Standard-cell power of one run at the typical corner, from its VCD
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {1P_1024x64 1P_1024x16 1P_64x64 2P_256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_verilog $env(POWER_NETLIST_FILE)
link_design skagit_chip
read_sdc flow/func.sdc
if {$env(POWER_SPEF_FILE) ne ""} {
  read_spef $env(POWER_SPEF_FILE)
}

foreach clock $env(POWER_STOPPED_CLOCKS) {
  delete_clock [get_clocks $clock]
}

read_vcd -scope power_top/tb/dut $env(POWER_VCD)
report_activity_annotation

# Group totals: sequential, combinational and clock cells are the standard
# cells; macros and pads are left out
proc report_power_text {} {
  sta::redirect_string_begin
  report_power -digits 6
  return [sta::redirect_string_end]
}
report_power
set groups {}
foreach line [split [report_power_text] "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
         $line -> group internal switching leakage total]} {
    dict set groups $group $total
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $groups $group]} {
    puts "Error: report_power has no $group row"
    exit 1
  }
}
set stdcell [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
set rest [expr {[dict get $groups Total] - $stdcell - [dict get $groups Macro] - [dict get $groups Pad]}]
if {abs($rest) > 1e-3 * [dict get $groups Total]} {
  puts "Error: power groups do not add up to the total"
  exit 1
}
puts [format "POWER_STDCELL_MW %.4f" [expr {$stdcell * 1e3}]]
puts [format "POWER_MACRO_MW %.4f" [expr {[dict get $groups Macro] * 1e3}]]
puts [format "POWER_PAD_MW %.4f" [expr {[dict get $groups Pad] * 1e3}]]
