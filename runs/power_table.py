#!/usr/bin/env python3
# ==============================================================================
# power_table.py : power by class, unit and register group
# ==============================================================================
"""Print the power of one sign-off run by class, by unit and cell class, and
the register groups whose clock runs while their value stays, as the
reStructuredText tables of the power records.

The figures come from the run's report.json, power/instances.tsv and
activity/activity.tcl. A register group is the registers of one RTL name
with their bit indices taken off; its load share is the share of clock
cycles in which its busiest bit changes, a lower bound on the share of
cycles in which the group takes a new value. Shares count cycles of the
level's clock, or of the register's own clock where that runs faster.

usage: power_table.py RUN_FOLDER CLOCK_GHZ [GROUPS]
"""

import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASS_FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


def cell_class(instance, cell):
    leaf = instance.split(".")[-1]
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    if leaf.startswith("spare_"):
        return "spare cells"
    if cell.startswith("fakeregfile") or cell == "nhe_part":
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if "DFF" in cell or "SDF" in cell:
        return "flops"
    if leaf.startswith(("clkbuf", "clkload")) or "clock_buffer" in leaf or "cts" in leaf:
        return "clock buffers"
    if re.match(r"hold\d+$", leaf):
        return "hold buffers"
    if re.match(r"(rebuffer|split|wire|max_length)\d+$", leaf):
        return "repeaters"
    if re.match(r"(input|output)\d+$", leaf) or leaf.endswith("_port"):
        return "port buffers"
    if re.match(r"TIE(HI|LO)", cell):
        return "tie cells"
    return "datapath"


def unit_of(instance):
    path = re.sub(r"\[\d+\]", "", instance.split("$")[0]).split(".")[:-1]
    path = [part for part in path if not part.startswith("g_")]
    return ".".join(path[:2]) if path else "(level)"


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(row[i]).ljust(widths[i]) for i in range(len(row))).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: power_table.py RUN_FOLDER CLOCK_GHZ [GROUPS]")
    run = Path(sys.argv[1])
    clock_hz = float(sys.argv[2]) * 1e9
    group_count = int(sys.argv[3]) if len(sys.argv) == 4 else 15
    figures = json.loads((run / "report.json").read_text())["figures"]
    missing = [name for name in CLASS_FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_table: {run}/report.json has no {', '.join(missing)}")

    print(table("Power by class (mW)", ["figure", "mW"],
                [[name, f"{figures[name]:.3f}"] for name in CLASS_FIGURES]))

    rows = list(csv.DictReader((run / "power/instances.tsv").open(), delimiter="\t"))
    if not rows:
        sys.exit(f"power_table: {run}/power/instances.tsv is empty")
    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    for row in rows:
        kind = cell_class(row["instance"], row["cell"])
        if kind is None:
            continue
        watts = float(row["total_w"])
        by_class[kind][0] += 1
        by_class[kind][1] += watts
        by_unit[unit_of(row["instance"])][kind] += watts
    total = sum(entry[1] for entry in by_class.values())
    print(table("Instances by cell class (macro estimates not included)", ["cell class", "cells", "mW", "share"],
                [[kind, count, f"{watts * 1e3:.3f}", f"{watts / total * 100:.1f} %"]
                 for kind, (count, watts) in sorted(by_class.items(), key=lambda item: -item[1][1])]))
    kinds = ["macros", "flops", "clock buffers", "clock gates", "datapath", "hold buffers", "repeaters", "port buffers"]
    unit_rows = []
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        unit_rows.append([unit] + [f"{parts.get(kind, 0.0) * 1e3:.3f}" for kind in kinds]
                         + [f"{sum(parts.values()) * 1e3:.3f}"])
    print(table("Instances by unit and cell class (mW)", ["unit"] + kinds + ["all"], unit_rows[:12]))

    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in (run / "activity/activity.tcl").open():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        sys.exit(f"power_table: no activity read from {run}/activity/activity.tcl")
    groups = defaultdict(lambda: {"bits": 0, "watts": 0.0, "clock": 0.0, "change": 0.0})
    for row in rows:
        if cell_class(row["instance"], row["cell"]) != "flops":
            continue
        name = row["instance"]
        group = re.sub(r"\[\d+\]", "", name.split("$")[0])
        group = re.sub(r"g_\w+\.(u_\w+)\.", r"\1.", group)
        entry = groups[group]
        entry["bits"] += 1
        entry["watts"] += float(row["total_w"])
        clock = activity.get(name + ".CLK", 0.0) / 2
        reference = max(clock, clock_hz)
        entry["clock"] += clock / reference
        change = activity.get(name + ".QN", activity.get(name + ".Q", 0.0)) / reference
        entry["change"] = max(entry["change"], change)
    group_rows = [[group, entry["bits"], f"{entry['watts'] * 1e3:.3f}", f"{entry['clock'] / entry['bits'] * 100:.0f} %",
                   f"{entry['change'] * 100:.1f} %"]
                  for group, entry in sorted(groups.items(), key=lambda item: -item[1]["watts"])]
    print(table("Register groups (share of cycles clocked, and with the busiest bit changing)",
                ["register group", "bits", "mW", "clocked", "changes"], group_rows[:group_count]))


if __name__ == "__main__":
    main()
