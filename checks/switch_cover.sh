#!/usr/bin/env bash
# ============================================================================
# switch_cover.sh
# Clock-switch covers and assertions in a bench run
# ============================================================================
set -u

cd "$(dirname "$0")/.."

build=${1:-build/switch_cover}
file_list=${2:-tb/bench.f}
test=${TEST:-bin_change}
seed=${SEED:-1}
jobs=${JOBS:-4}

fail() {
  echo "SWITCH COVER FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -f "$file_list" ] || fail "file list $file_list not found"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Simulation main
# ----------------------------------------------------------------------------
# The simulator's own main sums the covers of all instances of a module into
# one point. This main forces per-instance points, so that every switch is
# counted on its own.
cat > "$build/switch_cover_main.cpp" << 'EOF'
#include <memory>
#include "verilated.h"
#include "verilated_cov.h"
#include "Vnhe_tb.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vnhe_tb> top{new Vnhe_tb{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    context->coveragep()->forcePerInstance(true);
    context->coveragep()->write();
    return context->gotFinish() ? 0 : 1;
}
EOF

# ----------------------------------------------------------------------------
# Build with assertions and user coverage
# ----------------------------------------------------------------------------
# Modules are flattened, because the simulator otherwise shares one cover
# counter among the instances of a module and credits it to the first.
if ! verilator --cc --exe --build --timing --assert --coverage-user --flatten \
     -Wno-fatal -Wno-lint -Wno-style \
     -j "$jobs" --build-jobs "$jobs" --output-split 20000 --output-split-cfuncs 2000 \
     -f "$file_list" --top-module nhe_tb -Mdir "$build/obj" -o Vnhe_tb \
     "$build/switch_cover_main.cpp" > "$build/build.log" 2>&1; then
  fail "build (see $build/build.log)"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log=$build/$test.log
coverage=$build/coverage.dat
rm -f "$coverage"
timeout 300 "$build/obj/Vnhe_tb" "+test=$test" "+seed=$seed" \
  "+verilator+coverage+file+$coverage" > "$log" 2>&1
status=$?
if grep -q '%Error\|%Warning\|nhe_clock_switch:\|ERROR' "$log"; then
  grep '%Error\|%Warning\|nhe_clock_switch:\|ERROR' "$log" | head -n 10
  fail "an assertion fired or an error was reported (see $log)"
fi
[ "$status" -eq 0 ] || fail "run exited with $status (see $log)"
last=$(grep -v '^- ' "$log" | tail -n 1)
[ "$last" = "BENCH PASS" ] || fail "$test did not pass (see $log)"
[ -s "$coverage" ] || fail "no coverage file written"

# ----------------------------------------------------------------------------
# Every cover of every switch instance
# ----------------------------------------------------------------------------
python3 - "$coverage" rtl/nhe_clock_switch.sv << 'EOF'
import re
import sys

coverage_path, source_path = sys.argv[1], sys.argv[2]

# Instances as placed by nhe_top and the partition
instances = [f"nhe_tb.dut.u_part{n}.u_clock_switch" for n in range(4)]
instances += [f"nhe_tb.dut.u_island{n}.u_clock_switch" for n in range(4)]

source = open(source_path).read()
covers = re.findall(r"^\s*(c_\w+)\s*:\s*cover\s+property", source, re.M)
asserts = re.findall(r"^\s*(a_\w+)\s*:\s*assert\s+property", source, re.M)
if not covers or not asserts:
    sys.exit("SWITCH COVER FAIL: no cover or assert property found in " + source_path)

counts = {}
errors = []
with open(coverage_path) as coverage_file:
    lines = coverage_file.read().splitlines()
if not lines or not lines[0].startswith("# SystemC::Coverage"):
    sys.exit("SWITCH COVER FAIL: coverage file has no header")
for line in lines[1:]:
    match = re.fullmatch(r"C '(.*)' (\d+)", line)
    if not match:
        errors.append("unparsed line: " + line[:120])
        continue
    keys = {}
    for field in match.group(1).split("\x01"):
        if not field:
            continue
        if "\x02" not in field:
            errors.append("unparsed field: " + field[:60])
            continue
        key, value = field.split("\x02", 1)
        keys[key] = value
    if not keys.get("page", "").startswith("v_user/nhe_clock_switch"):
        continue
    hierarchy = keys.get("h", "")
    name = keys.get("o", "")
    if "*" in hierarchy:
        errors.append("instances merged into one point: " + hierarchy)
        continue
    instance = hierarchy[: -len(name) - 1] if hierarchy.endswith("." + name) else hierarchy
    counts[(instance, name)] = counts.get((instance, name), 0) + int(match.group(2))

width = max(len(name) for name in covers) + 2
print("instance".ljust(40) + "".join(name.rjust(width) for name in covers))
for instance in instances:
    row = instance.ljust(40)
    for name in covers:
        count = counts.get((instance, name))
        row += ("missing" if count is None else str(count)).rjust(width)
        if count is None:
            errors.append(f"{instance}.{name}: no cover point")
        elif count == 0:
            errors.append(f"{instance}.{name}: never hit")
    print(row)

unknown = sorted({instance for instance, _ in counts} - set(instances))
for instance in unknown:
    errors.append("cover point of an instance not in the list: " + instance)

print(f"assertions checked: {', '.join(asserts)}")
if errors:
    for error in errors:
        print("  " + error)
    sys.exit(f"SWITCH COVER FAIL: {len(errors)} problems")
print(f"SWITCH COVER PASS: {len(instances)} instances, {len(covers)} covers each, every one hit")
EOF
