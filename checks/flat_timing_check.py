#!/usr/bin/env python3
# ==============================================================================
# flat_timing_check.py : verdict on flat and fixed-insertion timing sessions
# ==============================================================================

import argparse
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Figures that every session must give, by check
# ------------------------------------------------------------------------------
COMMON = ["check", "mode", "corner", "side", "unannotated_loaded_drivers"]
SLACK = ["wns_ps", "tns_ps", "violating_endpoints"]
REQUIRED = {
    "flat": COMMON + ["unconstrained_endpoints"],
    "fixed": COMMON + ["fixed_latency_ps", "leaf_low_ps", "leaf_high_ps", "fixed_ports", "fixed_ports_untimed",
                       "fixed_registers_outside"],
}
TITLES = {"flat": "FLAT TIMING", "fixed": "FIXED INSERTION"}
# Setup at the slow corner, hold at the slow and the fast corner
SESSIONS = [("SS", "setup"), ("SS", "hold"), ("FF", "hold")]


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: unparsed line: {line!r}")
        figures[words[0]] = words[1]
    return figures


def judge(path):
    """Returns (check, row, faults) for one session's figures file."""
    if not path.is_file():
        return None, None, [f"{path}: missing, so the session did not run or did not finish"]
    try:
        figures = read_figures(path)
    except ValueError as error:
        return None, None, [str(error)]

    check = figures.get("check")
    if check not in REQUIRED:
        return None, None, [f"{path}: unknown check {check!r}"]
    side = figures.get("side")
    if (figures.get("corner"), side) not in SESSIONS:
        return check, None, [f"{path}: corner {figures.get('corner')} judged as {side}"]

    missing = [name for name in REQUIRED[check] + [f"{side}_{name}" for name in SLACK] if name not in figures]
    if missing:
        return check, None, [f"{path}: no figure {', '.join(missing)}"]

    try:
        wns = float(figures[f"{side}_wns_ps"])
        tns = float(figures[f"{side}_tns_ps"])
        violating = int(figures[f"{side}_violating_endpoints"])
        counts = {name: int(figures[name]) for name in REQUIRED[check] if name not in COMMON[:4]
                  and not name.endswith("_ps")}
        leaves = [float(figures[name]) for name in REQUIRED[check] if name.startswith("leaf_")]
    except ValueError as error:
        return check, None, [f"{path}: unreadable figure ({error})"]

    session = f"{figures['mode']} {figures['corner']} {side}"
    faults = []
    if wns < 0:
        faults.append(f"{session}: WNS {wns:.1f} ps, TNS {tns:.1f} ps over {violating} endpoints")
    if counts["unannotated_loaded_drivers"]:
        faults.append(f"{session}: {counts['unannotated_loaded_drivers']} loaded drivers without parasitics")
    if check == "flat" and counts["unconstrained_endpoints"]:
        faults.append(f"{session}: {counts['unconstrained_endpoints']} unconstrained endpoints")
    if check == "fixed":
        if counts["fixed_ports"] == 0:
            faults.append(f"{session}: no channel port was timed")
        if counts["fixed_ports_untimed"]:
            faults.append(f"{session}: {counts['fixed_ports_untimed']} channel ports without a timed path")
        if counts["fixed_registers_outside"]:
            faults.append(f"{session}: {counts['fixed_registers_outside']} port path registers outside the partition")

    if check == "flat":
        extra = f"{counts['unconstrained_endpoints']} unconstrained"
    else:
        extra = (f"{counts['fixed_ports']} ports against {float(figures['fixed_latency_ps']):.0f} ps, "
                 f"leaves {leaves[0]:.1f} to {leaves[1]:.1f} ps")
    row = (figures["mode"], figures["corner"], side, f"{wns:.1f}", f"{tns:.1f}", str(violating), extra,
           "FAIL" if faults else "pass")
    return check, row, faults


def main():
    parser = argparse.ArgumentParser(description="Verdict on flat and fixed-insertion timing sessions")
    parser.add_argument("figures", nargs="+", type=Path, help="figures files of the sessions")
    args = parser.parse_args()

    rows = {}
    faults = {}
    for path in args.figures:
        check, row, found = judge(path)
        kind = check or (path.name.split("_")[0] if path.name.split("_")[0] in TITLES else "unknown")
        rows.setdefault(kind, [])
        faults.setdefault(kind, [])
        if row:
            rows[kind].append(row)
        faults[kind].extend(found)

    # Every mode is judged in every session.
    for kind, kind_rows in rows.items():
        sessions = {}
        for row in kind_rows:
            sessions.setdefault(row[0], set()).add((row[1], row[2]))
        for mode, seen in sorted(sessions.items()):
            for corner, side in SESSIONS:
                if (corner, side) not in seen:
                    faults[kind].append(f"{mode} {corner}: no session, so {side} is unjudged there")

    header = ("mode", "corner", "check", "WNS ps", "TNS ps", "failing", "also", "result")
    failed = False
    for kind in rows:
        table = [header] + rows[kind]
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        print(f"{TITLES.get(kind, kind)}")
        for row in table:
            print("  " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        for fault in faults[kind]:
            print(f"  fault: {fault}")
        verdict = "FAIL" if faults[kind] else "PASS"
        failed = failed or bool(faults[kind])
        print(f"{TITLES.get(kind, kind)} {verdict}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
