# Grant-to-header latency inside the chip: make -C tests/latency
ROOT := ../..
OUT := $(ROOT)/build/latency
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL := $(ROOT)/rtl/skagit_pkg.sv $(filter-out $(ROOT)/rtl/skagit_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
THREADS ?= 4

.PHONY: run
run: $(OUT)/obj/Vlatency_tb
	$(OUT)/obj/Vlatency_tb | tee $(OUT)/run.log
	grep -q "^LATENCY PASS" $(OUT)/run.log

$(OUT)/obj/Vlatency_tb: latency_tb.sv $(RTL)
	mkdir -p $(OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -j $(THREADS) \
		--top-module latency_tb --timescale 1ns/1ps +define+FUNCTIONAL \
		--Mdir $(OUT)/obj -o Vlatency_tb $(MODELS) $(RTL) latency_tb.sv > $(OUT)/build.log 2>&1 \
		|| { tail -30 $(OUT)/build.log; exit 1; }

# The check must fail on a bad input: a limit below what the design reaches
.PHONY: bad
bad: $(OUT)/obj/Vlatency_tb
	$(OUT)/obj/Vlatency_tb +limit=5 > $(OUT)/bad.log || true
	grep -q "^LATENCY FAIL" $(OUT)/bad.log
	@echo "latency check fails as expected with a limit of 5"
