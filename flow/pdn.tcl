# Skagit-QM power grid: core ring from the supply pads, top-metal mesh, rails, SRAM straps
source flow/common.tcl
set_thread_count [flow_threads]

flow_read_views slow
read_db $flow_build/floorplan.odb

set block [ord::get_db_block]
global_connect
flow_check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The ring sits in the space between the core and the pads and
# joins the pads' core supply rails, which the twelve core supply pads feed.
# The mesh reaches the rails through via stacks, which the keep-out avoids
# because it has no rails.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 6.0 -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: their supply pins run upright on Metal4 (VDD! at the periphery,
# VDDARRAY! over the array, VSS! full height), so Metal5 straps cross them and
# climb to the TopMetal1 stripes. The pitch keeps four fifths of Metal5 over
# the column free for signals crossing it.
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin on the grid, and the grid connected
flow_check_supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $flow_build/pdn_$net.rpt} connected] || !$connected} {
    flow_fail "check_power_grid -net $net: $connected"
  }
}

write_db $flow_build/pdn.odb
