# A cell of no known kind for the area report: a NAND gate under a name that
# neither synthesis nor any flow stage gives
set master [[ord::get_db] findMaster sg13g2_nand2_1]
set spare [odb::dbInst_create [ord::get_db_block] $master spare_nand_0]
$spare setLocation 0 0
$spare setPlacementStatus PLACED
