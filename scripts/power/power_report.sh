#!/bin/bash
# Power by workload, rail and corner, and idle power by clock-tree group
set -euo pipefail

netlist=${POWER_NETLIST:-build/flow/final.v}
spef=${POWER_SPEF:-build/flow/final.spef}
work=${POWER_WORK:-build/handoff/power}
report=${POWER_REPORT:-build/handoff/power_report.txt}
jobs=${POWER_JOBS:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

for tool in yosys verilator sta python3; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
[ -f "$netlist" ] || fail "no $netlist"
# POWER_SPEF=none reads no parasitics, and every figure is then an estimate
if [ "$spef" = none ]; then
  spef_file=""
else
  [ -f "$spef" ] || fail "no $spef"
  spef_file=$spef
fi
mkdir -p "$work" "$(dirname "$report")"
rm -f "$work"/*.txt "$work"/*.sta.log "$report"
start=$(date +%s)

# Bench runs on the netlist, with the power-ratio check's build and windows
POWER_NETLIST=$netlist POWER_SPEF=$spef_file POWER_WORK=$work/sim POWER_SIM_ONLY=1 POWER_SIM_JOBS=$jobs \
  THREADS=$jobs scripts/power/power_ratio.sh > "$work/sim.log" 2>&1 \
  || { tail -20 "$work/sim.log"; fail "the bench runs did not complete"; }
runs=(full_load load25 idle)
for run in "${runs[@]}"; do
  [ -s "$work/sim/$run.chip.vcd" ] || fail "no VCD of $run"
  [ -f "$work/sim/$run.stopped" ] || fail "no stopped clocks of $run"
  grep -q "^POWER WINDOW" "$work/sim/$run.sim.log" || fail "no window in $work/sim/$run.sim.log"
done
echo "power report: bench runs done in $(( $(date +%s) - start )) s"

# Pad views with the IOVDD share of power only
declare -A pad_lib=([typ]=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  [slow]=$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib)
corners=(typ slow)
declare -A separable
for corner in "${corners[@]}"; do
  status=0
  python3 scripts/power/pad_rail_lib.py "${pad_lib[$corner]}" "$work/io_$corner.iovdd.lib" iovdd \
    > "$work/io_$corner.iovdd.log" 2>&1 || status=$?
  case $status in
    0) separable[$corner]=1 ;;
    3) separable[$corner]=0 ;;
    *) cat "$work/io_$corner.iovdd.log"; fail "no IOVDD pad view at $corner" ;;
  esac
done

# STA sessions: each run at each corner, and again with the IOVDD pad view
sessions=()
for corner in "${corners[@]}"; do
  for run in "${runs[@]}"; do
    sessions+=("$run $corner all")
    [ "${separable[$corner]}" = 1 ] && sessions+=("$run $corner iovdd")
  done
done
running=0
for session in "${sessions[@]}"; do
  read -r run corner view <<< "$session"
  name=${run}_${corner}_$view
  lib=${pad_lib[$corner]}
  [ "$view" = iovdd ] && lib=$work/io_$corner.iovdd.lib
  groups=0
  [ "$run" = idle ] && [ "$view" = all ] && groups=1
  POWER_NETLIST_FILE=$netlist POWER_SPEF_FILE=$spef_file POWER_VCD=$work/sim/$run.chip.vcd \
    POWER_STOPPED_CLOCKS="$(cat "$work/sim/$run.stopped")" POWER_CORNER=$corner POWER_PAD_LIB=$lib \
    POWER_GROUPS=$groups POWER_OUT=$work/$name.txt \
    timeout 1800 sta -no_init -exit -threads 1 scripts/power/power_report.tcl > "$work/$name.sta.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true
failed=0
for session in "${sessions[@]}"; do
  read -r run corner view <<< "$session"
  log=$work/${run}_${corner}_$view.sta.log
  if ! grep -q "^POWER DONE $corner" "$log" || grep -qE "^Error|^\[ERROR" "$log"; then
    grep -m3 -E "POWER FAIL|^Error|\[ERROR" "$log" || tail -5 "$log"
    echo "POWER FAIL: $run at $corner ($view) did not complete, see $log"
    failed=1
  fi
done
[ "$failed" -eq 0 ] || exit 1
echo "power report: ${#sessions[@]} STA sessions, $(( $(date +%s) - start )) s in all"

# Tables
estimate=""
[ "$netlist" = build/flow/final.v ] || estimate="not the final netlist ($netlist)"
[ -n "$spef_file" ] || estimate="${estimate:+$estimate; }no parasitics"
python3 - "$report" "$work" "$netlist" "$spef" "$estimate" "${separable[typ]}" "${separable[slow]}" <<'TABLE'
import re, sys
report, work, netlist, spef, estimate, separable_typ, separable_slow = sys.argv[1:]
separable = {"typ": separable_typ == "1", "slow": separable_slow == "1"}
runs = ["full_load", "load25", "idle"]
corners = ["typ", "slow"]


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_fragment(path):
    result = {"class": {}, "idle": {}}
    with open(path) as fragment:
        for line in fragment:
            words = line.split()
            if words[0] == "corner":
                result["sram_views"] = words[3]
                result["annotated"], result["unannotated"] = int(words[5]), int(words[7])
            elif words[0] == "class":
                result["class"][words[1]] = [float(value) * 1e3 for value in words[2:6]]
            elif words[0] == "idle":
                result["idle"][words[1]] = (int(words[2]), float(words[3]) * 1e3)
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return result


windows = {}
for run in runs:
    with open(f"{work}/sim/{run}.sim.log") as log:
        match = re.search(r"^POWER WINDOW ([0-9.]+) ([0-9.]+) ns: (.*)$", log.read(), re.M)
    windows[run] = (float(match.group(1)), float(match.group(2)), match.group(3))

rows, notes = [], set()
for corner in corners:
    for run in runs:
        main = read_fragment(f"{work}/{run}_{corner}_all.txt")
        if main["annotated"] == 0:
            fail(f"no activity from the VCD of {run} at {corner}")
        groups = main["class"]
        total = groups["Total"][3]
        stdcell = sum(groups[name][3] for name in ("Sequential", "Combinational", "Clock"))
        sram, pads = groups["Macro"][3], groups["Pad"][3]
        if abs(stdcell + sram + pads - total) > 1e-3 * total:
            fail(f"power classes of {run} at {corner} do not add up to the total")
        if separable[corner]:
            pads_io = read_fragment(f"{work}/{run}_{corner}_iovdd.txt")["class"]["Pad"][3]
            if pads_io > pads * (1 + 1e-6):
                fail(f"IOVDD pad power of {run} at {corner} exceeds the pads' total")
            pads_vdd = pads - pads_io
        else:
            pads_io = pads_vdd = None
        marks = "a"
        if main["sram_views"] != corner:
            marks += "s"
            notes.add("s")
        if estimate:
            marks += "p"
            notes.add("p")
        rows.append((run, corner, stdcell, sram, pads_vdd, pads_io, pads, total, marks, main))

lines = ["Power by workload, rail and corner", f"netlist {netlist}, parasitics {spef}", ""]
lines.append("Bench runs of tb/skagit_tb.sv on the netlist; each figure is the mean over the")
lines.append("window of simulated time that its VCD holds.")
lines.append("")
for run in runs:
    start, end, traffic = windows[run]
    lines.append(f"  test={run:10} window {start:.0f} to {end:.0f} ns ({(end - start) / 1e3:.1f} us): {traffic}")
lines.append("")
header = (f"{'run':10} {'corner':6} {'stdcell':>8} {'SRAM':>8} {'pads':>8} {'pads':>8} {'VDD':>8} {'IOVDD':>8} "
          f"{'total':>8}  est.")
lines.append(header)
lines.append(f"{'':10} {'':6} {'VDD mW':>8} {'VDD mW':>8} {'VDD mW':>8} {'IOVDD mW':>8} {'mW':>8} {'mW':>8} {'mW':>8}")
lines.append("-" * len(header))
for run, corner, stdcell, sram, pads_vdd, pads_io, pads, total, marks, main in rows:
    if pads_io is None:
        lines.append(f"{run:10} {corner:6} {stdcell:8.3f} {sram:8.3f} {'pads ' + format(pads, '.3f') + ' not separable':>17} "
                     f"{'':8} {'':8} {total:8.3f}  {marks}")
        continue
    vdd = stdcell + sram + pads_vdd
    lines.append(f"{run:10} {corner:6} {stdcell:8.3f} {sram:8.3f} {pads_vdd:8.3f} {pads_io:8.3f} {vdd:8.3f} {pads_io:8.3f} "
                 f"{total:8.3f}  {marks}")
lines.append("")
lines.append("Estimates (est.):")
lines.append("  a  switching activity from a zero-delay simulation, without glitches; every")
lines.append("     figure here holds dynamic power")
if "s" in notes:
    lines.append("  s  an SRAM without a Liberty view at this corner, read at its typical view")
if "p" in notes:
    lines.append(f"  p  {estimate}")
lines.append("The SRAMs' VDD! and VDDARRAY! are joined to VDD on chip, so SRAM power is on VDD.")
if not all(separable.values()):
    lines.append("Where the pad Liberty names no supply for its power, the pads' share of IOVDD is not separable.")
else:
    lines.append("The pads' IOVDD share is their Liberty's iovdd power groups and the switching")
    lines.append("of the board loads at IOVDD.")
lines.append("")

lines.append("Idle power by group (test=idle)")
lines.append("Dynamic power (internal and switching) of each group of cells; leakage of every cell")
lines.append("is one group of its own.")
lines.append("")
labels = [
    ("trunk", "ungated clock trunk: tree cells with no clock gate above"),
    ("gate", "clock gates"),
    ("branch", "gated clock branches: tree cells below a clock gate"),
    ("sram_buffer", "SRAM clock buffers: tree cells driving an SRAM clock"),
    ("ungated_register", "ungated registers"),
    ("leakage", "leakage, every cell"),
    ("rest_logic", "rest: other standard cells"),
    ("rest_sram", "rest: SRAMs"),
    ("rest_pad", "rest: pads"),
]
idle = {corner: next(row for row in rows if row[0] == "idle" and row[1] == corner) for corner in corners}
header = f"{'group':56} {'cells':>6} {'typ mW':>8} {'share':>6} {'slow mW':>8} {'share':>6}"
lines.append(header)
lines.append("-" * len(header))
for corner in corners:
    groups = idle[corner][9]["idle"]
    if set(groups) != {key for key, _ in labels}:
        fail(f"idle groups at {corner} are incomplete")
    added = sum(value for _, value in groups.values())
    if abs(added - idle[corner][7]) > 1e-3 * idle[corner][7]:
        fail(f"idle groups at {corner} add up to {added:.4f} mW, not the total {idle[corner][7]:.4f} mW")
for key, label in labels:
    count = idle["typ"][9]["idle"][key][0] if key != "leakage" else ""
    values = []
    for corner in corners:
        value = idle[corner][9]["idle"][key][1]
        values.append(f"{value:8.3f} {100 * value / idle[corner][7]:5.1f}%")
    lines.append(f"{label:56} {count!s:>6} {values[0]} {values[1]}")
totals = "".join(f" {idle[corner][7]:8.3f} {100.0:5.1f}%" for corner in corners)
lines.append(f"{'total':56} {'':>6}{totals}")
lines.append("Every group but leakage is an estimate (a).")
for corner in corners:
    main = idle[corner][9]
    lines.append(f"Activity at {corner}: {main['annotated']} pins from the VCD, {main['unannotated']} not annotated.")

with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
TABLE
echo "POWER DONE: $report"
