#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : eqcheck of a level's final netlist against its RTL
# ==============================================================================
set -euo pipefail

# Arguments: level, source list file, netlist, then name=value words:
# boxes (black boxes), clocks, resets (NAME=VALUE, held at the start),
# libs (Liberty files), threads, wall (seconds).
level=$1
sources=$2
netlist=$3
shift 3
boxes="fakeregfile_128x64 fakeregfile_64x64"
clocks=""
resets=""
libs=""
threads=4
wall=1800
for word in "$@"; do
    case $word in
        boxes=*)  boxes="$boxes ${word#boxes=}" ;;
        clocks=*) clocks=${word#clocks=} ;;
        libs=*)   libs=${word#libs=} ;;
        resets=*) resets=${word#resets=} ;;
        threads=*) threads=${word#threads=} ;;
        wall=*)   wall=${word#wall=} ;;
        *) echo "equiv: word '$word' not understood"; exit 1 ;;
    esac
done
for file in "$sources" "$netlist"; do
    test -f "$file" || { echo "equiv: $file is missing"; exit 1; }
done
test -n "$clocks" || { echo "equiv: clocks= is missing"; exit 1; }
test -n "$libs" || { echo "equiv: libs= is missing"; exit 1; }

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
root=$(pwd)
work=$(realpath -m "build/$level/equiv")
rm -rf "$work"
mkdir -p "$work/in"

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------
# The scan outputs are added in layout and tied low in the RTL, so they are
# taken off the reference and off a copy of the netlist.
lib_words=()
for lib in $libs; do
    case $lib in
        /*) lib_words+=(--lib "$lib") ;;
        *)  lib_words+=(--lib "$root/$lib") ;;
    esac
done
box_words=()
for box in $boxes; do
    box_words+=(--blackbox "$box")
done
mapfile -t source_files < <(grep -v '^\s*$' "$sources" | sed "s|^|$root/|")
gatesyn ref --top "$level" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${source_files[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

python3 - "$netlist" "$work/in/net.v" "$level" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
if start is None:
    sys.exit(f"equiv: no module {top} in {source}")
header_end = text.index(";", start.end())
header = text[start.end():header_end]
header = re.sub(r",\s*scan_out\b", "", header)
header = re.sub(r"\bscan_out\s*,", "", header)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
if count != 1:
    sys.exit(f"equiv: no scan_out output in {source}")
open(target, "w").write(text[:start.end()] + header + body)
PYTHON

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Several clocks: the control rule is off, so glitches and crossings are not
# judged here. Shift is held off; scan is tested by the chain simulation.
lib_list=""
for lib in $libs; do
    case $lib in
        /*) lib_list="$lib_list, '$lib'" ;;
        *)  lib_list="$lib_list, '$root/$lib'" ;;
    esac
done
clock_list=$(echo $clocks | sed "s/ /, /g")
reset_list=$(echo $resets | sed "s/ /, /g; s/=/: /g")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [${lib_list#, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
control_rule: off
constants: {scan_en: 0}
reset: {$reset_list}
threads: $threads
report_json: report.json
log_file: eqcheck.log
budget_wall_s: $wall
JOB

cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
    echo "EQUIV FAIL $level (eqcheck exit $status, build/$level/equiv/eqcheck.out)"
    exit 1
fi
echo "EQUIV PASS $level"
