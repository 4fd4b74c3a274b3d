# Skagit-QM chip, flat: implementation settings for sign-off
include = "signoff/skagit_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Pad cells' timing views, by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/bist.sdc"]

# Scan is stitched after placement: the functional comparison holds the
# shift enable low. The chains enter on ing_data[3:0] and leave on
# eg_data[3:0] through the test-mode multiplexers.
[[inserted]]
hold = { scan_en = 0 }
ports = ["ing_data[0]", "ing_data[1]", "ing_data[2]", "ing_data[3]", "eg_data[0]", "eg_data[1]", "eg_data[2]", "eg_data[3]"]
stage = "layout"
reason = "scan flops and four chains are inserted on the placed database; u_scan_out0 to u_scan_out3 are tied low in RTL and driven by the chain ends after insertion"

# TDO changes on the falling edge of TCK and leaves half a cycle for the pad
# and the next device, so its register is clocked straight from the tck pad
# ahead of the rest of the TCK tree.
[[timing.offset]]
name = ["core_tdo$_DFF_NN0_"]
reason = "the TDO register sits beside its pad on its own clock branch from the tck pad, ahead of the TCK tree, to meet the 40% TDO budget in half a TCK cycle"

# The output pads drive the board: 8 pF on the data outputs and 3 pF on TDO,
# above the pad's Liberty limit of about 2 pF but inside its tables (to 15 pF).
[[timing.macro_pin]]
name = [
  "u_pads.u_pad_eg_clk/pad",
  "u_pads.u_pad_eg_valid/pad",
  "u_pads.u_pad_eg_sos/pad",
  "u_pads.u_pad_eg_data_0/pad",
  "u_pads.u_pad_eg_data_1/pad",
  "u_pads.u_pad_eg_data_2/pad",
  "u_pads.u_pad_eg_data_3/pad",
  "u_pads.u_pad_eg_data_4/pad",
  "u_pads.u_pad_eg_data_5/pad",
  "u_pads.u_pad_eg_data_6/pad",
  "u_pads.u_pad_eg_data_7/pad",
  "u_pads.u_pad_eg_data_8/pad",
  "u_pads.u_pad_eg_data_9/pad",
  "u_pads.u_pad_eg_data_10/pad",
  "u_pads.u_pad_eg_data_11/pad",
  "u_pads.u_pad_eg_data_12/pad",
  "u_pads.u_pad_eg_data_13/pad",
  "u_pads.u_pad_eg_data_14/pad",
  "u_pads.u_pad_eg_data_15/pad",
  "u_pads.u_pad_ing_xoff/pad",
  "u_pads.u_pad_spi_miso/pad",
  "u_pads.u_pad_irq_n/pad",
  "u_pads.u_pad_tdo/pad",
]
reason = "an output pad's outside pin carries the board load, which the pad's Liberty tables cover up to 15 pF while its max_capacitance stops at about 2 pF"

# Clock-domain crossings and asynchronous inputs. In scan mode the reset
# synchronisers are bypassed, so rst_n gets an entry of its own there.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "In scan the reset synchronisers are bypassed and the tester drives rst_n straight to the flops as a scan input timed against clk_core."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ingress_hold"]
modes = ["func", "bist"]
reason = "The chip reset and the SPI ingress hold are asserted asynchronously and released through the two-flop reset synchroniser of each domain."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "The IEEE 1149.1 TAP reset is released with TMS held at 1, so a TCK edge at the release keeps the TAP in Test-Logic-Reset and its registers at their reset values."

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "The SPI pins are asynchronous to clk_core and each is sampled by its own two-flop synchroniser."

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.g_frame_sync[*].u_sync.d", "u_ingress.g_grant_sync[*].u_sync.d"]
reason = "The Gray write pointers of the frame and grant FIFOs cross into clk_core through two-flop synchronisers."

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.u_ing_rst.stage2"]
reason = "The ingress domain's released reset is synchronised into clk_core to tell the core that the ingress side is out of reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_ijtag.g_group[*].start_level"]
reason = "Each START level from the TCK domain reaches its March controller through a two-flop synchroniser on clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_ijtag.g_group[*].u_done_sync.d", "u_ijtag.g_group[*].g_fail[*].u_fail_sync.d"]
reason = "The March controllers' DONE and FAIL levels are synchronised into TCK before the IJTAG registers capture them."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.frame_data", "u_ingress.frame_kind", "u_ingress.frame_last", "u_ingress.frame_last_bytes_m1"]
reason = "Frame FIFO words are loaded into the head register only when the synchronised Gray write pointer shows them written."

[[crossing]]
scheme = "qualified"
from = ["u_ingress.grant_mem"]
reason = "Grant FIFO words are used, and their registers and clock gates enabled, only while the synchronised Gray write pointer shows them written."
