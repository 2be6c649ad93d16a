#!/usr/bin/env python3
# ==============================================================================
# cell_check.py : SLVT share of the final layouts
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

# The import below would leave a bytecode cache in the checkout.
sys.dont_write_bytecode = True
from floorplan_check import def_statements, read_lef_sizes

# ------------------------------------------------------------------------------
# Target of the specification
# ------------------------------------------------------------------------------
SLVT_SHARE        = 32.0
PART_MASTER       = "nhe_part"
PARTITIONS        = 4

# A cell is a standard-cell instance of LEF class CORE, tie cells included.
# Fill and decap (CORE SPACER), well taps (CORE WELLTAP) and antenna diodes
# (CORE ANTENNACELL) are physical only and are not counted, nor are SRAMs
# and hardened partitions (BLOCK).
PHYSICAL_ONLY     = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
FLAVOUR           = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS          = ("R", "L", "SL")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def kit_lefs():
    """Cell and macro LEF files as the flow's kit settings name them."""
    script = "source flow/kit.tcl; puts [concat $cell_lefs $macro_lefs]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise SystemExit(f"FAIL flow/kit.tcl gives no LEF files: {result.stderr.strip()}")
    return result.stdout.split()


def count_cells(path, classes):
    """Cells by flavour, and the instances that are no cells, by master."""
    text = Path(path).read_text()
    counts = {flavour: 0 for flavour in FLAVOURS}
    others = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3:
            fail(f"{path}: component cannot be read: {statement[:80]}")
            continue
        master = words[2]
        if master not in classes:
            fail(f"{path}: {words[1]} has master {master}, which no LEF gives")
            continue
        kind = classes[master]
        if not kind.startswith("CORE") or kind in PHYSICAL_ONLY:
            others[master] = others.get(master, 0) + 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            fail(f"{path}: {words[1]} has master {master}, whose flavour is unknown")
            continue
        counts[flavour.group(1)] += 1
    return counts, others


def judge(label, counts):
    cells = sum(counts.values())
    if cells == 0:
        fail(f"{label}: no cells counted")
        return
    share = 100.0 * counts["SL"] / cells
    message = (f"{label:<28} cells {cells:>7}  RVT {counts['R']:>7}  LVT {counts['L']:>7}  "
               f"SLVT {counts['SL']:>6} ({share:4.1f}%), limit {SLVT_SHARE:.0f}%")
    if share > SLVT_SHARE:
        fail(message)
    else:
        print(f"pass {message}")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final layouts")
    parser.add_argument("--part", default="build/nhe_part/final/nhe_part.def", help="final partition DEF")
    parser.add_argument("--top", default="build/nhe_top/final/nhe_top.def", help="final top DEF")
    args = parser.parse_args()

    for path in (args.part, args.top):
        if not Path(path).is_file():
            print(f"FAIL {path} is missing")
            print("CELL CHECK FAIL (1)")
            return 1
    _, classes, _ = read_lef_sizes(kit_lefs())
    classes[PART_MASTER] = "BLOCK"

    part, part_others = count_cells(args.part, classes)
    top, top_others = count_cells(args.top, classes)
    placed_parts = top_others.get(PART_MASTER, 0)
    if placed_parts != PARTITIONS:
        fail(f"the top holds {placed_parts} partitions, {PARTITIONS} expected")

    judge("nhe_part", part)
    judge("nhe_top, own cells", top)
    judge(f"block ({PARTITIONS} x nhe_part + top)",
          {flavour: PARTITIONS * part[flavour] + top[flavour] for flavour in FLAVOURS})
    for label, others in (("nhe_part", part_others), ("nhe_top", top_others)):
        listed = ", ".join(f"{master} {count}" for master, count in sorted(others.items()))
        print(f"note {label} instances not counted: {listed}")

    if failures:
        print(f"CELL CHECK FAIL ({len(failures)})")
        return 1
    print("CELL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
