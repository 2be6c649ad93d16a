#!/usr/bin/env bash
# ============================================================================
# run.sh
# Scan shift simulation of a level's final netlist
# ============================================================================
set -u -o pipefail

cd "$(dirname "$0")/../.."

level=${1:-}
part_netlist=${2:-build/nhe_part/final/nhe_part.v}
top_netlist=${3:-build/nhe_top/final/nhe_top.v}
build=${SCAN_BUILD:-build/scan_shift}/$level
threads=${THREADS:-4}
seed=${SEED:-1}
kit_lib_dir=${KIT_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

case "$level" in
  nhe_part) chains=0-3; define=; netlists=("$part_netlist") ;;
  nhe_top)  chains=0-19; define=+define+SCAN_LEVEL_TOP; netlists=("$part_netlist" "$top_netlist") ;;
  *)        fail "level must be nhe_part or nhe_top" ;;
esac

for tool in yosys python3 ${SCAN_SIMULATOR:-verilator}; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "netlist $file not found"
done
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
checks/scan_shift/cell_models.sh "$build/cells.v" || fail "no cell models"

lib_flags=""
for lib in "$kit_lib_dir"/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib* \
           "$kit_lib_dir"/fakeregfile_128x64.lib "$kit_lib_dir"/fakeregfile_64x64.lib; do
  lib_flags="$lib_flags read_liberty -lib $lib;"
done

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
read_netlists=""
for file in "${netlists[@]}"; do
  read_netlists="$read_netlists read_verilog $file;"
done
yosys -q -l "$build/flat.log" -p "$lib_flags $read_netlists hierarchy -top $level; flatten; write_json $build/flat.json" \
  > /dev/null 2>&1 || fail "netlist read (see $build/flat.log)"

python3 checks/scan_shift/trace_chains.py "$build/flat.json" --chains $chains --out "$build/expected.plusargs" \
  | tee "$build/trace.log"
trace_status=$?
rm -f "$build/flat.json"

# ----------------------------------------------------------------------------
# Build and shift
# ----------------------------------------------------------------------------
printf '%s\n' "$build/cells.v" tb/cells/ICGx1_ASAP7_75t_R.sv checks/cells/ICGx1_ASAP7_75t_SL.sv macros/fakeregfile_128x64.sv \
  macros/fakeregfile_64x64.sv "${netlists[@]}" checks/scan_shift/scan_shift_tb.sv > "$build/files.f"

# SCAN_SIMULATOR names a script that runs another simulator on the same file
# list and plusargs and writes shift.log. By default the netlist runs in
# Verilator, with registers starting from random values so that the flush is
# seen to work.
if [ -n "${SCAN_SIMULATOR:-}" ]; then
  "$SCAN_SIMULATOR" "$build" "$define" "$seed"
  sim_status=$?
else
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -j "$threads" --build-jobs "$threads" --output-split 20000 --output-split-cfuncs 2000 \
    --timescale 1ns/1ps --top-module scan_shift_tb -Mdir "$build/obj" -o Vscan_shift_tb $define -f "$build/files.f" \
    > "$build/build.log" 2>&1 || fail "simulation build (see $build/build.log)"
  timeout 300 "$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+$seed +seed=$seed \
    $(cat "$build/expected.plusargs") > "$build/shift.log" 2>&1
  sim_status=$?
fi
grep -E '^(chain|SCAN)' "$build/shift.log"

last=$(grep '^SCAN' "$build/shift.log" | tail -1)
[ $sim_status -eq 0 ] || fail "simulation exit $sim_status (see $build/shift.log)"
[[ "$last" == "SCAN PASS"* ]] || fail "$level: chains differ from the netlist (see $build/shift.log)"
[ $trace_status -eq 0 ] || fail "$level: netlist trace failed (see $build/trace.log)"
echo "SCAN PASS: $level"
