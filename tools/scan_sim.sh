#!/usr/bin/env bash
# ============================================================================
# scan_sim.sh
# Scan shift testbench in poppy, four-state
# ============================================================================
set -u -o pipefail

# The scan shift check calls this with its build folder, its define word and
# the seed. Registers start unknown, so scan_out is also checked for X after
# the flush.
build=$1
define=$2
seed=$3
threads=${THREADS:-4}

timeout 600 poppy sim --timescale 1ns/1ps -f "$build/files.f" --top scan_shift_tb $define --seed "$seed" +seed=$seed \
  --threads "$threads" --build-threads "$threads" $(cat "$build/expected.plusargs") \
  > "$build/shift.log" 2>&1
