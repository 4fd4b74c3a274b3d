# Unit testbench of the ingress, enqueue and shared buffer (Verilator)
REPO := $(abspath ../../..)
OUT ?= $(REPO)/build/enqueue/unit
RTL_DIR ?= $(REPO)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TEST ?= all

RTL := $(addprefix $(RTL_DIR)/,skagit_pkg.sv skagit_cg.sv skagit_sync.sv skagit_reset_sync.sv \
  skagit_clock_mux.sv skagit_clock_buf.sv skagit_clkrst.sv skagit_sram_1p.sv \
  skagit_ingress.sv skagit_enqueue.sv skagit_banks.sv)

LIBS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: run build parse

run: build
	cd $(OUT) && ./obj_dir/Venqueue_tb +test=$(TEST)

build: $(OUT)/obj_dir/Venqueue_tb

$(OUT)/obj_dir/Venqueue_tb: enqueue_tb.sv $(RTL)
	mkdir -p $(OUT)
	cd $(OUT) && verilator --binary --timing --assert -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-INITIALDLY \
	  +define+FUNCTIONAL --top-module enqueue_tb \
	  $(RTL) $(CURDIR)/enqueue_tb.sv $(addprefix -v ,$(LIBS))

# Parse check of the three units in Yosys, with the kit cells and macros read as blackboxes
PARSE_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x16_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
PARSE_RTL := $(addprefix $(RTL_DIR)/,skagit_pkg.sv skagit_cg.sv skagit_sync.sv skagit_sram_1p.sv)

parse:
	mkdir -p $(OUT)
	for top in skagit_ingress skagit_enqueue skagit_banks; do \
	  yosys -q -l $(OUT)/parse_$$top.log -p "$(addprefix read_liberty -lib ,$(addsuffix ;,$(PARSE_LIBS))) \
	    read_slang $(PARSE_RTL) $(RTL_DIR)/$$top.sv --top $$top; hierarchy -check -top $$top; stat" || exit 1; \
	done
