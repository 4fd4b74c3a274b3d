#!/bin/bash
# Scan shift simulation of the final netlist: a random pattern through every
# chain with test_mode and scan_en at 1. Cells come from the kit's Liberty,
# the SRAMs from the kit's Verilog. SCAN_SHIFT_CUT=1 cuts the scan input of
# one flop in the middle of chain 2 first, and the run must then fail.
set -euo pipefail

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/scan_chains.txt}
work=build/flow/scan_shift${SCAN_SHIFT_CUT:+_cut}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

for path in "$netlist" "$chains"; do
  if [ ! -f "$path" ]; then
    echo "scan_shift: no $path"
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Cell models. The clock gate's latch is a statetable in Liberty, which Yosys
# leaves out, so its model is written here. The bond pad has no function.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
  delete sg13g2_slgcp_1; write_verilog -noattr $work/cells.v"
cat > "$work/gates.v" <<'MODELS'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODELS

# Physical cells without a function (I/O fillers, corners, bond pads) get
# empty modules. Any other master without a model stops the run.
python3 - "$netlist" "$work/cells.v" "$work/gates.v" > "$work/physical.v" <<'STUBS'
import re, sys
netlist, *models = sys.argv[1:]
defined = set()
for path in models:
    defined.update(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))
used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M)) - {"module"}
missing = sorted(used - defined)
physical = re.compile(r"^(sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+|RM_IHPSG13_\w+|skagit_chip)$")
unknown = [name for name in missing if not physical.match(name)]
if unknown:
    sys.exit("scan_shift: no model for " + " ".join(unknown))
for name in missing:
    if name.startswith("bondpad_"):
        print(f"module {name} (input pad); endmodule")
    elif name.startswith("sg13g2_"):
        print(f"module {name} (); endmodule")
STUBS

# Chain lengths from the scan insertion's record
lengths=()
for chain in 0 1 2 3; do
  length=$(awk -v c="$chain" '$1 == "chain" && $2 == c {print $3}' "$chains")
  if [ -z "$length" ]; then
    echo "scan_shift: no chain $chain in $chains"
    exit 1
  fi
  lengths+=("+length$chain=$length")
done

design=$work/netlist.v
cp "$netlist" "$design"
if [ -n "${SCAN_SHIFT_CUT:-}" ]; then
  flop=$(awk '$1 == "chain" {chain = $2; index_in_chain = 0; next} chain == 2 && ++index_in_chain == 100 {print $1}' "$chains")
  python3 - "$design" "$flop" <<'CUT'
import re, sys
path, flop = sys.argv[1], sys.argv[2]
text = open(path).read()
name = flop if flop.startswith("\\") else flop
start = text.find(" " + re.sub(r"([\[\]])", r"\\\1", name) + " ")
if start < 0:
    start = text.find("\\" + flop.replace("\\", "") + " ")
if start < 0:
    sys.exit("scan_shift: flop %s not found in the netlist" % flop)
end = text.find(";", start)
body = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1)
if body == text[start:end]:
    sys.exit("scan_shift: %s has no SCD pin" % flop)
open(path, "w").write(text[:start] + body + text[end:])
print("scan_shift: cut the scan input of %s" % flop)
CUT
fi

srams=()
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  srams+=("$kit/sg13g2_sram/verilog/$macro.v")
done

verilator --binary --timing -j 8 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  +define+FUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj" \
  scripts/scan_shift_tb.sv "$design" "$work/cells.v" "$work/gates.v" "$work/physical.v" "${srams[@]}" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
"$work/obj/Vscan_shift_tb" "${lengths[@]}" | tee "$work/run.log"
grep -q "^SCAN SHIFT PASS" "$work/run.log"
