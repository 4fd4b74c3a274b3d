# Skagit-QM synthesis: flat, kit cells, inferred clock gates with scan enable
yosys -import
source flow/common.tcl
file mkdir $flow_build

# The make fragment passes the RTL list of the design description
set rtl_files $::env(FLOW_RTL)
if {[lindex $rtl_files 0] ne "rtl/skagit_pkg.sv"} {
  flow_fail "the RTL list must begin with rtl/skagit_pkg.sv"
}

# Names of the selected cells, without the module
proc selected_cells {pattern} {
  set listing $::flow_build/selection.txt
  tee -q -o $listing select -list $pattern
  set stream [open $listing]
  set names [lmap line [split [string trim [read $stream]] \n] {lindex [split $line /] end}]
  close $stream
  return [lsearch -all -inline -not $names ""]
}

# Kit cells, pads and SRAMs as black boxes
set slow_libs [corner_libs slow]
set cell_lib [lindex $slow_libs 0]
foreach lib $slow_libs {
  read_liberty -lib $lib
}

read_slang {*}$rtl_files --top skagit_chip
hierarchy -check -top skagit_chip

# Supply pads drive nothing and would be swept away
setattr -set keep 1 t:sg13g2_IOPadVdd t:sg13g2_IOPadVss t:sg13g2_IOPadIOVdd t:sg13g2_IOPadIOVss

# Assertions are for simulation only
chformal -remove

synth -top skagit_chip -flatten -noabc
opt_clean -purge

# Fine clock gates. Yosys ties the test enable low, so every new gate's SCE is
# moved to the scan enable afterwards: scan shift must open every gate.
# The registers on the tck pad (TAP and IJTAG network) stay ungated: tck is
# a slow test clock, and a gate there would bring scan_en into the tck
# domain as a crossing.
set rtl_gates [selected_cells t:$clock_gate_cell]
select -set tck_registers w:tck {%co3:+[pad,p2c,C]} {t:$_*DFF*} %i
puts "registers on tck: [llength [selected_cells @tck_registers]]"
dffunmap -ce-only @tck_registers
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE
set scan_enable_net pad_scan_en
if {[selected_cells w:$scan_enable_net] eq ""} {
  flow_fail "no net $scan_enable_net for the clock gates' test enable"
}
set inferred_gates 0
yosys cd skagit_chip
foreach gate [selected_cells t:$clock_gate_cell] {
  if {$gate in $rtl_gates} continue
  connect -port $gate SCE $scan_enable_net
  incr inferred_gates
}
yosys cd ..
puts "clock gates: [llength $rtl_gates] from RTL, $inferred_gates inferred"

# Keep register names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

dfflibmap -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt

# Mapping for delay at the core period ({D} becomes -D and the period),
# then buffering and sizing against it
set abc_script $flow_build/synth.abc
set stream [open $abc_script w]
puts $stream "strash\ndch\nmap {D} -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize {D} -c\ndnsize {D} -c"
close $stream
set constraints $flow_build/synth.constr
set stream [open $constraints w]
puts $stream "set_driving_cell sg13g2_buf_4\nset_load 0.006"
close $stream
abc -liberty $cell_lib -script $abc_script -constr $constraints \
  -D [expr {round($core_period_ns * 1000)}] \
  {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

# Constants, ties and plain wires
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert

write_verilog -noattr -noexpr -nohex -nodec $flow_build/synth.v

# Standard-cell count and area, pads and SRAMs aside
tee -q -o $flow_build/synth_cells.rpt stat -liberty $cell_lib t:sg13g2_* t:sg13g2_IOPad* %d t:sg13g2_Corner %d
tee -q -o $flow_build/synth_all.rpt stat
