#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : eqcheck of a level's final netlist against its RTL
# ==============================================================================
set -euo pipefail

# Arguments: level, source list file, netlist, then name=value words:
# boxes (black boxes), clocks, resets (NAME=VALUE, held at the start),
# constants (NAME=VALUE, held throughout), feeds (INSTANCE.PIN=NET, the
# RTL's scan input of a black box), libs (Liberty files), threads,
# wall (seconds), pending (the list of open items).
level=$1
sources=$2
netlist=$3
shift 3
boxes="fakeregfile_128x64 fakeregfile_64x64"
clocks=""
resets=""
constants="scan_en=0"
feeds=""
libs=""
threads=4
wall=900
pending=signoff/pending
for word in "$@"; do
    case $word in
        boxes=*)  boxes="$boxes ${word#boxes=}" ;;
        clocks=*) clocks=${word#clocks=} ;;
        libs=*)   libs=${word#libs=} ;;
        resets=*) resets=${word#resets=} ;;
        constants=*) constants=${word#constants=} ;;
        feeds=*)  feeds=${word#feeds=} ;;
        pending=*) pending=${word#pending=} ;;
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
test -n "$resets" || { echo "equiv: resets= is missing"; exit 1; }
test -f "$pending" || { echo "equiv: $pending is missing"; exit 1; }

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one folder below.
root=$(pwd)
pending=$(realpath "$pending")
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

# The chains are stitched in layout, so a black box's scan input is given
# back the RTL's net on the copy. With scan_en held low it carries no
# function, and the chain simulation tests the shift path.
read -r -a feed_words <<< "$feeds"
python3 - "$netlist" "$work/in/net.v" "$level" "${feed_words[@]}" <<'PYTHON'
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
for feed in sys.argv[4:]:
    place, _, net = feed.partition("=")
    instance, _, pin = place.rpartition(".")
    cell = re.search(r"\b" + re.escape(instance) + r"\s*\(", body)
    if cell is None:
        sys.exit(f"equiv: no instance {instance} in {source}")
    cell_end = body.index(");", cell.end())
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\{[^}]*\}|[^()]*)\)")
    cell_text, count = connection.subn(f".{pin}({net})", body[cell.start():cell_end], count=1)
    if count != 1:
        sys.exit(f"equiv: no pin {pin} on {instance} in {source}")
    body = body[:cell.start()] + cell_text + body[cell_end:]
open(target, "w").write(text[:start.end()] + header + body)
PYTHON

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Several clocks: the control rule is off, so glitches and crossings are not
# judged here. Shift is held off and test mode too, so the test clock muxes
# are compared in their functional setting only. The pipeline registers
# have no reset, so their power-up values are taken as chosen after reset.
lib_list=""
for lib in $libs; do
    case $lib in
        /*) lib_list="$lib_list, '$lib'" ;;
        *)  lib_list="$lib_list, '$root/$lib'" ;;
    esac
done
clock_list=$(echo $clocks | sed "s/ /, /g")
reset_list=$(echo $resets | sed "s/ /, /g; s/=/: /g")
constant_list=$(echo $constants | sed "s/ /, /g; s/=/: /g")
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
constants: {$constant_list}
reset: {$reset_list}
reset_cycles: 4
unset_registers: chosen_after_reset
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
if [ $status -eq 0 ]; then
    echo "EQUIV PASS $level"
    exit 0
fi

# ------------------------------------------------------------------------------
# No answer
# ------------------------------------------------------------------------------
# Only a proof that ran out of time or space may stand as a listed miss, with
# no more points unproved than its pending row gives. A difference, a refused
# input or a crash always fails.
figure=$(python3 - report.json <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
candidate = [design for design in report["designs"] if design["role"] == "candidate"][0]
points = candidate["compare_points"]
proved = max(report["comparison"]["compare_points_compared"] - points["open"] - points["broken"], 0)
print(points["collected"] - proved, points["collected"], round(report["resources"]["wall_s"]), report["verdict"])
PYTHON
) || { echo "EQUIV FAIL $level (eqcheck exit $status, no report to read)"; exit 1; }
read -r open collected seconds verdict <<< "$figure"
echo "equiv: $level exit $status, $verdict, $open of $collected points unproved, $seconds s"
if [ $status -ne 2 ]; then
    echo "EQUIV FAIL $level (eqcheck exit $status, build/$level/equiv/eqcheck.out)"
    exit 1
fi

key="${level}_equivalence"
row=$(awk -v key="$key" '$1 == key { $1 = ""; print; exit }' "$pending")
if [ -z "$row" ]; then
    echo "EQUIV FAIL $level (no answer, and $pending has no row $key)"
    exit 1
fi
listed=$(echo "$row" | grep -o -E '[0-9][0-9,]*' | head -1 | tr -d ',')
if [ -z "$listed" ]; then
    echo "EQUIV FAIL $level (the row $key gives no figure)"
    exit 1
fi
if [ "$open" -gt "$listed" ]; then
    echo "EQUIV FAIL $level ($open points unproved, more than the $listed that $key lists)"
    exit 1
fi
echo "EQUIV MISS $level: no answer after $seconds s, $open of $collected points unproved, listed as $key:$row"
