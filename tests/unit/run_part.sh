#!/bin/bash
# ============================================================================
# run_part.sh
# Builds and runs the lane and partition unit benches
# ============================================================================
# Usage: tests/unit/run_part.sh [OVERRIDE_DIR]
# Files in OVERRIDE_DIR replace the RTL files of the same name.

set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/unit_part}
OVERRIDE=${1:-}
mkdir -p "$BUILD"

# Source list
sources=(rtl/nhe_pkg.sv)
for file in rtl/*.sv macros/*.sv; do
  name=$(basename "$file")
  [ "$name" = nhe_pkg.sv ] && continue
  if [ -n "$OVERRIDE" ] && [ -f "$OVERRIDE/$name" ]; then
    sources+=("$OVERRIDE/$name")
  else
    sources+=("$file")
  fi
done
if [ -n "$OVERRIDE" ]; then
  for file in "$OVERRIDE"/*.sv; do
    [ -f "rtl/$(basename "$file")" ] || [ -f "macros/$(basename "$file")" ] || sources+=("$file")
  done
fi

failures=0

run_bench() {
  local label=$1
  local top=$2
  local bench=$3
  shift 3
  local folder="$BUILD/$label"
  rm -rf "$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-MULTITOP \
      --top-module "$top" -y tb/cells -Mdir "$folder" "$@" \
      "${sources[@]}" "$bench" > "$BUILD/$label.build.log" 2>&1; then
    echo "$label: FAIL (build, see $BUILD/$label.build.log)"
    failures=$((failures + 1))
    return
  fi
  timeout 600 "$folder/V$top" > "$BUILD/$label.log" 2>&1
  local status=$?
  grep -E "PASS|FAIL|FIGURE|JOB|ERROR" "$BUILD/$label.log" | head -40 | sed "s/^/$label: /"
  if [ $status -ne 0 ] || ! grep -q " PASS" "$BUILD/$label.log" || grep -q "FAIL" "$BUILD/$label.log"; then
    echo "$label: FAIL (exit $status)"
    failures=$((failures + 1))
  fi
}

# Benches
run_bench lane      lane_tb tests/unit/lane_tb.sv
run_bench part_l4   part_tb tests/unit/part_tb.sv +define+NHE_KEY_LANES=4
run_bench part_l3   part_tb tests/unit/part_tb.sv +define+NHE_KEY_LANES=3
run_bench part_l2   part_tb tests/unit/part_tb.sv +define+NHE_KEY_LANES=2

if [ $failures -eq 0 ]; then
  echo "UNIT PART PASS"
else
  echo "UNIT PART FAIL $failures"
  exit 1
fi
