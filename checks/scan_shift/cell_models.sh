#!/usr/bin/env bash
# ============================================================================
# cell_models.sh
# Simulation models of the kit cells from Liberty
# ============================================================================
set -u -o pipefail

out=${1:-}
kit_lib_dir=${KIT_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}

fail() {
  echo "cell models: $*"
  exit 1
}

[ -n "$out" ] || fail "no output file given"
command -v yosys > /dev/null || fail "yosys not found"
mkdir -p "$(dirname "$out")"

# Every flavour of the cell groups that the flow uses, at one corner, since
# the functions are the same at all of them. Liberty gives the clock gates no
# function, so they are left out here and the project's own model of
# ICGx1_ASAP7_75t_R is compiled alongside.
read_libs=""
for vt in RVT LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
               SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz; do
    lib=$kit_lib_dir/asap7sc7p5t_$group
    [ -f "$lib" ] || fail "Liberty file $lib not found"
    read_libs="$read_libs read_liberty -ignore_miss_func $lib;"
  done
done

yosys -q -l "$out.log" -p "$read_libs write_verilog -noattr $out.tmp" > /dev/null 2>&1 \
  || fail "Liberty read failed (see $out.log)"
{
  echo "// Written by checks/scan_shift/cell_models.sh from the kit's Liberty files"
  cat "$out.tmp"
} > "$out"
rm -f "$out.tmp"
grep -q '^module SDFHx1_ASAP7_75t_R' "$out" || fail "no scan flop model in $out"
