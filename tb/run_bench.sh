#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Build the top-level testbench and run every run
# ============================================================================
set -u

cd "$(dirname "$0")/.."

build=build/bench
jobs=4
seed=${SEED:-1}

# ----------------------------------------------------------------------------
# Runs of the default build and of the KEY_LANES builds
# ----------------------------------------------------------------------------
runs=(workload_full workload_reduced bin_change spill_stall spill_pairs resets abort axi_errors keycount lanes scan)
lane_runs=(lanes keycount workload_full)

passed=0
failed=0

build_bench() {
  local name=$1
  shift
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       -j "$jobs" --build-jobs "$jobs" --output-split 20000 --output-split-cfuncs 2000 \
       "$@" -f tb/bench.f --top-module nhe_tb -Mdir "$build/$name" -o Vnhe_tb \
       > "$build/$name.build.log" 2>&1; then
    echo "FAIL build $name (see $build/$name.build.log)"
    return 1
  fi
  return 0
}

run_one() {
  local name=$1
  local test=$2
  local log="$build/$name.$test.log"
  local start
  local end
  start=$(date +%s.%N)
  timeout 120 "$build/$name/Vnhe_tb" "+test=$test" "+seed=$seed" > "$log" 2>&1
  end=$(date +%s.%N)
  local seconds
  seconds=$(echo "$end - $start" | bc)
  local figures
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  # the simulator's own report lines start with "- " and follow the bench's last line
  local last
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
    printf 'PASS %-8s %-18s %6.2f s  %s\n' "$name" "$test" "$seconds" "$figures"
    passed=$((passed + 1))
  else
    printf 'FAIL %-8s %-18s %6.2f s  %s\n' "$name" "$test" "$seconds" "$figures"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Default build, KEY_LANES from the package
# ----------------------------------------------------------------------------
if build_bench lanes4; then
  for test in "${runs[@]}"; do
    run_one lanes4 "$test"
  done
else
  failed=$((failed + ${#runs[@]}))
fi

# ----------------------------------------------------------------------------
# KEY_LANES 2 and 3
# ----------------------------------------------------------------------------
if [ "${LANE_BUILDS:-1}" = 1 ]; then
  for lanes in 2 3; do
    if build_bench "lanes$lanes" "+define+NHE_KEY_LANES=$lanes"; then
      for test in "${lane_runs[@]}"; do
        run_one "lanes$lanes" "$test"
      done
    else
      failed=$((failed + ${#lane_runs[@]}))
    fi
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
