# A scan flop whose scan enable does not come from scan_en: the SCE pin of
# the first flop of chain 1 is moved to a net of its own. The check must
# fail on the scan enables.
set flop [scan_successor [[[$scan_block findInst u_pads.u_pad_ing_data_1] findITerm p2c] getNet]]
set stray_net [odb::dbNet_create $scan_block scan_enable_bad_net]
[$flop findITerm SCE] disconnect
[$flop findITerm SCE] connect $stray_net
puts "moved the scan enable of [$flop getName]"
