#!/usr/bin/env bash
# ==============================================================================
# equiv.sh : eqcheck of a level's final netlist against its RTL
# ==============================================================================
set -euo pipefail

# Arguments: level, source list file, final netlist, then name=value words:
# boxes (black boxes), clocks, resets (NAME=VALUE, held at the start),
# constants (NAME=VALUE, held throughout), feeds (INSTANCE.PIN=NET, the
# RTL's scan input of a black box), libs (Liberty files), synth (the words
# of synth.tcl beyond level, top, files, out and threads), synthesized (the
# flow's synthesized netlist), top (the top module, by default the level),
# x (free or dont_care, for the RTL's x),
# threads, wall (seconds for each proof), pending (the list of open items)
# and work (the output folder).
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
synth=""
synthesized=build/$level/synth/$level.v
top=$level
x=free
threads=4
wall=900
pending=signoff/pending
work=build/$level/equiv
for word in "$@"; do
    case $word in
        boxes=*)       boxes="$boxes ${word#boxes=}" ;;
        clocks=*)      clocks=${word#clocks=} ;;
        libs=*)        libs=${word#libs=} ;;
        resets=*)      resets=${word#resets=} ;;
        constants=*)   constants=${word#constants=} ;;
        feeds=*)       feeds=${word#feeds=} ;;
        synth=*)       synth=${word#synth=} ;;
        synthesized=*) synthesized=${word#synthesized=} ;;
        top=*)         top=${word#top=} ;;
        x=*)           x=${word#x=} ;;
        pending=*)     pending=${word#pending=} ;;
        threads=*)     threads=${word#threads=} ;;
        wall=*)        wall=${word#wall=} ;;
        work=*)        work=${word#work=} ;;
        *) echo "equiv: word '$word' not understood"; exit 1 ;;
    esac
done
for file in "$sources" "$netlist" "$synthesized"; do
    test -f "$file" || { echo "equiv: $file is missing"; exit 1; }
done
test -n "$clocks" || { echo "equiv: clocks= is missing"; exit 1; }
test -n "$libs" || { echo "equiv: libs= is missing"; exit 1; }
test -n "$resets" || { echo "equiv: resets= is missing"; exit 1; }
test -n "$synth" || { echo "equiv: synth= is missing"; exit 1; }
case $x in
    free|dont_care) ;;
    *) echo "equiv: x=$x is neither free nor dont_care"; exit 1 ;;
esac
test -f "$pending" || { echo "equiv: $pending is missing"; exit 1; }

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so each proof runs in a real folder with its inputs one below.
root=$(pwd)
pending=$(realpath "$pending")
report_name=$work
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in" "$work/cells/in" "$work/synth"

