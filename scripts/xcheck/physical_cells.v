// Physical-only masters of the final netlist that have no Verilog view in the kit
module bondpad_70x70 (inout pad);
endmodule
