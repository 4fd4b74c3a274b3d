#!/bin/bash
# Idle and quarter-load standard-cell power as shares of full-load power, from
# simulations of the netlist at the typical corner
set -euo pipefail

# The final netlist and its parasitics once the flow has written them; any
# other netlist, or none of the parasitics, gives an estimate
final=build/flow/final.v
netlist=${POWER_NETLIST:-}
if [ -z "$netlist" ]; then
  netlist=$([ -f "$final" ] && echo "$final" || echo build/flow/synth.v)
fi
spef=${POWER_SPEF:-}
if [ -z "$spef" ] && [ "$netlist" = "$final" ] && [ -f build/flow/final.spef ]; then
  spef=build/flow/final.spef
fi
# POWER_NAME keeps a second run apart from the first, and POWER_WORK puts
# the run in a folder of its own
work=${POWER_WORK:-build/checks/${POWER_NAME:-power}}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
threads=${THREADS:-4}
threads=$(( threads > 4 ? 4 : threads ))

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

for tool in yosys verilator sta python3; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
for path in "$netlist" ${spef:+"$spef"} flow/func.sdc tb/skagit_tb.sv; do
  [ -f "$path" ] || fail "no $path"
done
mkdir -p "$work"

# Cell models from the typical Liberty. The clock gate's latch is a
# statetable, which Yosys leaves out, so its model is written here.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; \
  delete sg13g2_slgcp_1 sg13g2_lgcp_1; write_verilog -noattr $work/cells.v" > "$work/cells.out" 2>&1 \
  || fail "no cell models from Liberty"
cat > "$work/gates.v" <<'MODELS'
module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always @(*) if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule
MODELS

# Physical cells without a function get empty modules; any other master
# without a model stops the check
python3 - "$netlist" "$work/cells.v" "$work/gates.v" > "$work/physical.v" <<'STUBS' || fail "netlist cells without a model"
import re, sys
netlist, *models = sys.argv[1:]
defined = set()
for path in models:
    defined.update(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))
top = set(re.findall(r"^module\s+(\w+)", open(netlist).read(), re.M))
used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", open(netlist).read(), re.M)) - {"module"} - top
missing = sorted(used - defined)
physical = re.compile(r"^(sg13g2_Filler\w*|sg13g2_Corner|sg13g2_fill_\d+|sg13g2_decap_\d+|bondpad_\w+|RM_IHPSG13_\w+)$")
unknown = [name for name in missing if not physical.match(name)]
if unknown:
    sys.exit("power: no model for " + " ".join(unknown))
for name in missing:
    if name.startswith("bondpad_"):
        print(f"module {name} (input pad); endmodule")
    elif name.startswith("sg13g2_"):
        print(f"module {name} (); endmodule")
STUBS

srams=()
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
    RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  srams+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# Tracing the host driver's code trips an internal error in Verilator 5.046
