#!/usr/bin/env bash
# ============================================================================
# xcheck.sh
# Four-state reset check of the top in poppy
# ============================================================================
set -u -o pipefail

cd "$(dirname "$0")/.."

view=${1:-}
shift || true
build=${XCHECK_BUILD:-build/xcheck}/$view
threads=${THREADS:-4}
seed=${SEED:-1}
part_netlist=${PART_NETLIST:-build/nhe_part/final/nhe_part.v}
top_netlist=${TOP_NETLIST:-build/nhe_top/final/nhe_top.v}
rtl_dir=${RTL_DIR:-rtl}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
# Registers and SRAM words start unknown, which is poppy's default. The
# netlist takes cell models written from Liberty and the clock gate's own
# model.
if [ "$view" = netlist ]; then
  for file in "$part_netlist" "$top_netlist"; do
    [ -f "$file" ] || fail "netlist $file not found"
  done
  checks/scan_shift/cell_models.sh "$build/cells.v" || fail "no cell models"
fi

{
  echo "--timescale 1ns/1ps"
  case "$view" in
    rtl)
      echo "+libext+.sv"
      echo "-y $rtl_dir"
      echo "-y macros"
      echo "-y tb/cells"
      echo "$rtl_dir/nhe_pkg.sv"
      ;;
    netlist)
      echo "$build/cells.v"
      echo "tb/cells/ICGx1_ASAP7_75t_R.sv"
      echo "checks/cells/ICGx1_ASAP7_75t_SL.sv"
      echo "macros/fakeregfile_128x64.sv"
      echo "macros/fakeregfile_64x64.sv"
      echo "$part_netlist"
      echo "$top_netlist"
      ;;
    *)
      fail "view must be rtl or netlist"
      ;;
  esac
  echo "checks/xcheck/nhe_xcheck_tb.sv"
} > "$build/files.f"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
timeout 900 poppy sim -f "$build/files.f" --top nhe_xcheck_tb --seed "$seed" +seed=$seed \
  --threads "$threads" --build-threads "$threads" "$@" > "$build/sim.log" 2>&1
status=$?
grep -E '^ *[0-9.]+ ns|^samples|XCHECK' "$build/sim.log"

[ $status -ne 124 ] || fail "$view: time-out after 900 s (see $build/sim.log)"
last=$(grep 'XCHECK' "$build/sim.log" | tail -1)
[ $status -eq 0 ] || fail "$view: simulator exit $status (see $build/sim.log)"
[[ "$last" == "XCHECK PASS"* ]] || fail "$view: unknown control outputs (see $build/sim.log)"
echo "XCHECK PASS: $view"
