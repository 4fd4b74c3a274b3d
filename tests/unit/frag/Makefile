# Unit testbench of the fragmenter and aligner (Verilator), run with make -C tests/unit/frag [TEST=name]
REPO := $(abspath ../../..)
OUT := $(REPO)/build/frag
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TEST ?= all
SEED ?= 1
THREADS ?= 8

RTL := $(addprefix $(REPO)/rtl/,skagit_pkg.sv skagit_cg.sv skagit_sram_1p.sv skagit_sram_2p.sv \
  skagit_frag_reader.sv skagit_frag.sv skagit_aligner.sv)

LIBS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: run build parse bad

run: build
	cd $(OUT) && ./obj_dir/Vfrag_tb +test=$(TEST) +verilator+seed+$(SEED)

build: $(OUT)/obj_dir/Vfrag_tb

$(OUT)/obj_dir/Vfrag_tb: frag_tb.sv $(RTL)
	mkdir -p $(OUT)
	cd $(OUT) && verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -Wno-TIMESCALEMOD -Wno-INITIALDLY +define+FUNCTIONAL --top-module frag_tb \
	  $(RTL) $(CURDIR)/frag_tb.sv $(addprefix -v ,$(LIBS))

# The release check must fail on a bad input: no free list push held back
bad: build
	cd $(OUT) && ./obj_dir/Vfrag_tb +test=release_full +release_stall=0 +verilator+seed+$(SEED) > release_bad.log || true
	grep -q "^FAIL frag_tb release_full" $(OUT)/release_bad.log
	@echo "release check fails as expected with no push held back"

# Parse check in Yosys with the kit cells and macros as blackboxes
parse:
	mkdir -p $(OUT)
	printf '%s\n' \
	  '(* blackbox *) module sg13g2_slgcp_1(output GCLK, input GATE, input CLK, input SCE); endmodule' \
	  '(* blackbox *) module RM_IHPSG13_1P_64x64_c2_bm_bist(input A_CLK, A_MEN, A_WEN, A_REN, input [5:0] A_ADDR, input [63:0] A_DIN, input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [5:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM); endmodule' \
	  '(* blackbox *) module RM_IHPSG13_2P_256x32_c2_bm_bist(input A_CLK, A_MEN, A_WEN, A_REN, input [7:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT, input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [7:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM, input B_CLK, B_MEN, B_WEN, B_REN, input [7:0] B_ADDR, input [31:0] B_DIN, input B_DLY, output [31:0] B_DOUT, input [31:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [7:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM); endmodule' \
	  > $(OUT)/stubs.v
	yosys -q -l $(OUT)/parse.log -p "read_verilog $(OUT)/stubs.v; read_slang $(RTL); \
	  hierarchy -check -top skagit_frag; proc; opt; stat; design -reset; read_verilog $(OUT)/stubs.v; \
	  read_slang $(RTL); hierarchy -check -top skagit_aligner; proc; opt; stat"
