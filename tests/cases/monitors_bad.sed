# Faults that change no output: the fragmenter's and the SRAM wrappers' clock gates always open, the grant queue's read_q stuck at 1
s/assign busy = ~idle;/assign busy = 1'b1;/
s/| (bist\.en != bist_en_q)),/| 1'b1),/
s/(macro_b_bist_men \& bist\.en)) != read_q) begin/(macro_b_bist_men \& bist.en)) != read_q || 1'b1) begin/
s/read_q <= (macro_b_men/read_q <= 1'b1 | (macro_b_men/
