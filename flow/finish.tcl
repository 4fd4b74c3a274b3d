# Skagit-QM finishing: final database, DEF, netlist and picture, and the GDS with seal ring and fill
source flow/common.tcl
set_thread_count [flow_threads]

flow_read_views slow
read_db $flow_build/route.odb
set block [ord::get_db_block]
flow_check_supplies

# Fill cells beside the keep-out. The rows end at the keep-out's placement
# blockage, and the kit's fill cells draw their NWell and pSD past their own
# outline: on run v1 the sg13g2_fill_1 cells abutting its west edge put 79
# NWell and 159 pSD shapes up to 0.24 um inside it (check-keepout on v1's
# GDS). Fill cells within 1 um of the keep-out are taken out; the rows there
# end in a gap, as they do at the macros' halos.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {round(1.0 * $dbu)}]
lassign [flow_keepout] keep_x0 keep_y0 keep_x1 keep_y1
set keepout_fill 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] > $keep_x0 - $margin && [$box xMin] < $keep_x1 + $margin &&
      [$box yMax] > $keep_y0 - $margin && [$box yMin] < $keep_y1 + $margin} {
    odb::dbInst_destroy $inst
    incr keepout_fill
  }
}
puts "fill cells taken out beside the keep-out: $keepout_fill"

# The ports sit on the bond pads, whose pin runs from Metal2 to TopMetal2.
# Signals end at Metal5, so each signal port's shape moves to the pad's
# Metal5. The supply ports stay on the top metal, where the pads feed the grid.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} continue
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $metal5 {*}$rect
    }
  }
}

write_db $flow_build/final.odb
write_def $flow_build/final.def
write_verilog $flow_build/final.v

# Parasitics for the power checks, from the same database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_build/final.spef

# Picture of the routed design
set picture {
  gui::fit
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1400 build/flow/final.png
}
gui::show $picture false

# GDS from the final DEF, with the kit's layouts for cells, pads and SRAMs
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds]
set lef_files [list $tech_lef $cell_lef $pad_lef $bondpad_lef]
foreach macro $macros {
  lappend gds_files $kit/sg13g2_sram/gds/$macro.gds
  lappend lef_files $kit/sg13g2_sram/lef/$macro.lef
}
set merged $flow_build/finish_merged.gds
exec $::env(PYTHON_EXE) flow/stream.py --def $flow_build/final.def --top [$block getName] \
  --tech $platform/sg13g2.lyt --map $platform/sg13g2.map --lef {*}$lef_files --gds {*}$gds_files \
  --out $merged >@ stdout 2>@ stderr

# Seal ring around the whole die, in the design's top cell. The kit's script
# hands its width to the cell's vertical size, so the die's height goes in
# as the width.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set klayout_env [list env PDK=ihp-sg13g2 KLAYOUT_PATH=$::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout]
set scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
set sealed $flow_build/finish_sealed.gds
exec {*}$klayout_env klayout -n sg13g2 -zz -r $scripts/sealring.py \
  -rd width=[expr {[$die dy] / double($dbu)}] -rd height=[expr {[$die dx] / double($dbu)}] \
  -rd input=$merged -rd output=$sealed >@ stdout 2>@ stderr

# Metal fill from the kit's script, with our own top-up of Metal2 and Metal3.
# Its Activ and GatPoly step does not end in reasonable time on a die this
# size, so those layers get our own fill.
set metal_filled $flow_build/finish_metal_fill.gds
exec {*}$klayout_env klayout -n sg13g2 -zz -r $scripts/filler.py -rd no_activ \
  -rd output_file=$metal_filled $sealed >@ stdout 2>@ stderr

# No fill below TopMetal1 in the keep-out. The kit's script keeps out only of
# nofill markers, which would then stay in the GDS, so the top-up removes its
# Metal1 to Metal5 squares there instead. TopMetal1 and TopMetal2 fill stays.
set keepout [lmap value [flow_keepout] {expr {$value / double($dbu)}}]
set topped_up $flow_build/finish_metal_topup.gds
exec klayout -b -r flow/fill_topup.drc -rd input=$metal_filled -rd topcell=[$block getName] \
  -rd keepout=[join $keepout ,] -rd output=$topped_up >@ stdout 2>@ stderr
exec $::env(PYTHON_EXE) flow/fill_activ.py --top [$block getName] --keepout {*}$keepout \
  --in $topped_up --out $flow_build/final.gds >@ stdout 2>@ stderr

if {![file exists $flow_build/final.gds]} {
  flow_fail "no $flow_build/final.gds"
}
write_db $flow_build/finish.odb