# (V3Localize), so that file alone is left out of the trace
cat > "$work/trace.vlt" <<'CONFIG'
`verilator_config
tracing_off -file "tb/skagit_tb_host.svh"
CONFIG

binary=$work/obj/Vpower_top
echo "power: building the netlist simulation ($netlist)"
verilator --binary --timing --trace --trace-underscore -j "$threads" -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -Wno-MULTIDRIVEN \
  --top-module power_top --timescale 1ns/1ps +define+FUNCTIONAL -Itb --Mdir "$work/obj" -o Vpower_top \
  "$work/trace.vlt" "${srams[@]}" "$work/cells.v" "$work/gates.v" "$work/physical.v" "$netlist" \
  tb/skagit_tb.sv scripts/power/power_top.sv > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; fail "the netlist simulation did not build"; }

# Windows: inside the traffic of the two loads, before the buffer fills, and
# inside the idle run's quiet period after its register writes
declare -A window=([idle]="12000 32000" [load25]="12000 32000" [full_load]="12000 32000")
runs=(full_load load25 idle)
# POWER_SIM_JOBS runs fewer simulations at once than all three
sim_jobs=${POWER_SIM_JOBS:-${#runs[@]}}
for run in "${runs[@]}"; do
  read -r from to <<< "${window[$run]}"
  timeout 1200 "$binary" +test=$run +period_ns=9.765625 +vcd="$work/$run.vcd" +from_ns=$from +to_ns=$to \
    > "$work/$run.sim.log" 2>&1 &
  if [ "$(jobs -rp | wc -l)" -ge "$sim_jobs" ]; then
    wait -n || true
  fi
done
wait
for run in "${runs[@]}"; do
  line=$(grep -m1 "^POWER WINDOW" "$work/$run.sim.log") || { tail -5 "$work/$run.sim.log"; fail "$run did not reach the end of its window"; }
  if grep -qE "BENCH FAIL|%Error|Assertion failed" "$work/$run.sim.log"; then
    grep -m3 -E "BENCH FAIL|%Error|Assertion failed" "$work/$run.sim.log"
    fail "$run failed in the testbench"
  fi
  echo "$run: ${line#POWER WINDOW }"
done
idle_line=$(grep -m1 "^POWER WINDOW" "$work/idle.sim.log")
[[ $idle_line == *"spi_transactions 0 ingress_beats 0 egress_beats 0" ]] || fail "the idle window holds traffic"

# OpenSTA's read_vcd stops with "Error: stoll" on the testbench's real
# variables, so each run's VCD is cut to the chip's scope first
for run in "${runs[@]}"; do
  python3 scripts/power/vcd_chip.py "$work/$run.vcd" "$work/$run.chip.vcd" power_top.tb.dut \
    || fail "no chip signals in the VCD of $run"
done

# Power of each run, three single-threaded sessions side by side.
# POWER_SWAP=1 feeds the idle activity to the full-load run and the other way
# round, and the check must then fail.
vcd_of() {
  if [ -n "${POWER_SWAP:-}" ] && [ "$1" = idle ]; then
    echo "$work/full_load.chip.vcd"
  elif [ -n "${POWER_SWAP:-}" ] && [ "$1" = full_load ]; then
    echo "$work/idle.chip.vcd"
  else
    echo "$work/$1.chip.vcd"
  fi
}
# STA takes a clock pin's activity from the SDC's period, not from the VCD,
# so a clock that the run leaves stopped (TCK while no tester is attached)
# would be charged at full rate. Clock ports that do not toggle in the window
# are named to power.tcl, which deletes their clocks before reading the VCD.
stopped_clocks() {
  python3 - "$1" <<'CLOCKS'
import sys
ports = ("clk_core", "ing_clk", "tck")
codes, toggles, scope, body = {}, {}, [], False
with open(sys.argv[1]) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if not body:
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope and scope[-1] == "dut" and words[4] in ports:
                codes[words[3]] = words[4]
            elif words[0] == "$enddefinitions":
                body = True
            continue
        if line[0] in "01xz" and line[1:].strip() in codes:
            name = codes[line[1:].strip()]
            toggles[name] = toggles.get(name, 0) + 1
if len(codes) != len(ports):
    sys.exit("clock ports missing from the VCD")
print(" ".join(port for port in ports if toggles.get(port, 0) <= 2))
CLOCKS
}
# POWER_SIM_ONLY=1 ends here, with each run's stopped clocks in
# $work/RUN.stopped beside its VCD, for other power reports
for run in "${runs[@]}"; do
  stopped=$(stopped_clocks "$(vcd_of $run)") || fail "no clock ports in the VCD of $run"
  echo "$run: clocks stopped in the window: ${stopped:-none}"
  if [ -n "${POWER_SIM_ONLY:-}" ]; then
    echo "$stopped" > "$work/$run.stopped"
    continue
  fi
  POWER_NETLIST_FILE=$netlist POWER_SPEF_FILE=$spef POWER_VCD=$(vcd_of $run) POWER_STOPPED_CLOCKS="$stopped" \
    timeout 900 sta -no_init -exit -threads 1 scripts/power/power.tcl > "$work/$run.sta.log" 2>&1 &
done
wait
if [ -n "${POWER_SIM_ONLY:-}" ]; then
  echo "power: activities of ${runs[*]} in $work"
  exit 0
fi

estimate=""
[ "$netlist" = "$final" ] || estimate="estimate: $netlist is not the final netlist"
[ -n "$spef" ] || estimate="${estimate:+$estimate; }estimate: no parasitics"
declare -A stdcell
for run in "${runs[@]}"; do
  log=$work/$run.sta.log
  value=$(awk '$1 == "POWER_STDCELL_MW" {print $2}' "$log")
  if [ -z "$value" ] || grep -qE "^Error|^\[ERROR" "$log"; then
    tail -10 "$log"
    fail "no standard-cell power for $run"
  fi
  echo "$run: $(grep -m1 "^Annotated" "$log" | tr -d .), $(awk '$1 == "unannotated" {print $2}' "$log") unannotated"
  stdcell[$run]=$value
done

# Table
python3 - "${stdcell[full_load]}" "${stdcell[load25]}" "${stdcell[idle]}" "$estimate" \
  "${window[full_load]}" "${window[load25]}" "${window[idle]}" "${POWER_SWAP:+idle and full_load activities swapped}" <<'TABLE'
import sys
full, load25, idle = (float(value) for value in sys.argv[1:4])
estimate, full_window, load25_window, idle_window, swapped = sys.argv[4:9]
rows = [("full_load", full_window, full, None), ("load25", load25_window, load25, 40.0), ("idle", idle_window, idle, 15.0)]
print(f"{'run':10} {'window ns':>14} {'stdcell mW':>11} {'ratio':>7} {'limit':>7}  result")
failed = 0
for run, window, power, limit in rows:
    start, end = window.split()
    if limit is None:
        print(f"{run:10} {start + '-' + end:>14} {power:11.3f} {'100.0%':>7} {'':>7}")
        continue
    ratio = 100.0 * power / full if full > 0 else float("inf")
    result = "pass" if ratio <= limit else "FAIL"
    failed += result == "FAIL"
    print(f"{run:10} {start + '-' + end:>14} {power:11.3f} {ratio:6.1f}% {limit:6.0f}%  {result}")
notes = [text for text in (estimate, swapped) if text]
for note in notes:
    print(note)
if full <= 0:
    print("POWER FAIL: no full-load power")
    sys.exit(1)
print("POWER FAIL" if failed else "POWER PASS")
sys.exit(1 if failed else 0)
TABLE
