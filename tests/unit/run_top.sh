#!/usr/bin/env bash
# ============================================================================
# run_top.sh
# Builds and runs the top-level unit testbenches
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/${UNIT_TOP_BUILD:-unit_top}"
seeds="1 2 3 4 5"
# --broken runs each bench on copies of its unit with a known fault, and
# every copy must fail.
mode=normal
if [ "${1:-}" = "--broken" ]; then
  mode=broken
fi

if ! command -v verilator > /dev/null; then
  echo "FAIL: verilator not found"
  exit 1
fi

mkdir -p "$build"
passed=0
failed=0

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# build NAME TOP SOURCES... compiles into $build/NAME
build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$build/$name"
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      -y "$root/tb/cells" -y "$root/macros" --top-module "$top" \
      -Mdir "$build/$name" -o sim "$@" > "$build/$name/build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name/build.log"
    return 1
  fi
}

# run NAME PLUSARGS... runs one seed and reads its last verdict line
run() {
  local name=$1
  shift
  local log="$build/$name/run_$(echo "$*" | tr ' +=' '_').log"
  timeout 300 "$build/$name/sim" "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E '^(PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "${verdict%% *}" = PASS ]; then
    echo "PASS $name $*"
    return 0
  fi
  echo "FAIL $name $* (exit $status): ${verdict:-no verdict line}"
  return 1
}

