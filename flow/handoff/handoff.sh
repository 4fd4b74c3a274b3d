#!/bin/bash
# Skagit-QM hand-off views from the final database, each read back once
set -euo pipefail

db=${HANDOFF_DB:-build/flow/final.odb}
netlist=${HANDOFF_NETLIST:-build/flow/final.v}
gds=${HANDOFF_GDS:-build/flow/final.gds}
out=${HANDOFF_DIR:-build/handoff}
threads=${HANDOFF_THREADS:-2}
openroad="openroad -no_init -no_splash -exit"

fail() {
  echo "HANDOFF FAIL $*"
  exit 1
}

# Inputs and tools
for file in "$db" "$netlist" "$gds"; do
  [ -s "$file" ] || fail "no $file"
done
for tool in openroad sta git; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -x "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE does not name a Python with the klayout module"

# Reports that other targets leave here
mkdir -p "$out/logs"
reports() {
  (cd "$out" && ls $1 2>/dev/null | grep -v _bad || true)
}
power_reports=$(reports 'power_*.txt')
bist_logs=$(reports 'bist_log*.txt')
clock_reports=$(reports 'clock_report*.txt')
if [ "${HANDOFF_REQUIRE_ALL:-0}" = 1 ]; then
  [ -n "$power_reports" ] || fail "no power report (power_*.txt) in $out"
  [ -n "$bist_logs" ] || fail "no BIST log (bist_log*.txt) in $out"
fi

# Views are named by the checked-out commit, marked when tracked files differ
# from it. Status runs without optional locks so that it never writes the index.
commit=$(git rev-parse HEAD)
modified=$(git --no-optional-locks status --porcelain --untracked-files=no | wc -l)
tag=$(git rev-parse --short=10 HEAD)
[ "$modified" -eq 0 ] || tag=$tag-modified
stem=skagit_chip_$tag

# Views of an earlier hand-off go; the power and BIST reports stay
rm -f "$out"/skagit_chip_* "$out/manifest.txt" "$out"/logs/*
export HANDOFF_DB=$db HANDOFF_DIR=$out HANDOFF_STEM=$stem HANDOFF_THREADS=$threads

# $1: the step's name, then its command; the log stays in $out/logs
step() {
  local name=$1
  shift
  local start=$SECONDS
  if ! "$@" > "$out/logs/$name.log" 2>&1; then
    tail -20 "$out/logs/$name.log"
    fail "$name, see $out/logs/$name.log"
  fi
  echo "$name $((SECONDS - start)) s" | tee -a "$out/logs/times.txt"
}

# Views
step views $openroad flow/handoff/write_views.tcl
cmp -s "$out/logs/final_from_db.v" "$netlist" \
  || fail "$netlist is not the netlist of $db, so the two are from different runs"
step gds cp "$gds" "$out/$stem.gds"
for mode in func scan bist; do
  step sdc_$mode env HANDOFF_MODE=$mode $openroad flow/handoff/write_sdc.tcl
done
for corner in slow typ fast; do
  step model_$corner env HANDOFF_CORNER=$corner $openroad flow/handoff/write_model.tcl
done

# Read-back: each netlist, constraint file and parasitics file once, the
# abstract with the logical netlist
die=$(cat "$out/logs/die.txt")
step read_models env HANDOFF_CHECK_LIBS="$out/${stem}_slow.lib $out/${stem}_typ.lib $out/${stem}_fast.lib" \
  sta -no_init -exit flow/handoff/read_model.tcl
step read_slow env HANDOFF_CORNER=slow HANDOFF_CHECK_NETLIST="$out/$stem.v" HANDOFF_CHECK_LEF="$out/$stem.lef" \
  HANDOFF_DIE="$die" HANDOFF_CHECK_SDC="$out/${stem}_func.sdc" HANDOFF_CHECK_SPEF="$out/${stem}_slow.spef" \
  $openroad flow/handoff/read_views.tcl
step read_typ env HANDOFF_CORNER=typ HANDOFF_CHECK_NETLIST="$out/${stem}_physical.v" \
  HANDOFF_CHECK_SDC="$out/${stem}_scan.sdc" HANDOFF_CHECK_SPEF="$out/${stem}_typ.spef" \
  $openroad flow/handoff/read_views.tcl
step read_fast env HANDOFF_CORNER=fast HANDOFF_CHECK_NETLIST="$out/$stem.v" \
  HANDOFF_CHECK_SDC="$out/${stem}_bist.sdc" HANDOFF_CHECK_SPEF="$out/${stem}_fast.spef" \
  $openroad flow/handoff/read_views.tcl
step read_gds "$PYTHON_EXE" flow/handoff/read_gds.py --gds "$out/$stem.gds" --top skagit_chip --die "$die"

# Manifest
size() {
  stat -c %s "$out/$1"
}
{
  echo "Skagit-QM hand-off views of skagit_chip"
  echo
  echo "Commit $commit"
  if [ "$modified" -eq 0 ]; then
    echo "Working tree clean"
  else
    echo "Working tree with $modified modified tracked files"
  fi
  echo "Database $db, netlist $netlist, GDS $gds"
  echo "Written $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  printf "%-44s %12s  %s\n" File Bytes View
  view() {
    printf "%-44s %12s  %s\n" "$1" "$(size "$1")" "$2"
  }
  view $stem.gds "GDS, sealed and filled"
  view $stem.v "netlist, logic only, no supply pins"
  view ${stem}_physical.v "netlist with supply pins and physical-only cells"
  view $stem.lef "abstract: outline, bond-pad pins, obstructions"
  for corner in slow typ fast; do
    view ${stem}_$corner.spef "parasitics, $corner corner"
  done
  for mode in func scan bist; do
    view ${stem}_$mode.sdc "constraints, $mode mode, clocks propagated"
  done
  for corner in slow typ fast; do
    view ${stem}_$corner.lib "timing model, $corner corner, func mode"
  done
  for report in $power_reports; do
    view $report "power report"
  done
  for report in $bist_logs; do
    view $report "BIST log"
  done
  for report in $clock_reports; do
    view $report "clock report"
  done
  [ -n "$power_reports" ] || echo "No power report (power_*.txt)"
  [ -n "$bist_logs" ] || echo "No BIST log (bist_log*.txt)"
  echo
  echo "Corners: slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C."
  echo "The parasitics come from OpenRCX with the kit's reference rules, which cover"
  echo "nominal interconnect only, so the three files are one extraction under three names."
  echo "The abstract obstructs every layer that the chip uses from the bond pads"
  echo "inward, the pins included."
  untimed=$(grep -m1 "outputs without an arc" "$out/logs/read_models.log" | sed 's/.*: //' || true)
  if [ -n "$untimed" ]; then
    echo "The timing models have no arc to $untimed."
    echo "Outputs whose registers run on a clock defined inside the chip (eg_clk_div)"
    echo "get none, because a Liberty model can refer to the chip's own pins only, so"
    echo "these are timed with the netlist, parasitics and constraints."
  fi
  supplies=$(grep -m1 "supply ports as plain input pins" "$out/logs/read_models.log" | sed 's/.*: //' || true)
  if [ -n "$supplies" ]; then
    echo "The timing models list $supplies as plain input pins, without pg_pin groups."
  fi
  echo "Every view above was read back by the tool that uses it (logs/read_*.log)."
} > "$out/manifest.txt"
cat "$out/manifest.txt"
