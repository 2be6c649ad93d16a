#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the datapath unit testbenches
# ============================================================================

set -u
cd "$(dirname "$0")/../.."

seed=${SEED:-1}
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/unit_datapath}
benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(bank spill_queue cmd_port merge bank_icarus)
fi

# Sources per bench
sources() {
  case "$1" in
    bank)
      echo "$rtl/nhe_pkg.sv $rtl/nhe_clock_gate.sv macros/fakeregfile_128x64.sv" \
           "$rtl/nhe_sram_128x64.sv $rtl/nhe_bank.sv tests/unit/bank_tb.sv" ;;
    spill_queue)
      echo "$rtl/nhe_pkg.sv $rtl/nhe_spill_queue.sv tests/unit/spill_queue_tb.sv" ;;
    cmd_port)
      echo "$rtl/nhe_pkg.sv $rtl/nhe_cmd_port.sv tests/unit/cmd_port_tb.sv" ;;
    merge)
      echo "$rtl/nhe_pkg.sv $rtl/nhe_merge.sv tests/unit/merge_tb.sv" ;;
    # Four-state run, so that the macro's X on a same-edge read shows
    bank_icarus)
      echo "$rtl/nhe_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv $rtl/nhe_clock_gate.sv macros/fakeregfile_128x64.sv" \
           "$rtl/nhe_sram_128x64.sv $rtl/nhe_bank.sv tests/unit/bank_tb.sv" ;;
    *)
      return 1 ;;
  esac
}

# A bench passes only on its own PASS line: a failed build, a crash or a
# time-out counts as a failure.
failures=0
for bench in "${benches[@]}"; do
  files=$(sources "$bench") || { echo "FAIL $bench: unknown bench"; failures=$((failures + 1)); continue; }
  dir="$build/$bench"
  mkdir -p "$dir"
  if [ "$bench" = bank_icarus ]; then
    if ! iverilog -g2012 -o "$dir/bank_tb.vvp" $files > "$dir/build.log" 2>&1; then
      echo "FAIL $bench: build failed, see $dir/build.log"
      failures=$((failures + 1))
      continue
    fi
    timeout 900 vvp -n "$dir/bank_tb.vvp" +seed="$seed" > "$dir/run.log" 2>&1
    status=$?
    grep -E "^(ERROR|bank_tb|PASS|FAIL)" "$dir/run.log" | head -30
    if [ $status -ne 0 ] || ! grep -q "^PASS bank_tb" "$dir/run.log"; then
      echo "FAIL $bench: exit $status, see $dir/run.log"
      failures=$((failures + 1))
    fi
    continue
  fi
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique -y tb/cells -Mdir "$dir" \
        --top-module "${bench}_tb" $files > "$dir/build.log" 2>&1; then
    echo "FAIL $bench: build failed, see $dir/build.log"
    failures=$((failures + 1))
    continue
  fi
  timeout 300 "$dir/V${bench}_tb" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$dir/run.log" 2>&1
  status=$?
  grep -E "^(ERROR|bank_tb|spill_queue_tb|cmd_port_tb|merge_tb|PASS|FAIL)" "$dir/run.log" | head -30
  if [ $status -ne 0 ] || ! grep -q "^PASS ${bench}_tb" "$dir/run.log"; then
    echo "FAIL $bench: exit $status, see $dir/run.log"
    failures=$((failures + 1))
  fi
done

if [ $failures -eq 0 ]; then
  echo "UNIT PASS"
else
  echo "UNIT FAIL ($failures)"
  exit 1
fi
