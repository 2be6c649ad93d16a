#!/usr/bin/env bash
# ============================================================================
# run.sh    Model-check the spill and bank pipeline models
# ============================================================================
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$model_dir/../.." && pwd)
build_dir=${MURPHI_BUILD:-$root/build/murphi}
time_limit=${MURPHI_TIME_LIMIT:-300}
threads=2

mkdir -p "$build_dir" || exit 2
results=$build_dir/results.txt
: > "$results"

if ! command -v rumur > /dev/null; then
  echo "FAIL rumur not found (Debian package rumur)" | tee -a "$results"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! command -v cc > /dev/null; then
  echo "FAIL no C compiler" | tee -a "$results"
  echo "0 passed, 1 failed"
  exit 1
fi

{
  echo "date    $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo "rumur   $(rumur --version 2>&1 | head -n 1)"
  echo "cc      $(cc --version 2>&1 | head -n 1)"
  echo "host    $(uname -m), $threads threads, limit $time_limit s"
} | tee -a "$results"

passed=0
failed=0

# Case: name, model, expected result, then constant settings (NAME=VALUE) and
# rumur options (starting with --).
# Expected is "pass" or an extended regular expression for the error that the
# case must end with. Two threads search in no fixed order, so a broken
# variant may stop at either of two errors.
run_case() {
  local name=$1 model=$2 expected=$3
  shift 3
  local source=$build_dir/$name.m
  local log=$build_dir/$name.log
  local verdict detail

  if ! cp "$model_dir/$model.m" "$source"; then
    verdict=FAIL
    detail="model $model.m not found"
    report
    return
  fi
  local setting constant value
  local options=()
  for setting in "$@"; do
    if [[ "$setting" == --* ]]; then
      options+=($setting)
      continue
    fi
    constant=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $constant: [0-9]*;" "$source")" != 1 ]; then
      verdict=FAIL
      detail="constant $constant not found once in $model.m"
      report
      return
    fi
    sed -i "s/^  $constant: [0-9]*;/  $constant: $value;/" "$source"
  done

  if ! rumur --threads "$threads" --pack-state off --colour off "${options[@]}" \
       --output "$build_dir/$name.c" "$source" > "$log" 2>&1; then
    verdict=FAIL
    detail="rumur could not translate the model"
    report
    return
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread >> "$log" 2>&1; then
    verdict=FAIL
    detail="verifier did not compile"
    report
    return
  fi

  local start=$SECONDS status
  timeout "$time_limit" "$build_dir/$name" >> "$log" 2>&1
  status=$?
  local elapsed=$((SECONDS - start))

  local explored error
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
  error=$(grep -A 2 'error trace for the error' "$log" | sed -n '3p' | sed 's/^[[:space:]]*//')
  if [ -z "$error" ]; then
    error=$(grep -m 1 'liveness property .* violated' "$log" | sed 's/^[[:space:]]*//')
  fi

  if [ "$status" = 124 ]; then
    verdict=FAIL
    detail="time-out after $time_limit s"
  elif [ -z "$explored" ]; then
    verdict=FAIL
    detail="no state count in the verifier output (exit $status)"
  elif [ "$expected" = pass ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
      verdict=PASS
      detail="no error"
    else
      verdict=FAIL
      detail="${error:-exit $status without an error trace}"
    fi
  else
    if [ "$status" != 0 ] && [[ "$error" =~ $expected ]]; then
      verdict=PASS
      detail="fails as expected: $error"
    elif [ "$status" = 0 ]; then
      verdict=FAIL
      detail="expected to fail with '$expected' but found no error"
    else
      verdict=FAIL
      detail="expected '$expected', got: ${error:-exit $status}"
    fi
  fi
  detail="$detail; $explored; wall $elapsed s"
  report
}

report() {
  printf '%-4s  %-32s  %s\n' "$verdict" "$name" "$detail" | tee -a "$results"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Spill queue and command port
run_case spill_design              spill_protocol pass
run_case spill_grant_register      spill_protocol "free entries cover every outstanding credit" VARIANT=1
run_case spill_grant_register_raw  spill_protocol "offer finds no free entry" VARIANT=1 CREDIT_BOUND_CHECK=0
run_case spill_grant_at_equal      spill_protocol "free entries cover every outstanding credit" VARIANT=2
run_case spill_grant_at_equal_raw  spill_protocol "offer finds no free entry" VARIANT=2 CREDIT_BOUND_CHECK=0
run_case spill_popped_head_absorbs spill_protocol "every offered unit is in DRAM" VARIANT=3
run_case spill_flush_pulse         spill_protocol "deadlock" VARIANT=4
run_case spill_fixed_priority      spill_protocol "waits behind at most one other command" VARIANT=5
run_case spill_flush_pulse_live    spill_protocol "liveness property .* violated" VARIANT=4 DRAIN_OFFERS=1 \
  "--deadlock-detection off"

# Bank read-modify-write pipeline
run_case bank_design               bank_pipeline pass
run_case bank_no_age1              bank_pipeline "stage 7 operand is not the latest" VARIANT=1
run_case bank_no_age2              bank_pipeline "stage 7 operand is not the latest" VARIANT=2
run_case bank_no_age3              bank_pipeline "stage 7 operand is not the latest" VARIANT=3
run_case bank_oldest_wins          bank_pipeline "stage 7 operand is not the latest" VARIANT=4
run_case bank_hold_on_write        bank_pipeline "stage 7 operand is not the latest" VARIANT=5
run_case bank_busy_without_stage8  bank_pipeline "merge read of a word written at the same edge" VARIANT=6
run_case bank_no_age1_count        bank_pipeline "every increment counted exactly once" VARIANT=1 OPERAND_CHECK=0
run_case bank_no_age2_count        bank_pipeline "every increment counted exactly once" VARIANT=2 OPERAND_CHECK=0
run_case bank_no_age3_count        bank_pipeline "every increment counted exactly once" VARIANT=3 OPERAND_CHECK=0
run_case bank_oldest_wins_count    bank_pipeline "every increment counted exactly once" VARIANT=4 OPERAND_CHECK=0
run_case bank_hold_on_write_count  bank_pipeline "every increment counted exactly once|read of undefined value in operand" VARIANT=5 OPERAND_CHECK=0

echo "$passed passed, $failed failed" | tee -a "$results"
[ "$failed" = 0 ]
