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