lib_words=()
lib_list=""
for lib in $libs; do
    case $lib in
        /*) path=$lib ;;
        *)  path=$root/$lib ;;
    esac
    lib_words+=(--lib "$path")
    lib_list="$lib_list, '$path'"
done
lib_list=${lib_list#, }
clock_list=$(echo $clocks | sed "s/ /, /g")
reset_list=$(echo $resets | sed "s/ /, /g; s/=/: /g")
constant_list=$(echo $constants | sed "s/ /, /g; s/=/: /g")

# ------------------------------------------------------------------------------
# Reference from the RTL
# ------------------------------------------------------------------------------
# The scan outputs are added in layout and tied low in the RTL, so they are
# taken off the reference and off the netlist copies.
box_words=()
for box in $boxes; do
    box_words+=(--blackbox "$box")
done
mapfile -t source_files < <(grep -v '^\s*$' "$sources" | sed "s|^|$root/|")
gatesyn ref --top "$top" "${lib_words[@]}" "${box_words[@]}" --remove-port scan_out \
    --findings "$work/rtl/in/findings.txt" -o "$work/rtl/in/ref.v" "${source_files[@]}" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# ------------------------------------------------------------------------------
# Synthesis stages
# ------------------------------------------------------------------------------
# The flow's synthesis is repeated with its stages written, which guide the
# proof of the synthesized netlist. The stages count only if the repeat
# gives that netlist byte for byte.
read -r -a synth_words <<< "$synth"
gatesyn "$root/tools/equiv_stages.tcl" "$work/rtl/in/stages" level="$level" top="$top" \
    files="$sources" out="$work/synth" threads="$threads" "${synth_words[@]}" \
    > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; exit 1; }
if ! cmp -s "$work/synth/$level.v" "$synthesized"; then
    echo "EQUIV FAIL $level (the repeated synthesis differs from $synthesized, so its stages do not apply)"
    exit 1
fi
echo "equiv: synthesis repeated with stages, netlist identical to $synthesized"

# ------------------------------------------------------------------------------
# Netlist copies
# ------------------------------------------------------------------------------
# The chains are stitched in layout, so a black box's scan input is given
# back the RTL's net on the final copy. With scan_en held low it carries no
# function, and the chain simulation tests the shift path.
read -r -a feed_words <<< "$feeds"
python3 "$root/tools/equiv_netlist.py" copy "$synthesized" "$work/rtl/in/net.v" "$top"
python3 "$root/tools/equiv_netlist.py" true "$synthesized" "$work/layout/in/synth.v" "$top"
python3 "$root/tools/equiv_netlist.py" true "$netlist" "$work/layout/in/final.v" "$top" "${feed_words[@]}"

# ------------------------------------------------------------------------------
# Flip-flop replacement
# ------------------------------------------------------------------------------
# The layout proof reads each flip-flop in a form that stores the true
# value. One instance of every master of either netlist is proved against
# its replacement, register by register and from power-up, with the
# complement allowed as the pairing.
cat "$synthesized" "$netlist" > "$work/cells/netlists.v"
python3 "$root/tools/equiv_netlist.py" cells "$work/cells/netlists.v" "$work/cells/in/kit.v" "$work/cells/in/true.v"
rm -f "$work/cells/netlists.v"
cat > "$work/cells/job.yaml" <<JOB
input_paths:
  - ['in/kit.v']
  - ['in/true.v']
verilog_design1_top: flops
verilog_design2_top: flops
liberty_files: [$lib_list]
mode: strict
registers: paired
controls: plain
polarity: either
clock: [clk]
report_json: report.json
log_file: eqcheck.log
budget_wall_s: 300
JOB
set +e
(cd "$work/cells" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
if [ $status -ne 0 ]; then
    tail -3 "$work/cells/eqcheck.out"
    echo "EQUIV FAIL $level (flip-flop replacement not proved, eqcheck exit $status)"
    exit 1
fi
echo "equiv: flip-flop replacement proved"

# ------------------------------------------------------------------------------
# Jobs
# ------------------------------------------------------------------------------
# Several clocks: the control rule is off, so glitches and crossings are not
# judged here. Shift is held off and test mode too, so the test clock muxes
# are compared in their functional setting only. The pipeline registers
# have no reset, so their power-up values are taken as chosen after reset.
# The RTL is proved against the synthesized netlist with the stages as
# hints, and the synthesized netlist against the final one.
write_job() {
    local folder=$1 golden=$2 candidate=$3 cells=$4 unknown=$5 hints=$6
    cat > "$folder/job.yaml" <<JOB
input_paths:
  - [$golden]
  - [$candidate]
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [$lib_list]
mode: replace
golden_x: $unknown
coarse_cells: $cells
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
    if [ -n "$hints" ]; then
        echo "hints: [$hints]" >> "$folder/job.yaml"
    fi
}
write_job "$work/rtl" "'in/ref.v', 'in/ref.v.boxes'" "'in/net.v', 'in/ref.v.boxes'" true "$x" "'in/stages'"
write_job "$work/layout" "'in/synth.v'" "'in/final.v'" false free ""

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------
# Only a proof that ran out of time or space may stand as a listed miss,
# with no more points unproved than its pending row gives. A difference, a
# refused input or a crash always fails.
prove() {
    local step=$1 folder=$work/$1 status figure open collected seconds verdict
    set +e
    (cd "$folder" && eqcheck --config job.yaml > eqcheck.out 2>&1)
    status=$?
    set -e
    tail -1 "$folder/eqcheck.out" | cut -c1-400
    if [ $status -eq 0 ]; then
        seconds=$(python3 -c 'import json,sys; print(round(json.load(open(sys.argv[1]))["resources"]["wall_s"]))' "$folder/report.json")
        echo "equiv: $level $step proved equal in $seconds s"
        return 0
    fi
    figure=$(python3 - "$folder/report.json" <<'PYTHON'
import json
import sys

report = json.load(open(sys.argv[1]))
candidate = [design for design in report["designs"] if design["role"] == "candidate"][0]
points = candidate["compare_points"]
proved = max(report["comparison"]["compare_points_compared"] - points["open"] - points["broken"], 0)
print(points["collected"] - proved, points["collected"], round(report["resources"]["wall_s"]), report["verdict"])
PYTHON
    ) || { echo "EQUIV FAIL $level $step (eqcheck exit $status, no report to read)"; exit 1; }
    read -r open collected seconds verdict <<< "$figure"
    if [ $status -ne 2 ]; then
        echo "equiv: $level $step exit $status, $verdict, $seconds s"
        echo "EQUIV FAIL $level $step (eqcheck exit $status, $report_name/$step/eqcheck.out)"
        exit 1
    fi
    echo "equiv: $level $step exit $status, $verdict, $open of $collected points unproved, $seconds s"
    local key="${level}_equivalence" row listed
    row=$(awk -v key="$key" '$1 == key { $1 = ""; print; exit }' "$pending")
    if [ -z "$row" ]; then
        echo "EQUIV FAIL $level $step (no answer, and $pending has no row $key)"
        exit 1
    fi
    listed=$(echo "$row" | grep -o -E '[0-9][0-9,]*' | head -1 | tr -d ',')
    if [ -z "$listed" ]; then
        echo "EQUIV FAIL $level $step (the row $key gives no figure)"
        exit 1
    fi
    if [ "$open" -gt "$listed" ]; then
        echo "EQUIV FAIL $level $step ($open points unproved, more than the $listed that $key lists)"
        exit 1
    fi
    echo "EQUIV MISS $level $step: no answer after $seconds s, $open of $collected points unproved, listed as $key:$row"
    return 1
}

result=0
prove rtl || result=1
prove layout || result=1
if [ $result -eq 0 ]; then
    echo "EQUIV PASS $level"
fi
