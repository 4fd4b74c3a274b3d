# A spoiled placement for the floorplan check: one cell moved into the
# keep-out and one bank turned by 90 degrees. The check must fail on both.
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    $inst setLocation [expr {[$core xMax] - 100000}] [expr {[$core yMax] - 100000}]
    break
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_bank2.* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}