# bench NAME TOP PLUSARGS -- SOURCES... builds, then runs every seed
bench() {
  local name=$1 top=$2 plusargs=$3
  shift 3
  if ! build "$name" "$top" "$@"; then
    failed=$((failed + 1))
    return
  fi
  for seed in $seeds; do
    if run "$name" +seed=$seed $plusargs; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

pkg="$root/rtl/nhe_pkg.sv"

# smoke_sources DIR lists the top's own units, taking nhe_top from DIR, with
# the stand-in partition
smoke_sources() {
  local units="nhe_sync nhe_reset_sync nhe_reset_and nhe_clock_switch nhe_test_clock_mux nhe_sram_128x64
    nhe_sram_64x64 nhe_async_fifo nhe_stream_pipe nhe_island nhe_sum nhe_axi_lite nhe_job_ctl"
  echo --assert "$pkg"
  for unit in $units; do
    echo "$root/rtl/$unit.sv"
  done
  echo "$1/nhe_top.sv" "$root/tests/unit/top_smoke_part.sv" "$root/tests/unit/top_smoke_tb.sv"
}

# ----------------------------------------------------------------------------
# Normal runs
# ----------------------------------------------------------------------------
if [ $mode = normal ]; then
  bench switch switch_tb "" "$root/tests/unit/switch_tb.sv" "$root/rtl/nhe_clock_switch.sv"
  bench fifo_ingress fifo_tb "+wr_period_ps=667 +rd_period_ps=1000" -GDEPTH=128 -y "$root/rtl" \
    "$root/tests/unit/fifo_tb.sv"
  bench fifo_egress fifo_tb "+wr_period_ps=1000 +rd_period_ps=667" -GDEPTH=64 -y "$root/rtl" \
    "$root/tests/unit/fifo_tb.sv"
  bench fifo_reduced fifo_tb "+wr_period_ps=1000 +rd_period_ps=1000" -GDEPTH=128 -y "$root/rtl" \
    "$root/tests/unit/fifo_tb.sv"
  bench axi axi_tb "" -y "$root/rtl" "$pkg" "$root/tests/unit/axi_tb.sv"
  bench stream_pipe stream_pipe_tb "" --assert "$root/rtl/nhe_stream_pipe.sv" "$root/tests/unit/stream_pipe_tb.sv"
  bench stream_pipe_one stream_pipe_tb "" --assert -GSTAGES=1 "$root/rtl/nhe_stream_pipe.sv" \
    "$root/tests/unit/stream_pipe_tb.sv"
  bench top_smoke top_smoke_tb "" $(smoke_sources "$root/rtl")
  bench top_smoke_full top_smoke_tb "+full_rate" $(smoke_sources "$root/rtl")
  echo "unit_top: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
fi

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# broken NAME FILE SED-EXPRESSION makes a faulty copy of one unit
broken() {
  local name=$1 file=$2 expression=$3
  mkdir -p "$build/broken/$name"
  sed -e "$expression" "$root/rtl/$file" > "$build/broken/$name/$file"
  if cmp -s "$root/rtl/$file" "$build/broken/$name/$file"; then
    echo "FAIL broken copy $name: the fault did not apply"
    failed=$((failed + 1))
    return 1
  fi
}

# expect_fail NAME TOP PLUSARGS SOURCES... the bench must fail on some seed
expect_fail() {
  local name=$1 top=$2 plusargs=$3
  shift 3
  if ! build "broken_$name" "$top" "$@"; then
    failed=$((failed + 1))
    return
  fi
  local caught=0
  for seed in $seeds; do
    if ! run "broken_$name" +seed=$seed $plusargs > /dev/null; then
      caught=1
    fi
  done
  if [ $caught -eq 1 ]; then
    echo "CAUGHT $name"
    passed=$((passed + 1))
  else
    echo "MISSED $name: the bench passed a faulty copy"
    failed=$((failed + 1))
  fi
}

fifo_sources() {
  echo -y "$build/broken/$1" -y "$root/rtl" "$root/tests/unit/fifo_tb.sv"
}

broken switch_no_interlock nhe_clock_switch.sv \
  's/assign request_a = select_a & ~active_b;/assign request_a = select_a;/' &&
  expect_fail switch_no_interlock switch_tb "" "$root/tests/unit/switch_tb.sv" \
    "$build/broken/switch_no_interlock/nhe_clock_switch.sv"

broken switch_no_gray nhe_clock_switch.sv \
  's/assign next_a    = .*/assign next_a    = request_a;/' &&
  expect_fail switch_no_gray switch_tb "" "$root/tests/unit/switch_tb.sv" \
    "$build/broken/switch_no_gray/nhe_clock_switch.sv"

broken switch_done_early nhe_clock_switch.sv \
  's/: (&enable_b & ~active_a);/: enable_b[1];/' &&
  expect_fail switch_done_early switch_tb "" "$root/tests/unit/switch_tb.sv" \
    "$build/broken/switch_done_early/nhe_clock_switch.sv"

broken fifo_full nhe_async_fifo.sv \
  's/assign full = .*/assign full = (wr_gray == rd_gray_at_wr);/' &&
  expect_fail fifo_full fifo_tb "+wr_period_ps=667 +rd_period_ps=1000" -GDEPTH=128 $(fifo_sources fifo_full)

broken fifo_binary nhe_async_fifo.sv \
  's/return binary ^ (binary >> 1);/return binary;/' &&
  expect_fail fifo_binary fifo_tb "+wr_period_ps=667 +rd_period_ps=1000" -GDEPTH=128 $(fifo_sources fifo_binary)

broken fifo_ready_in_reset nhe_async_fifo.sv \
  's/assign wr_ready = ~full & wr_rst_n;/assign wr_ready = ~full;/' &&
  expect_fail fifo_ready_in_reset fifo_tb "+wr_period_ps=1000 +rd_period_ps=667" -GDEPTH=64 \
    $(fifo_sources fifo_ready_in_reset)

broken fifo_slow_prefetch nhe_async_fifo.sv \
  's/ - 2.(pop);/;/' &&
  expect_fail fifo_slow_prefetch fifo_tb "+wr_period_ps=667 +rd_period_ps=1000" -GDEPTH=128 \
    $(fifo_sources fifo_slow_prefetch)

broken axi_no_strobe_check nhe_axi_lite.sv \
  's/if (write_strobe != 4.hF) begin/if (1'"'"'b0) begin/' &&
  expect_fail axi_no_strobe_check axi_tb "" -y "$build/broken/axi_no_strobe_check" -y "$root/rtl" \
    "$pkg" "$root/tests/unit/axi_tb.sv"

broken axi_no_busy_lock nhe_axi_lite.sv \
  's/ADDR_JOB_CFG:    write_error = busy;/ADDR_JOB_CFG:    write_error = 1'"'"'b0;/' &&
  expect_fail axi_no_busy_lock axi_tb "" -y "$build/broken/axi_no_busy_lock" -y "$root/rtl" \
    "$pkg" "$root/tests/unit/axi_tb.sv"

broken axi_start_in_reset nhe_axi_lite.sv \
  's/assign start_error   = busy | ~start_allowed;/assign start_error   = busy;/' &&
  expect_fail axi_start_in_reset axi_tb "" -y "$build/broken/axi_start_in_reset" -y "$root/rtl" \
    "$pkg" "$root/tests/unit/axi_tb.sv"

broken axi_short_hold_off nhe_axi_lite.sv \
  's/localparam int HOLD_OFF    = 15;/localparam int HOLD_OFF    = 12;/' &&
  expect_fail axi_short_hold_off axi_tb "" -y "$build/broken/axi_short_hold_off" -y "$root/rtl" \
    "$pkg" "$root/tests/unit/axi_tb.sv"

broken axi_long_hold_off nhe_axi_lite.sv \
  's/localparam int HOLD_OFF    = 15;/localparam int HOLD_OFF    = 19;/' &&
  expect_fail axi_long_hold_off axi_tb "" -y "$build/broken/axi_long_hold_off" -y "$root/rtl" \
    "$pkg" "$root/tests/unit/axi_tb.sv"

pipe_sources() {
  echo --assert "$build/broken/$1/nhe_stream_pipe.sv" "$root/tests/unit/stream_pipe_tb.sv"
}

broken pipe_short_buffer nhe_stream_pipe.sv \
  's/localparam int DEPTH       = 2 \* STAGES + 2;/localparam int DEPTH       = 2 * STAGES + 1;/' &&
  expect_fail pipe_short_buffer stream_pipe_tb "" $(pipe_sources pipe_short_buffer)

broken pipe_extra_credit nhe_stream_pipe.sv \
  "s/credits <= COUNT_WIDTH'(DEPTH);/credits <= COUNT_WIDTH'(DEPTH + 1);/" &&
  expect_fail pipe_extra_credit stream_pipe_tb "" $(pipe_sources pipe_extra_credit)

broken pipe_lost_credit nhe_stream_pipe.sv \
  "s/ + COUNT_WIDTH'(credit_return\[STAGES-1\]);/;/" &&
  expect_fail pipe_lost_credit stream_pipe_tb "" $(pipe_sources pipe_lost_credit)

broken pipe_stale_flush nhe_stream_pipe.sv \
  's/      forward_valid <= .0;/      forward_valid <= forward_valid;/' &&
  expect_fail pipe_stale_flush stream_pipe_tb "" $(pipe_sources pipe_stale_flush)

broken top_wrong_home nhe_top.sv \
  's/assign egress_valid\[1\]     = column_out_valid\[0\] [&] ctl_home\[1\];/assign egress_valid[1]     = column_out_valid[0] \& ctl_home[0];/' &&
  expect_fail top_wrong_home top_smoke_tb "" $(smoke_sources "$build/broken/top_wrong_home")

echo "unit_top broken copies: $passed caught, $failed missed or not run"
[ $failed -eq 0 ]
