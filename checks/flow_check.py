#!/usr/bin/env python3
# ==============================================================================
# flow_check.py : routed flow results against signoff/pending
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Figures that must be zero, with no pending row to excuse them
# ------------------------------------------------------------------------------
HARD_ZERO = {
    "wiring_faults": "wiring faults",
    "unrouted_nets": "unrouted nets",
    "illegal_macros": "illegal macros",
    "unconnected_supply_pins": "unconnected supply pins",
    "antenna_violations": "antenna violations",
}

# ------------------------------------------------------------------------------
# Misses that a pending row may list, each with its figure
# ------------------------------------------------------------------------------
# Key suffix, figure, and whether a larger value is worse.
LISTABLE = [
    ("flow_route_drc", "router_violations", True),
    ("flow_setup", "setup_wns_slow_ps", False),
    ("flow_setup_fast", "setup_wns_fast_ps", False),
    ("flow_hold", "hold_wns_slow_ps", False),
    ("flow_hold_fast", "hold_wns_fast_ps", False),
]

EXPECTED = sorted(set(HARD_ZERO) | {figure for _, figure, _ in LISTABLE}
                  | {"setup_tns_slow_ps", "setup_tns_fast_ps"})

SDC_NO_MATCH = re.compile(r"\bnot found\b|matches nothing|no objects? (matched|found)", re.IGNORECASE)


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}:{number}: line not understood: {line}")
        figures[words[0]] = float(words[1])
    missing = [name for name in EXPECTED if name not in figures]
    if missing:
        raise ValueError(f"{path}: figures missing: {', '.join(missing)}")
    return figures


def read_pending(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, text = line.strip().partition(" ")
        rows[key] = text.strip()
    return rows


def pending_figure(text):
    match = re.search(r"(-?[0-9][0-9,]*(?:\.[0-9]+)?)", text)
    if match is None:
        return None
    return float(match.group(1).replace(",", ""))


def unconstrained_endpoints(path):
    text = path.read_text()
    count = 0
    for line in text.splitlines():
        match = re.search(r"(\d+)\s+unconstrained endpoints?", line, re.IGNORECASE)
        if match:
            count += int(match.group(1))
    return count


def check_level(root, level, pending):
    faults = []
    reports = root / "build" / level / "reports"
    figures = read_figures(reports / "17_figures.txt")

    for name, label in HARD_ZERO.items():
        if figures[name] != 0:
            faults.append(f"{level}: {int(figures[name])} {label}")

    setup_report = reports / "17_check_setup.rpt"
    if not setup_report.exists():
        raise ValueError(f"{setup_report} is missing")
    endpoints = unconstrained_endpoints(setup_report)
    if endpoints:
        faults.append(f"{level}: {endpoints} unconstrained endpoints ({setup_report})")

    log = root / "build" / level / "logs" / "17_final.out"
    if not log.exists():
        raise ValueError(f"{log} is missing")
    unmatched = [line for line in log.read_text().splitlines()
                 if "WARNING" in line and SDC_NO_MATCH.search(line)]
    for line in unmatched:
        faults.append(f"{level}: constraint matches nothing: {line.strip()}")

    for suffix, figure, larger_is_worse in LISTABLE:
        value = figures[figure]
        missed = value > 0 if larger_is_worse else value < 0
        if not missed:
            continue
        key = f"{level}_{suffix}"
        if key not in pending:
            faults.append(f"{level}: {figure} is {value:g}, and signoff/pending has no row {key}")
            continue
        listed = pending_figure(pending[key])
        if listed is None:
            faults.append(f"{level}: the pending row {key} gives no figure")
        elif (value > listed) if larger_is_worse else (value < listed):
            faults.append(f"{level}: {figure} is {value:g}, worse than the {listed:g} that {key} lists")
        else:
            print(f"{level}: {figure} {value:g} is listed as {key}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Holds the routed flow's figures to signoff/pending.")
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--root", default=".")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    root = Path(arguments.root)
    faults = []
    try:
        pending = read_pending(root / arguments.pending)
        for level in arguments.levels:
            faults += check_level(root, level, pending)
    except (OSError, ValueError) as error:
        print(f"FLOW CHECK FAIL: {error}")
        return 1

    for fault in faults:
        print(f"fault: {fault}")
    print("FLOW CHECK FAIL" if faults else "FLOW CHECK PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
