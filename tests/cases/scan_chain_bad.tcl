# A broken scan chain for the chain check: the SCD pin of one flop in the
# middle of chain 2 is cut. The check must fail on chain 2.
set cut ""
set net [[[$scan_block findInst u_pads.u_pad_ing_data_2] findITerm p2c] getNet]
for {set step 0} {$step < 100} {incr step} {
  set cut [scan_successor $net]
  set net [[$cut findITerm Q] getNet]
}
[$cut findITerm SCD] disconnect
puts "cut the scan input of [$cut getName]"
