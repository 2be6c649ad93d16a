#!/usr/bin/env python3
# ==============================================================================
# ir_check.py : verdict on the layout's static drop per rail
# ==============================================================================

import argparse
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
TEXT = ["level", "rail", "worst_instance"]
NUMBERS = ["cell_power_w", "block_power_w", "block_taps", "sources", "supply_v", "terminals",
           "worst_drop_mv", "worst_drop_pct", "worst_x_um", "worst_y_um"]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        figures[words[0]] = words[1]
    return figures


def read_limit(path):
    """The level's drop limit in percent of the supply, from its limits file."""
    try:
        limits = tomllib.loads(path.read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"{path}: no readable [limits] ir_drop_pct ({error})")


def judge(path, limit_files):
    """Returns (level, rail, row, faults) for one session's figures file."""
    if not path.is_file():
        return None, None, None, [f"{path}: missing, so the session did not run or did not finish"]
    try:
        figures = read_figures(path)
    except ValueError as error:
        return None, None, None, [str(error)]

    missing = [name for name in TEXT + NUMBERS if name not in figures]
    if missing:
        return None, None, None, [f"{path}: no figure {', '.join(missing)}"]
    level, rail = figures["level"], figures["rail"]
    try:
        values = {name: float(figures[name]) for name in NUMBERS}
    except ValueError as error:
        return level, rail, None, [f"{path}: unreadable figure ({error})"]

    limit_file = limit_files.get(level, Path(f"signoff/{level}.limits.toml"))
    try:
        limit = read_limit(limit_file)
    except ValueError as error:
        return level, rail, None, [str(error)]

    where = figures["worst_instance"].replace("\\", "")
    faults = []
    if rail not in RAILS:
        faults.append(f"{path}: unknown rail {rail}")
    if values["cell_power_w"] + values["block_power_w"] <= 0:
        faults.append(f"{level} {rail}: no power was applied")
    if values["block_power_w"] > 0 and values["block_taps"] == 0:
        faults.append(f"{level} {rail}: block power without taps")
    if values["sources"] == 0 or values["terminals"] == 0:
        faults.append(f"{level} {rail}: no source or no terminal was solved")
    expected = 0.1 * values["worst_drop_mv"] / values["supply_v"] if values["supply_v"] > 0 else -1
    if abs(expected - values["worst_drop_pct"]) > 0.005:
        faults.append(f"{level} {rail}: drop {values['worst_drop_mv']} mV does not give {values['worst_drop_pct']}%")
    if values["worst_drop_pct"] > limit:
        faults.append(f"{level} {rail}: drop {values['worst_drop_pct']:.3f}% ({values['worst_drop_mv']:.2f} mV) "
                      f"over {limit}% at {where} "
                      f"({values['worst_x_um']:.1f}, {values['worst_y_um']:.1f})")

    power = values["cell_power_w"] + values["block_power_w"]
    row = (level, rail, f"{power * 1000:.1f}", f"{values['worst_drop_mv']:.2f}", f"{values['worst_drop_pct']:.3f}",
           f"{limit:.2f}", where, "FAIL" if faults else "pass")
    return level, rail, row, faults


def main():
    parser = argparse.ArgumentParser(description="Verdict on the static drop of each rail and level")
    parser.add_argument("figures", nargs="+", type=Path, help="figures files of the sessions")
    parser.add_argument("--limits", action="append", default=[], metavar="LEVEL=FILE",
                        help="limits file of a level, by default signoff/LEVEL.limits.toml")
    args = parser.parse_args()

    limit_files = {}
    for entry in args.limits:
        level, _, name = entry.partition("=")
        if not name:
            parser.error(f"--limits takes LEVEL=FILE, not {entry!r}")
        limit_files[level] = Path(name)

    rows, faults, seen = [], [], {}
    for path in args.figures:
        level, rail, row, found = judge(path, limit_files)
        if row:
            rows.append(row)
        if level and rail:
            seen.setdefault(level, set()).add(rail)
        faults.extend(found)

    # Every level is judged on both rails.
    for level, rails in sorted(seen.items()):
        for rail in RAILS:
            if rail not in rails:
                faults.append(f"{level} {rail}: no session, so the rail is unjudged")

    header = ("level", "rail", "power mW", "drop mV", "drop %", "limit %", "worst at", "result")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    print("STATIC IR DROP")
    for row in table:
        print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    for fault in faults:
        print(f"  fault: {fault}")
    print(f"STATIC IR DROP {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
