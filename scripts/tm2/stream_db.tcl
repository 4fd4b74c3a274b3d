# A database's DEF streamed to GDS with the kit's cell, pad and SRAM layouts,
# for check_tm2 before the finishing stage: env DB (the database) and OUT
# (the GDS; its DEF is written beside it)
source flow/common.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set def [file rootname $::env(OUT)].def
write_def $def
set gds_files [list $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds $kit/sg13g2_io/gds/sg13g2_io.gds \
  $platform/gds/bondpad_70x70.gds]
set lef_files [list $tech_lef $cell_lef $pad_lef $bondpad_lef]
foreach macro $macros {
  lappend gds_files $kit/sg13g2_sram/gds/$macro.gds
  lappend lef_files $kit/sg13g2_sram/lef/$macro.lef
}
exec $::env(PYTHON_EXE) flow/stream.py --def $def --top [$block getName] \
  --tech $platform/sg13g2.lyt --map $platform/sg13g2.map --lef {*}$lef_files --gds {*}$gds_files \
  --out $::env(OUT) >@ stdout 2>@ stderr
