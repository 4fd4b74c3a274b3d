#!/bin/bash
# March C- log of a gate-level netlist, read through the TAP and the IJTAG
# network: one clean run and one with a stuck-at bit in one memory array.
set -euo pipefail

netlist=${BIST_NETLIST:-}
if [ -z "$netlist" ]; then
  if [ -f build/flow/final.v ]; then
    netlist=build/flow/final.v
  else
    netlist=build/flow/synth.v
  fi
fi
work=${BIST_BUILD:-build/bist}
logs=${BIST_LOGS:-build/handoff}
fault=${BIST_FAULT:-u_banks.u_bank2}
time_limit=${BIST_TIMEOUT:-3600}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "BIST FAIL: $*"
  exit 1
}

for tool in iverilog vvp yosys python3 git timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
liberty=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
)
srams=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)
for path in "$netlist" "${liberty[@]}" "${srams[@]}" scripts/bist/bist_tb.sv scripts/bist/power_up.py; do
  [ -f "$path" ] || fail "no $path"
done
if [ "$netlist" = build/flow/synth.v ]; then
  netlist_note="$netlist (no final netlist)"
else
  netlist_note=$netlist
fi
commit=$(git rev-parse HEAD) || fail "no git commit"
echo "BIST netlist $netlist_note"

rm -rf "$work"
mkdir -p "$work" "$logs"

# Cell models from the kit's Liberty, each register and latch starting at a
# pseudo-random value as after power-up. The kit's Verilog flops start at X,
# and registers without a reset that load only on a change of their input
# (the SRAM wrappers' read and BIST enable flags) then stay X in a four-state
# simulation, although silicon leaves that state after one clock.
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${liberty[0]}; \
  read_liberty -ignore_miss_func ${liberty[1]}; write_verilog -noattr $work/liberty_cells.v" \
  || fail "Yosys did not read the kit's Liberty"
python3 scripts/bist/power_up.py "$netlist" "$work/liberty_cells.v" > "$work/cells.v" \
  || fail "no model for a cell of $netlist"

# Fault site: the macro instance of the chosen memory in this netlist, and
# the FAIL bit that must report it
python3 - "$netlist" "$fault" "$work/bist_fault.svh" "$work/expected_fault.txt" <<'FAULT' || fail "no fault site"
import re, sys
netlist, fault, include, expected = sys.argv[1:]
memories = {
    "u_banks.u_bank0": (0, 0), "u_banks.u_bank1": (0, 1), "u_banks.u_bank2": (0, 2), "u_banks.u_bank3": (0, 3),
    "u_banks.u_link": (1, 0), "u_banks.u_free": (1, 1),
    "u_frag.u_ctx_head": (2, 0), "u_enqueue.u_ctx_tail": (2, 1),
    "u_frag.u_grantq": (3, 0),
}
if fault not in memories:
    sys.exit(f"unknown memory {fault}; one of {' '.join(memories)}")
found = []
for match in re.finditer(r"^\s*(RM_IHPSG13_(1P|2P)_\w+)\s+(\\\S+|\w+)\s*\(", open(netlist).read(), re.M):
    master, ports, name = match.groups()
    if name.lstrip("\\").replace("\\", "").startswith(fault + "."):
        found.append((master, ports, name))
if len(found) != 1:
    sys.exit(f"{len(found)} macro instances of {fault} in {netlist}")
master, ports, name = found[0]
core, array = ("i_SRAM_1P_behavioral_bm_bist", "memory") if ports == "1P" else ("i_SRAM_2P_behavioral_bm_bist", "mem_arr")
word, bit = 37, 5
path = f"dut.{name} .{core}.{array}"
label = f"{fault} word {word} bit {bit} stuck at 0 ({master})"
with open(include, "w") as out:
    out.write("// Written by scripts/bist/bist_log.sh for the netlist " + netlist + "\n")
    out.write(f'localparam string FAULT_NAME = "{label}";\n\n')
    out.write("always @(negedge clk_core) begin\n")
    out.write(f"  if (fault_active) {path}[{word}][{bit}] = 1'b0;\n")
    out.write("end\n")
