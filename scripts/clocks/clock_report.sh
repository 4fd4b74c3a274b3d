#!/bin/bash
# Clock report of a routed database: every mode at the slow and fast corners
set -euo pipefail

database=${CLOCKS_DB:-build/flow/final.odb}
spef=${CLOCKS_SPEF:-build/flow/final.spef}
modes=${CLOCKS_MODES:-func:flow/func.sdc scan:flow/scan.sdc bist:flow/bist.sdc}
corners=${CLOCKS_CORNERS:-slow fast}
report=${CLOCKS_REPORT:-build/handoff/clock_report.txt}
work=${CLOCKS_WORK:-build/handoff/clocks}
jobs=${CLOCKS_JOBS:-2}

fail() {
  echo "CLOCKS FAIL: $*"
  exit 1
}

command -v openroad > /dev/null || fail "no openroad"
command -v python3 > /dev/null || fail "no python3"
[ -f "$database" ] || fail "no $database"
[ "$spef" = none ] || [ -f "$spef" ] || fail "no $spef"
mkdir -p "$work" "$(dirname "$report")"
rm -f "$work"/*.txt "$work"/*.log "$report"

# One OpenROAD session per mode and corner, at most $jobs at a time
sessions=()
for entry in $modes; do
  mode=${entry%%:*}
  sdc=${entry#*:}
  [ -f "$sdc" ] || fail "no $sdc"
  for corner in $corners; do
    sessions+=("$mode $sdc $corner")
  done
done
start=$(date +%s)
running=0
for session in "${sessions[@]}"; do
  read -r mode sdc corner <<< "$session"
  CLOCKS_DB=$database CLOCKS_SPEF=$spef CLOCKS_MODE=$mode CLOCKS_SDC=$sdc CLOCKS_CORNER=$corner \
    CLOCKS_OUT=$work/${mode}_$corner.txt QT_QPA_PLATFORM=offscreen \
    timeout 3600 openroad -no_init -no_splash -exit scripts/clocks/clock_report.tcl \
    > "$work/${mode}_$corner.log" 2>&1 &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n || true
    running=$((running - 1))
  fi
done
wait || true

failed=0
for session in "${sessions[@]}"; do
  read -r mode sdc corner <<< "$session"
  log=$work/${mode}_$corner.log
  if ! grep -q "^CLOCKS DONE $mode $corner" "$log"; then
    grep -m3 -E "CLOCKS FAIL|FLOW ERROR|^Error|\[ERROR" "$log" || tail -5 "$log"
    echo "CLOCKS FAIL: $mode at the $corner corner did not complete, see $log"
    failed=1
  fi
done
[ "$failed" -eq 0 ] || exit 1
echo "clock report: ${#sessions[@]} sessions in $(( $(date +%s) - start )) s"

# Table
python3 - "$report" "$database" "$spef" "$work" "${sessions[@]}" <<'TABLE'
import sys
report, database, spef, work, *sessions = sys.argv[1:]
latency, undefined, pads, parasitics = [], [], [], {}
for session in sessions:
    mode, _, corner = session.split()
    with open(f"{work}/{mode}_{corner}.txt") as fragment:
        for line in fragment:
            words = line.split()
            if words[0] == "parasitics":
                parasitics[(mode, corner)] = " ".join(words[3:])
            elif words[0] == "latency":
                latency.append(words[1:])
            elif words[0] == "undefined":
                undefined.append(words[1:])
            elif words[0] == "pads":
                pads.append(words[1:])
            else:
                sys.exit(f"CLOCKS FAIL: unparsed line in {work}/{mode}_{corner}.txt: {line.strip()}")
    if (mode, corner) not in parasitics:
        sys.exit(f"CLOCKS FAIL: {work}/{mode}_{corner}.txt is incomplete")

order = {name: index for index, name in enumerate(["clk_core", "ing_clk", "tck", "eg_clk_div", "eg_clk"])}
modes = list(dict.fromkeys(session.split()[0] for session in sessions))
corners = list(dict.fromkeys(session.split()[2] for session in sessions))
estimate = any(value == "placement estimate" for value in parasitics.values())
lines = []
lines.append("Clock insertion delay and skew at the register clock pins")
lines.append(f"database {database}, parasitics " + ("placement estimates (every figure an estimate)" if estimate else spef))
lines.append("Late arrivals with the SDC's derates, counted from the clock's edge at its")
lines.append("source port (a pin behind an odd number of inversions from the falling edge).")
lines.append("Skew is the latest less the earliest insertion delay of the clock's sinks.")
lines.append("The egress divider's register, whose output is eg_clk_div's source, has a row of")
lines.append("its own: it leads the divided registers by its clock-to-output and their tree.")
lines.append("Below each clock with a divider row, its skew with the divider counted as a register.")
lines.append("")
header = f"{'mode':5} {'corner':6} {'clock':11} {'sinks':9} {'pins':>5} {'min ns':>8} {'max ns':>8} {'mean ns':>8} {'skew ns':>8}"
lines.append(header)
lines.append("-" * len(header))
rows = [(words[0], words[1], words[2], words[3], words) for words in latency]
rows += [(words[0], words[1], words[2], "", None) for words in undefined]
rows.sort(key=lambda row: (modes.index(row[0]), corners.index(row[1]), order[row[2]], row[3] != "register"))
for mode, corner, clock, kind, words in rows:
    if words is None:
        lines.append(f"{mode:5} {corner:6} {clock:11} not defined in {mode}")
        continue
    count, minimum, maximum, mean, skew = words[4:9]
    sinks = {"register": "registers", "divider": "divider", "sram": "SRAMs"}[kind]
    lines.append(f"{mode:5} {corner:6} {clock:11} {sinks:9} {count:>5} {float(minimum):8.3f} {float(maximum):8.3f} "
                 f"{float(mean):8.3f} {float(skew):8.3f}")
    if kind == "divider":
        registers = [other for other in latency if other[:3] == [mode, corner, clock] and other[3] == "register"]
        if len(registers) != 1:
            sys.exit(f"CLOCKS FAIL: {mode} {corner} {clock} has a divider row and {len(registers)} register rows")
        low = min(float(registers[0][5]), float(minimum))
        high = max(float(registers[0][6]), float(maximum))
        lines.append(f"{mode:5} {corner:6} {clock:11} {'both':9} {int(registers[0][4]) + int(count):>5} {low:8.3f} {high:8.3f} "
                     f"{'':>8} {high - low:8.3f}")
lines.append("eg_clk has no register sinks: its arrival at the pad is in the table below.")
lines.append("")
lines.append("eg_clk against eg_data at the pads")
lines.append("Arrivals at the ports from the master clock's rising edge (eg_clk_div, clk_core")
lines.append("in scan): eg_clk early and late, the eg_data bits' earliest early and latest late")
lines.append("arrival, and the data's change after eg_clk (earliest data less latest clock, latest")
lines.append("data less earliest clock).")
lines.append("")
header = (f"{'mode':5} {'corner':6} {'master':10} {'eg_clk min':>10} {'eg_clk max':>10} {'data min':>9} {'data max':>9} "
          f"{'after min':>9} {'after max':>9}")
lines.append(header)
lines.append("-" * len(header))
pads.sort(key=lambda words: (modes.index(words[0]), corners.index(words[1])))
for words in pads:
    mode, corner, master = words[:3]
    clock_early, clock_late, data_early, data_late = (float(value) for value in words[3:7])
    lines.append(f"{mode:5} {corner:6} {master:10} {clock_early:10.3f} {clock_late:10.3f} {data_early:9.3f} {data_late:9.3f} "
                 f"{data_early - clock_late:9.3f} {data_late - clock_early:9.3f}")
lines.append("")
lines.append("Earliest and latest sinks")
for mode, corner, clock, kind, words in rows:
    if words is not None:
        lines.append(f"  {mode} {corner} {clock} {kind}: {words[9]}, {words[10]}")
for words in pads:
    lines.append(f"  {words[0]} {words[1]} eg_data: earliest {words[8]}, latest {words[9]}")
with open(report, "w") as out:
    out.write("\n".join(lines) + "\n")
print("\n".join(lines))
TABLE
echo "CLOCKS DONE: $report"
