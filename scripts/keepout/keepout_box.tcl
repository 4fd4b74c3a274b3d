# Keep-out box of a database, in um, as the flow places it
source flow/common.tcl
read_db $::env(KEEPOUT_DB)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "KEEPOUT BOX [lmap value [flow_keepout] {expr {$value / double($dbu)}}]"
