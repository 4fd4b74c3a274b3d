#!/bin/bash
# Four-state reset check in Icarus Verilog, of the RTL or, with XCHECK_NETLIST
# set, of a gate-level netlist. Extra arguments are passed to the simulation
# (+no_reset leaves rst_n high, and the check must then fail).
set -euo pipefail

netlist=${XCHECK_NETLIST:-}
work=${XCHECK_BUILD:-build/checks}/xcheck${XCHECK_NAME:+_$XCHECK_NAME}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "XCHECK FAIL: no $tool"; exit 1; }
done

models=(
  "$kit"/sg13g2_stdcell/verilog/*.v
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
)

# The design: the RTL, or the netlist with empty models of the physical cells
# that have no Verilog view in the kit
if [ -n "$netlist" ]; then
  design=("$netlist" scripts/xcheck/physical_cells.v)
  what="the netlist $netlist"
  notes="^$netlist"
else
  read -r -a design <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
  what="the RTL"
  notes="^rtl/"
fi
for path in "${models[@]}" "${design[@]}"; do
  [ -f "$path" ] || { echo "XCHECK FAIL: no $path"; exit 1; }
done
echo "XCHECK design: $what"

# Icarus prints "sorry" for constructs that it handles only in part. These are
# listed from the design (the kit's specify blocks are left out), and an error
# stops the check.
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$work/xcheck.vvp" \
    "${models[@]}" "${design[@]}" scripts/xcheck/xcheck_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "ifnone with an edge-sensitive path" "$work/compile.log" | sort -u | head -30
  echo "XCHECK FAIL: Icarus did not compile $what"
  exit 1
fi
grep -E "$notes.*sorry" "$work/compile.log" | sort -u > "$work/design_notes.log" || true
if [ -s "$work/design_notes.log" ]; then
  echo "Icarus notes on the design ($(wc -l < "$work/design_notes.log") lines, in $work/design_notes.log):"
  sed -E 's/: sorry: (.{60}).*/: \1.../' "$work/design_notes.log" | head -20
fi

status=0
start=$(date +%s)
timeout "${XCHECK_TIMEOUT:-600}" vvp -n "$work/xcheck.vvp" "$@" > "$work/run.log" 2>&1 || status=$?
grep -E "^XCHECK" "$work/run.log" || true
echo "XCHECK simulation time $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  tail -20 "$work/run.log"
  echo "XCHECK FAIL: the simulation ended with status $status"
  exit 1
fi
grep -q "^XCHECK PASS" "$work/run.log"