group, memory = memories[fault]
open(expected, "w").write(f"{group} {memory}\n")
print(f"BIST fault site {label}, group {group} memory {memory}")
FAULT
read -r fault_group fault_memory < "$work/expected_fault.txt"

# One build for both runs
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -s bist_tb -I "$work" -o "$work/bist.vvp" \
    "$work/cells.v" "${srams[@]}" "$netlist" scripts/bist/bist_tb.sv \
    > "$work/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | sort -u | head -30
  fail "Icarus did not compile $netlist"
fi
echo "BIST build $(( $(date +%s) - start )) s"

# Both runs at once, each in one thread
start=$(date +%s)
clean_arguments=()
[ -n "${BIST_FAULT_BOTH:-}" ] && clean_arguments+=(+fault)
timeout "$time_limit" vvp -n "$work/bist.vvp" "${clean_arguments[@]}" > "$work/run.log" 2>&1 &
clean_pid=$!
timeout "$time_limit" vvp -n "$work/bist.vvp" +fault > "$work/run_fault.log" 2>&1 &
fault_pid=$!
clean_status=0
fault_status=0
wait $clean_pid || clean_status=$?
wait $fault_pid || fault_status=$?
seconds=$(( $(date +%s) - start ))

# A log is the header, the bench lines and the verdict. Each memory must read
# PASS, except the faulted one in the second run, which must read FAIL.
failed=0
check_run() {
  local run_log=$1 log=$2 status=$3 title=$4 expected_fail=$5
  local verdict="as expected" problems=()
  local memories
  memories=$(grep -cE "^BIST group [0-3] memory [0-3] .*(PASS|FAIL)$" "$run_log" || true)
  [ "$status" -eq 0 ] || problems+=("the simulation ended with status $status")
  grep -q "^BIST END" "$run_log" || problems+=("no end of run")
  grep -q "^BIST ERROR" "$run_log" && problems+=("the bench reported errors")
  [ "$memories" -eq 9 ] || problems+=("$memories of 9 memory results")
  while read -r _ _ group _ memory rest; do
    local expected=PASS
    [ "$group $memory" = "$expected_fail" ] && expected=FAIL
    [ "${rest##* }" = "$expected" ] || problems+=("group $group memory $memory reads ${rest##* }, expected $expected")
  done < <(grep -E "^BIST group [0-3] memory [0-3] " "$run_log")
  [ ${#problems[@]} -eq 0 ] || verdict="NOT as expected"
  {
    echo "March C- log, $title"
    echo "netlist   $netlist_note"
    echo "commit    $commit"
    echo "simulator $(iverilog -V 2>&1 | head -1), zero delay"
    echo "models    cells from the kit's typical Liberty with a pseudo-random power-up state, kit SRAM models"
    echo "clk_core  102.4 MHz, tck 10 MHz"
    echo "run time  $seconds s for both runs in parallel"
    echo
    grep -E "^BIST" "$run_log" || true
    echo
    if [ "$expected_fail" = none ]; then
      echo "expected: every memory PASS"
    else
      echo "expected: group ${expected_fail% *} memory ${expected_fail#* } FAIL, every other memory PASS"
    fi
    for problem in "${problems[@]}"; do
      echo "problem: $problem"
    done
    echo "result: $verdict"
  } > "$log"
  echo "$log:"
  grep -E "^BIST (group|fault:)|^(expected|problem|result):" "$log" || true
  [ "$verdict" = "as expected" ] || failed=1
}

check_run "$work/run.log" "$logs/bist_log.txt" "$clean_status" "every memory fault-free" "none"
check_run "$work/run_fault.log" "$logs/bist_log_fault.txt" "$fault_status" "with a stuck-at fault" \
  "$fault_group $fault_memory"
echo "BIST simulation $seconds s"
if [ $failed -ne 0 ]; then
  fail "a run did not read back as expected"
fi
echo "BIST PASS"
