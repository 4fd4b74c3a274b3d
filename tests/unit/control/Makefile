# Unit testbench and parse check for the control and test units
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/control
RTL_DIR ?= $(ROOT)/rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

RTL := $(addprefix $(RTL_DIR)/, \
  skagit_pkg.sv skagit_cg.sv skagit_sync.sv skagit_reset_sync.sv \
  skagit_clock_mux.sv skagit_clock_buf.sv skagit_sram_1p.sv skagit_sram_2p.sv \
  skagit_pads.sv skagit_clkrst.sv skagit_spi.sv skagit_tap.sv skagit_ijtag.sv skagit_mbist.sv)

KIT_MODELS := \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

THREADS ?= 4

# The pad cells' pad pins are inout, so Verilator sees the chip inputs as driven
VERILATOR_FLAGS := --binary --timing --assert -j $(THREADS) +define+FUNCTIONAL \
  -Wno-fatal -Wno-ASSIGNIN -Wno-PINMISSING -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  --top-module control_tb -Mdir $(BUILD)/obj

.PHONY: all sim sim4 parse clean

all: sim sim4 parse

sim: $(BUILD)/obj/Vcontrol_tb
	$(BUILD)/obj/Vcontrol_tb | tee $(BUILD)/sim.log
	grep -q "control_tb PASSED" $(BUILD)/sim.log

$(BUILD)/obj/Vcontrol_tb: control_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) $(RTL) $(KIT_MODELS) control_tb.sv > $(BUILD)/verilator.log 2>&1 || (tail -40 $(BUILD)/verilator.log; false)

# Four-state run in Icarus: the same checks, and X values show up as mismatches.
# An input left open floats here but reads 0 in Verilator, so the run stops on one.
sim4: control_tb.sv $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wportbind -DFUNCTIONAL -s control_tb -o $(BUILD)/control_tb.vvp $(RTL) $(KIT_MODELS) control_tb.sv > $(BUILD)/iverilog.log 2>&1 || (grep -v sorry $(BUILD)/iverilog.log | tail -20; false)
	! grep "dangling input port" $(BUILD)/iverilog.log
	vvp -n $(BUILD)/control_tb.vvp | tee $(BUILD)/sim4.log
	grep -q "control_tb PASSED" $(BUILD)/sim4.log

parse:
	mkdir -p $(BUILD)
	sh parse.sh $(BUILD) $(RTL)

clean:
	rm -rf $(BUILD)
