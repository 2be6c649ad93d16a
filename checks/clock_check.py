#!/usr/bin/env python3
# ==============================================================================
# clock_check.py : insertion and skew targets of the final clock trees
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets of the specification (ps, slow corner)
# ------------------------------------------------------------------------------
PART_INSERTION    = 380.0
PART_SKEW         = 60.0
FIXED_INSERTION   = {"full_bin": 380.0, "reduced_bin": 650.0}
HIERARCHY_SKEW    = 120.0
ISLAND_SKEW       = 60.0
CFG_BALANCE       = 120.0

CHANNELS          = range(4)
PART_CLOCK        = {"full_bin": "ck_ch", "reduced_bin": "clk_bd"}
STAGE             = "17_final"

FIGURES = r"pins (\d+) insertion mean (-?[\d.]+) max (-?[\d.]+) min (-?[\d.]+) spread (-?[\d.]+) ps"
CLOCK_LINE = re.compile(rf"clock: (\w+) (\w+) {FIGURES}$")
TREE_LINE = re.compile(rf"clock: (\w+) (\w+) tree (\S+) {FIGURES}$")
PIN_LINE = re.compile(r"clock: (\w+) (\w+) block pin (\S+) arrival (-?[\d.]+) ps$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def judge(ok, message):
    if ok:
        print(f"pass {message}")
    else:
        fail(message)


def state(message):
    print(f"info {message}")


# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
class Leaves:
    """Arrival range of a set of clock pins."""

    def __init__(self, low, high, mean=None):
        self.low = low
        self.high = high
        self.mean = mean

    def shifted(self, delay):
        return Leaves(self.low + delay, self.high + delay, self.mean + delay)

    def text(self):
        return f"{self.low:.1f}-{self.high:.1f}"


def union(*sets):
    return Leaves(min(s.low for s in sets), max(s.high for s in sets))


def span(*sets):
    """Skew between sets of leaves, taken as the spread of their union."""
    joined = union(*sets)
    return joined.high - joined.low


def figures(match):
    mean, high, low = match.groups()[-4:-1]
    return Leaves(float(low), float(high), float(mean))


def read_report(path, mode):
    """Clock, tree and block pin lines of one mode; anything else fails."""
    report = {"clocks": {}, "trees": {}, "pins": {}}
    if not path.is_file():
        fail(f"{path} is missing")
        return None
    lines = [line.rstrip() for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        fail(f"{path} is empty")
        return None
    for number, line in enumerate(lines, 1):
        tree = TREE_LINE.match(line)
        clock = CLOCK_LINE.match(line)
        pin = PIN_LINE.match(line)
        match = tree or clock or pin
        if not match or match.group(1) != mode:
            fail(f"{path}:{number} cannot be read for {mode}: {line}")
            continue
        if tree:
            table, key, value = "trees", (tree.group(2), tree.group(3)), figures(tree)
        elif clock:
            table, key, value = "clocks", clock.group(2), figures(clock)
        else:
            table, key, value = "pins", (pin.group(2), pin.group(3)), float(pin.group(4))
        if key in report[table]:
            fail(f"{path}:{number} repeats an earlier line: {line}")
        report[table][key] = value
    return report


def need(table, key, what):
    if key not in table:
        fail(f"no {what} in the report")
        return None
    return table[key]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_partition(part):
    for mode, clock in PART_CLOCK.items():
        if part[mode] is None:
            continue
        leaves = need(part[mode]["clocks"], clock, f"partition {mode} {clock} line")
        if leaves is None:
            continue
        judge(leaves.high <= PART_INSERTION,
              f"partition {mode} insertion from {clock}: max {leaves.high:.1f} ps, limit {PART_INSERTION:.0f}")
        judge(leaves.high - leaves.low <= PART_SKEW,
              f"partition {mode} skew on {clock}: {leaves.high - leaves.low:.1f} ps, limit {PART_SKEW:.0f}")


def partition_leaves(top, part, mode, channel):
    """Partition n's leaves at the top: its pin arrival plus its own insertion."""
    clock = PART_CLOCK[mode]
    top_clock = f"ck_ch{channel}" if clock == "ck_ch" else clock
    arrival = need(top[mode]["pins"], (top_clock, f"u_part{channel}/{clock}"),
                   f"{mode} arrival at u_part{channel}/{clock}")
    own = need(part[mode]["clocks"], clock, f"partition {mode} {clock} line") if part[mode] else None
    if arrival is None or own is None:
        return None
    return own.shifted(arrival)


def island_leaves(top, mode, channel):
    clock = f"ck_ch{channel}" if mode == "full_bin" else "clk_bd"
    trees = [leaves for (name, root), leaves in top[mode]["trees"].items()
             if name == clock and root.startswith(f"u_island{channel}.")]
    if len(trees) != 1:
        fail(f"{len(trees)} {mode} {clock} trees under u_island{channel}, 1 expected")
        return None
    return trees[0]


def own_clk_bd_leaves(top, mode):
    """The top's own clk_bd leaves, the island trees left out."""
    trees = [leaves for (name, root), leaves in top[mode]["trees"].items()
             if name == "clk_bd" and not root.startswith("u_island")]
    if not trees:
        fail(f"no {mode} clk_bd tree of the top's own")
        return None
    return union(*trees)


def check_top(top, part):
    # Insertion from the block pins against the fixed figures. The PHY's
    # budget rests on them, and the fixed-insertion timing check judges the
    # port paths on these trees, so the figures are stated here.
    for mode, clock in PART_CLOCK.items():
        if top[mode] is None:
            continue
        figure = FIXED_INSERTION[mode]
        leaves = need(top[mode]["clocks"], "clk_bd", f"top {mode} clk_bd line")
        if leaves is not None:
            state(f"top {mode} clk_bd leaves from the block pin: {leaves.text()} ps, mean {leaves.mean:.1f}, "
                  f"fixed figure {FIXED_INSERTION['reduced_bin']:.0f}")
        for channel in CHANNELS:
            leaves = partition_leaves(top, part, mode, channel)
            if leaves is not None:
                state(f"u_part{channel} {mode} leaves from the {'ck_ch' + str(channel) if clock == 'ck_ch' else clock} "
                      f"block pin: {leaves.text()} ps, mean {leaves.mean:.1f}, fixed figure {figure:.0f}")
    if top["reduced_bin"] is None:
        return

    # Partition leaves on clk_bd against the top's own
    part_sets = []
    for channel in CHANNELS:
        leaves = partition_leaves(top, part, "reduced_bin", channel)
        if leaves is not None:
            part_sets.append(leaves)
    top_leaves = top["reduced_bin"]["clocks"].get("clk_bd")
    if top_leaves is not None and len(part_sets) == len(CHANNELS):
        skew = span(top_leaves, *part_sets)
        judge(skew <= HIERARCHY_SKEW,
              f"reduced_bin clk_bd skew across the hierarchy: {skew:.1f} ps "
              f"(top {top_leaves.text()}, partitions {union(*part_sets).text()}), limit {HIERARCHY_SKEW:.0f}")

    # Islands against their partitions
    for mode in PART_CLOCK:
        if top[mode] is None:
            continue
        for channel in CHANNELS:
            island = island_leaves(top, mode, channel)
            partition = partition_leaves(top, part, mode, channel)
            if island is None or partition is None:
                continue
            skew = span(island, partition)
            judge(skew <= ISLAND_SKEW,
                  f"u_island{channel} {mode} {PART_CLOCK[mode]} leaves {island.text()} against u_part{channel} "
                  f"{partition.text()}: skew {skew:.1f} ps, limit {ISLAND_SKEW:.0f}")

    # clk_cfg against the top's own clk_bd leaves
    for mode in PART_CLOCK:
        if top[mode] is None:
            continue
        config = need(top[mode]["clocks"], "clk_cfg", f"top {mode} clk_cfg line")
        board = own_clk_bd_leaves(top, mode)
        if config is None or board is None:
            continue
        skew = span(config, board)
        judge(skew <= CFG_BALANCE,
              f"{mode} clk_cfg leaves {config.text()} against clk_bd {board.text()}: "
              f"skew {skew:.1f} ps, limit {CFG_BALANCE:.0f}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Insertion and skew targets of the final clock trees")
    parser.add_argument("--part-reports", default="build/nhe_part/reports", help="partition clock reports")
    parser.add_argument("--top-reports", default="build/nhe_top/reports", help="top clock reports")
    args = parser.parse_args()

    part = {mode: read_report(Path(args.part_reports) / f"clock_{STAGE}_{mode}.rpt", mode) for mode in PART_CLOCK}
    top = {mode: read_report(Path(args.top_reports) / f"clock_{STAGE}_{mode}.rpt", mode) for mode in PART_CLOCK}

    check_partition(part)
    check_top(top, part)

    if failures:
        print(f"CLOCK CHECK FAIL ({len(failures)})")
        return 1
    print("CLOCK CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
