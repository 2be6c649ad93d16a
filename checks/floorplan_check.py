#!/usr/bin/env python3
# ==============================================================================
# floorplan_check.py : floorplan and scan targets of a placed level
# ==============================================================================

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------
TARGETS = {
    "nhe_part": {"utilization": 63.0, "max_route_layer": "M5", "supply_pin_layer": "M5"},
    "nhe_top": {"utilization": 62.0, "max_route_layer": "M7", "supply_pin_layer": "M9"},
}
UTILIZATION_TOLERANCE = 1.0
UPRIGHT = {"N": "R0", "FN": "MY"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "E": "R270", "W": "R90", "FE": "MYR90", "FW": "MXR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MAX_CHANNEL = 10.0
# Spare cells for metal-only changes stand outside the chains, and their
# groups in the port band beside the port buffers.
SPARE_PREFIX = "spare_"
TOP_ASPECT = (2.5, 3.5)

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
def braced(text, start):
    """End of the braced word that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("FAIL settings have an unbalanced brace")


def read_settings(path, given):
    """Plain 'set name value' lines; a braced value is kept as its text.
    The given names keep their values, as a later release's settings set
    them before sourcing these, and $name in a value is replaced."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            end = braced(text, start)
            settings[match.group(1)] = text[start + 1:end - 1]
        else:
            settings[match.group(1)] = text[start:].split(None, 1)[0]
    settings.update(given)
    for name, value in settings.items():
        for _ in range(4):
            value = re.sub(r"\$(\w+)", lambda m: settings.get(m.group(1), m.group(0)), value)
        settings[name] = value
    return settings


def tcl_list(text):
    """Words of a Tcl list, braces taken off one level."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            end = braced(text, index)
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes, classes, directions = {}, {}, {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, directions


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
def def_statements(text, section):
    body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not body:
        raise SystemExit(f"FAIL DEF has no {section} section")
    return [s.strip() for s in body.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {}
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        raise SystemExit(f"FAIL {path} has no UNITS")
    dbu = float(unit.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit(f"FAIL {path} has no DIEAREA")
    design["die"] = [int(v) / dbu for v in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    if not rows:
        raise SystemExit(f"FAIL {path} has no ROW")
    design["rows"] = [(int(x) / dbu, int(y) / dbu, int(n) * int(step) / dbu) for x, y, n, step in rows]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / dbu, int(y) / dbu, orient)
        else:
            name, master = statement.split()[1:3]
            components[name] = (master, "UNPLACED", None, None, None)
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(2)) / dbu, int(place.group(3)) / dbu) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    design["nets"] = nets

    special_layers = set(re.findall(r"\+\s+(?:ROUTED|FIXED|SHAPE\s+\S+)?\s*(M\d|Pad)\s+\d+",
                                    re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
                                    if "SPECIALNETS" in text else ""))
    design["special_layers"] = special_layers
    routed_layers = set()
    nets_body = re.search(r"^NETS.*?^END NETS", text, re.M | re.S)
    if nets_body:
        routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", nets_body.group(0)))
    design["routed_layers"] = routed_layers
    return design


def core_box(design, settings):
    """The core lies inside the die by the settings' margins; rows are cut at the banks."""
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    rows_x1 = max(r[0] + r[2] for r in design["rows"])
    rows_y1 = max(r[1] for r in design["rows"]) + 0.27
    x1 = max(rows_x1, die_x1 - margin_x - 0.054)
    return die_x0 + margin_x, die_y0 + margin_y, min(x1, die_x1 - margin_x), min(rows_y1, die_y1 - margin_y)


def grown(master, area, classes, growth):
    """Area of a netlist cell with the share that repair and the trees add."""
    if classes.get(master, "").startswith("BLOCK") or master.startswith("TAPCELL"):
        return area
    return area * (1.0 + growth)


def utilization(design, settings, sizes, classes, growth=0.0):
    x0, y0, x1, y1 = core_box(design, settings)
    core = (x1 - x0) * (y1 - y0)
    area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            fail(f"no LEF size for {master}")
            continue
        if classes.get(master, "").startswith("CORE SPACER"):
            continue
        width, height = sizes[master]
        area += grown(master, width * height, classes, growth)
    return 100.0 * area / core


def top_utilization(design, settings, sizes, classes, growth=0.0):
    """Cells, taps and FIFO macros over the strip and the two column regions."""
    part_master = settings["part_master"]
    part_width, part_height = sizes[part_master]
    margin_x = float(settings["core_margin_x"])
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core_width = die_x1 - 2 * margin_x
    core_top = max(r[1] for r in design["rows"]) + 0.27
    part_top = float(settings["port_band"]) + part_height
    fill = core_width * (core_top - part_top) + 2 * float(settings["column_width"]) * part_height
    area = 0.0
    for master, *_ in design["components"].values():
        if master == part_master or classes.get(master, "").startswith("CORE SPACER"):
            continue
        width, height = sizes[master]
        area += grown(master, width * height, classes, growth)
    return 100.0 * area / fill


def top_region_utilization(design, settings, sizes, classes):
    """Cells, taps and FIFO macros whose centre lies in the strip or a column region, over those regions."""
    part_master = settings["part_master"]
    part_height = sizes[part_master][1]
    margin_x = float(settings["core_margin_x"])
    column = float(settings["column_width"])
    band = float(settings["port_band"])
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    core_top = max(r[1] for r in design["rows"]) + 0.27
    part_top = band + part_height
    regions = [
        (margin_x, part_top, die_x1 - margin_x, core_top),
        (margin_x, band, margin_x + column, part_top),
        (die_x1 - margin_x - column, band, die_x1 - margin_x, part_top),
    ]
    fill = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in regions)
    area = 0.0
    for master, _, x, y, _ in design["components"].values():
        if master == part_master or classes.get(master, "").startswith("CORE SPACER") or x is None:
            continue
        width, height = sizes[master]
        centre_x, centre_y = x + width / 2, y + height / 2
        if any(x0 <= centre_x <= x1 and y0 <= centre_y <= y1 for x0, y0, x1, y1 in regions):
            area += width * height
    return 100.0 * area / fill


def tcl_match(pattern, name):
    """Tcl's string match, where a backslash quotes the next character."""
    expression = ""
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            expression += re.escape(pattern[index + 1])
            index += 2
            continue
        if char == "*":
            expression += ".*"
        elif char == "?":
            expression += "."
        elif char == "[":
            end = pattern.index("]", index)
            expression += pattern[index:end + 1]
            index = end
        else:
            expression += re.escape(char)
        index += 1
    return re.fullmatch(expression, name, re.S) is not None


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
def check_utilization(level, floorplan, placed, settings, sizes, classes, final):
    target = TARGETS[level]["utilization"]
    if abs(float(settings["utilization"]) - target) > 1e-6:
        fail(f"settings utilization {settings['utilization']} is not the specification's {target}")
    # The floorplan is sized for the routed layout: its netlist cells are
    # counted with the growth that the settings give.
    growth = float(settings["routed_growth"])
    measure = utilization if level == "nhe_part" else top_utilization
    at_floorplan = measure(floorplan, settings, sizes, classes)
    planned = measure(floorplan, settings, sizes, classes, growth)
    notes.append(f"utilization {at_floorplan:.2f}% of the netlist at the floorplan")
    message = (f"utilization {planned:.2f}% planned at the floorplan with {100 * growth:.1f}% routed growth, "
               f"target {target}% +- {UTILIZATION_TOLERANCE}")
    if abs(planned - target) > UTILIZATION_TOLERANCE:
        fail(message)
    else:
        passed(message)

    # A placed top is measured by where its cells stand, so the port band's
    # buffers stay out of the strip's figure.
    measure = utilization if level == "nhe_part" else top_region_utilization
    laid_out = measure(placed, settings, sizes, classes)
    if not final:
        notes.append(f"utilization {laid_out:.2f}% after placement and repair")
        return
    message = f"utilization {laid_out:.2f}% on the final layout, target {target}% +- {UTILIZATION_TOLERANCE}"
    if abs(laid_out - target) > UTILIZATION_TOLERANCE:
        fail(message)
    else:
        passed(message)


def check_macros(placed, settings, sizes):
    halo = float(settings["macro_halo"])
    master = settings["bank_master"]
    x0, y0, x1, y1 = core_box(placed, settings)
    width, height = sizes[master]
    columns = [tcl_list(entry) for entry in tcl_list(settings["bank_columns"])]
    if not columns:
        fail("settings bank_columns could not be read")
    banks = {name: c for name, c in placed["components"].items() if c[0] == master}
    before = len(failures)
    if len(banks) != 4 * len(columns):
        fail(f"{len(banks)} banks placed, {4 * len(columns)} expected")
    for pattern, side, orientation in columns:
        members = [n for n in banks if re.match(pattern, n.replace("\\", ""))]
        if len(members) != 4:
            fail(f"{len(members)} banks match {pattern}, 4 expected")
        for name in members:
            _, status, x, y, orient = banks[name]
            shown = ORIENT_NAMES.get(orient, orient)
            if orient not in UPRIGHT:
                fail(f"{name} stands {shown}, not upright")
                continue
            if UPRIGHT[orient] != orientation:
                fail(f"{name} is {shown}, {orientation} expected on the {side} edge")
            edge_ok = abs(x - x0) < 1e-3 if side == "west" else abs(x + width - x1) < 0.054
            if not edge_ok:
                fail(f"{name} at x {x:.3f} is not flush with the core's {side} edge")
            if round(y * 1000) % 48 != 0 or round((y - y0) * 1000) % 270 != 0:
                fail(f"{name} at y {y:.3f} is off the M4 track or row grid")
            if status not in ("FIXED", "FIRM"):
                fail(f"{name} is {status}, not fixed")
    if len(failures) == before:
        passed(f"{len(banks)} banks upright, flush with their edge, on the track and row grid")

    # Keep-outs: no standard cell inside a bank's halo.
    boxes = []
    for name, (_, _, x, y, _) in banks.items():
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo, name))
    intruders = 0
    for name, (cell, status, x, y, _) in placed["components"].items():
        if cell == master or x is None or cell not in sizes:
            continue
        cw, ch = sizes[cell]
        for bx0, by0, bx1, by1, bank in boxes:
            if x < bx1 - 1e-4 and x + cw > bx0 + 1e-4 and y < by1 - 1e-4 and y + ch > by0 + 1e-4:
                intruders += 1
                if intruders <= 5:
                    fail(f"{name} ({cell}) lies in the {halo} um keep-out of {bank}")
    if intruders == 0:
        passed(f"no cell in the {halo} um keep-out around the banks")
    elif intruders > 5:
        fail(f"{intruders} cells in all lie in bank keep-outs")


def check_pins(placed, settings, sizes):
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    halo = float(settings["macro_halo"])
    bank_width = sizes[settings["bank_master"]][0]
    column_edge = float(settings["core_margin_x"]) + bank_width + halo
    middle = float(settings["pin_middle_width"])
    middle_left = (die_x1 - middle) / 2
    middle_right = (die_x1 + middle) / 2
    groups = [
        ("south_slice0_pins", "bottom", column_edge, middle_left),
        ("south_middle_pins", "bottom", middle_left, middle_right),
        ("south_slice1_pins", "bottom", middle_right, die_x1 - column_edge),
        ("north_pins", "top", column_edge, die_x1 - column_edge),
    ]
    signal_pins = {n: p for n, p in placed["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    claimed = set()
    for key, edge, low, high in groups:
        patterns = tcl_list(settings[key])
        members = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        if not members:
            fail(f"no pin matches {key}")
        bad = 0
        for name in members:
            claimed.add(name)
            pin = signal_pins[name]
            if pin["xy"] is None:
                fail(f"pin {name} is not placed")
                bad += 1
                continue
            x, y = pin["xy"]
            on_edge = abs(y - die_y0) < 0.1 if edge == "bottom" else abs(y - die_y1) < 0.1
            if not on_edge or not (low - 0.1 <= x <= high + 0.1):
                bad += 1
                if bad <= 5:
                    fail(f"pin {name} at ({x:.3f}, {y:.3f}) is not on the {edge} edge within {low:.2f}-{high:.2f}")
            if pin["layer"] != settings["pin_layer_v"]:
                bad += 1
                if bad <= 5:
                    fail(f"pin {name} is on {pin['layer']}, not {settings['pin_layer_v']}")
        if bad == 0:
            passed(f"{len(members)} pins of {key} on the {edge} edge within {low:.2f}-{high:.2f} um")
    unclaimed = sorted(set(signal_pins) - claimed)
    if unclaimed:
        fail(f"{len(unclaimed)} pins belong to no edge group, such as {unclaimed[0]}")

    # DFI capture registers in the band under their slice's pins.
    band = float(settings["capture_band_height"])
    core_y0 = die_y0 + float(settings["core_margin_y"])
    stretch = {"slice0": (column_edge, middle_left), "slice1": (middle_right, die_x1 - column_edge)}
    for fence in tcl_list(settings["capture_fences"]):
        pattern, side = tcl_list(fence)
        low, high = stretch[side]
        members = [(n, c) for n, c in placed["components"].items() if re.search(pattern, n.replace("\\", ""))]
        outside = [n for n, (cell, _, x, y, _) in members
                   if x is None or not (low - 1e-3 <= x and x + sizes[cell][0] <= high + 1e-3
                                        and core_y0 - 1e-3 <= y and y + sizes[cell][1] <= core_y0 + band + 1e-3)]
        if not members:
            fail(f"no capture register matches {pattern}")
        elif outside:
            fail(f"{len(outside)} capture registers of {side} lie outside their band, such as {outside[0]}")
        else:
            passed(f"{len(members)} capture registers of {side} in the {band} um band under its pins")


def check_top_floorplan(placed, settings, sizes, classes):
    """Partition row, channels, FIFO columns, keep-outs and pins of the top."""
    die_x0, die_y0, die_x1, die_y1 = placed["die"]
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    if not TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1]:
        fail(f"die aspect {aspect:.2f}, about 3:1 expected")
    else:
        passed(f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, aspect {aspect:.2f}")

    # Partition row
    part_master = settings["part_master"]
    part_width, part_height = sizes[part_master]
    band = float(settings["port_band"])
    parts = sorted((c[2], n, c) for n, c in placed["components"].items() if c[0] == part_master)
    before = len(failures)
    if [n for _, n, _ in parts] != tcl_list(settings["part_instances"]):
        fail(f"partitions west to east are {[n for _, n, _ in parts]}")
    for x, name, (_, status, _, y, orient) in parts:
        if orient != "N":
            fail(f"{name} is {ORIENT_NAMES.get(orient, orient)}, R0 expected")
        if abs(y - band) > 1e-3:
            fail(f"{name} at y {y:.3f}, not on the {band} um port band")
        if round(x * 1000) % 432 != 0:
            fail(f"{name} at x {x:.3f} is off the 0.432 um grid of tracks and sites")
    for (x0, n0, _), (x1, n1, _) in zip(parts, parts[1:]):
        channel = x1 - (x0 + part_width)
        if channel > MAX_CHANNEL + 1e-6 or channel < 0:
            fail(f"channel between {n0} and {n1} is {channel:.3f} um, at most {MAX_CHANNEL} allowed")
    if len(failures) == before:
        passed(f"{len(parts)} partitions upright in a row on the port band, channels at most {MAX_CHANNEL} um")

    # FIFO columns
    halo = float(settings["macro_halo"])
    margin_x = float(settings["core_margin_x"])
    fifo_masters = tcl_list(settings["fifo_masters"])
    fifos = {n: c for n, c in placed["components"].items() if c[0] in fifo_masters}
    before = len(failures)
    placed_fifos = 0
    for column in tcl_list(settings["fifo_columns"]):
        side, orientation, prefixes = tcl_list(column)
        for prefix in tcl_list(prefixes):
            members = [n for n in fifos if n.replace("\\", "").startswith(prefix + ".")]
            if len(members) != 1:
                fail(f"{len(members)} FIFO macros under {prefix}, 1 expected")
                continue
            name = members[0]
            master, status, x, y, orient = fifos[name]
            width = sizes[master][0]
            placed_fifos += 1
            if orient not in UPRIGHT:
                fail(f"{name} stands {ORIENT_NAMES.get(orient, orient)}, not upright")
            elif UPRIGHT[orient] != orientation:
                fail(f"{name} is {UPRIGHT[orient]}, {orientation} expected in the {side} column")
            edge = abs(x - margin_x) < 1e-3 if side == "west" else abs(x + width - (die_x1 - margin_x)) < 0.054
            if not edge:
                fail(f"{name} is not flush with the {side} edge of the core")
            if round(y * 1000) % 2160 != 0:
                fail(f"{name} at y {y:.3f} is off the 2.16 um grid")
    if placed_fifos != len(fifos):
        fail(f"{len(fifos)} FIFO macros placed, {placed_fifos} found in the columns")
    if len(failures) == before:
        passed(f"{len(fifos)} FIFO macros upright in their columns, pins toward the logic")

    # Keep-outs: halo round the FIFOs, nothing over partitions or channels.
    boxes = []
    for name, (master, _, x, y, _) in fifos.items():
        width, height = sizes[master]
        boxes.append((x - halo, y - halo, x + width + halo, y + height + halo, name))
    row_x0 = parts[0][0] - float(settings["channel_width"])
    row_x1 = parts[-1][0] + part_width + float(settings["channel_width"])
    boxes.append((row_x0, band, row_x1, band + part_height, "the partition row"))
    intruders = 0
    for name, (cell, status, x, y, _) in placed["components"].items():
        if cell == part_master or cell in fifo_masters or x is None or cell not in sizes:
            continue
        cw, ch = sizes[cell]
        for bx0, by0, bx1, by1, what in boxes:
            if x < bx1 - 1e-4 and x + cw > bx0 + 1e-4 and y < by1 - 1e-4 and y + ch > by0 + 1e-4:
                intruders += 1
                if intruders <= 5:
                    fail(f"{name} ({cell}) lies in the keep-out of {what}")
    if intruders == 0:
        passed("no cell over the partitions, the channels or the FIFO halos")
    elif intruders > 5:
        fail(f"{intruders} cells in all lie in keep-outs")

    # Port band: taps, fill and the buffers of south ports only, repeaters,
    # delay cells and inverters that carry a south port's net further
    # counted with them.
    south_pins = {n for n, p in placed["pins"].items() if p["xy"] and abs(p["xy"][1] - die_y0) < 0.1}
    inst_nets = {}
    for net, pins in placed["nets"].items():
        for inst, _ in pins:
            inst_nets.setdefault(inst, []).append(net)
    frontier = [net for net, pins in placed["nets"].items()
                if any(inst == "PIN" and pin in south_pins for inst, pin in pins)]
    port_cells = set()
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for inst, _ in placed["nets"][net]:
            if inst == "PIN" or inst in port_cells:
                continue
            port_cells.add(inst)
            if re.match(r"(BUF|HB\d|INV|CKINVDC)", placed["components"].get(inst, ("",))[0]):
                for further in inst_nets.get(inst, []):
                    if further not in seen_nets:
                        seen_nets.add(further)
                        frontier.append(further)
    strangers = [n for n, (cell, _, x, y, _) in placed["components"].items()
                 if y is not None and y < band - 0.27 - 1e-3 and cell not in fifo_masters and cell != part_master
                 and not cell.startswith("TAPCELL") and not classes.get(cell, "").startswith("CORE SPACER")
                 and n not in port_cells and not n.startswith(SPARE_PREFIX)]
    banded = sum(1 for n in port_cells if n in placed["components"]
                 and placed["components"][n][3] is not None and placed["components"][n][3] < band - 0.27 - 1e-3)
    if strangers:
        fail(f"{len(strangers)} cells in the port band are no port buffers, such as {strangers[0]}")
    else:
        spares = sum(1 for n, c in placed["components"].items()
                     if n.startswith(SPARE_PREFIX) and c[3] is not None and c[3] < band - 0.27 - 1e-3)
        passed(f"the port band holds taps, fill, {banded} port buffers and {spares} spare cells only")

    # Pins: channel ports under their partition, the rest on the north edge.
    signal_pins = {n: p for n, p in placed["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    before = len(failures)
    south = 0
    for x0, name, _ in parts:
        channel = name[-1]
        patterns = [f"dfi{channel}_*", f"cmd{channel}_*", f"ck_ch{channel}", f"rst_ch{channel}_n"]
        for pin_name, pin in signal_pins.items():
            if not any(fnmatch.fnmatchcase(pin_name, p) for p in patterns):
                continue
            south += 1
            if pin["xy"] is None or abs(pin["xy"][1] - die_y0) > 0.1 or not x0 - 0.1 <= pin["xy"][0] <= x0 + part_width + 0.1:
                fail(f"pin {pin_name} is not on the south edge under {name}")
    north = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in tcl_list(settings["north_pins"]))]
    for pin_name in north:
        pin = signal_pins[pin_name]
        if pin["xy"] is None or abs(pin["xy"][1] - die_y1) > 0.1:
            fail(f"pin {pin_name} is not on the north edge")
    others = set(signal_pins) - set(north)
    if len(others) != south:
        fail(f"{len(others) - south} pins belong to no edge group")
    if len(failures) == before:
        passed(f"{south} channel pins under their partitions, {len(north)} pins on the north edge")


def check_layers(level, placed, settings):
    target = TARGETS[level]
    if settings["max_route_layer"] != target["max_route_layer"]:
        fail(f"settings route to {settings['max_route_layer']}, the specification says {target['max_route_layer']}")
    top = layer_index(target["max_route_layer"])
    high_signal = [l for l in placed["routed_layers"] if layer_index(l) > top]
    high_pins = [n for n, p in placed["pins"].items()
                 if p["use"] not in ("POWER", "GROUND") and p["layer"] and layer_index(p["layer"]) > top]
    supply_top = layer_index(target["supply_pin_layer"])
    high_supply = [l for l in placed["special_layers"] if layer_index(l) > supply_top]
    if high_signal or high_pins or high_supply:
        fail(f"shapes above {target['max_route_layer']}: wires {high_signal}, pins {high_pins[:3]}, supply {high_supply}")
    else:
        passed(f"signal wires and pins stay at or below {target['max_route_layer']}, "
               f"supply at or below {target['supply_pin_layer']}")
    if target["supply_pin_layer"]:
        supply = [p for p in placed["pins"].values() if p["use"] in ("POWER", "GROUND")]
        layers = {p["layer"] for p in supply}
        if not supply or layers != {target["supply_pin_layer"]}:
            fail(f"supply pins on {sorted(l for l in layers if l)}, {target['supply_pin_layer']} expected")
        else:
            passed(f"{len(supply)} supply pins on {target['supply_pin_layer']}")


def check_scan(placed, settings, directions):
    components = placed["components"]
    nets = placed["nets"]
    exclude = settings["scan_exclude"]
    scan = {n for n, c in components.items() if re.match(r"SDFHx\d_ASAP7_75t_", c[0])}
    plain = [n for n, c in components.items() if re.match(settings["scan_flop_pattern"], c[0])
             and not n.startswith(SPARE_PREFIX)]
    stray = [n for n in plain if not fnmatch.fnmatchcase(n, exclude)]
    if stray:
        fail(f"{len(stray)} plain flops outside {exclude} were not swapped, such as {stray[0]}")
    wrong = [n for n in scan if fnmatch.fnmatchcase(n, exclude)]
    if wrong:
        fail(f"{len(wrong)} flops of {exclude} became scan flops")
    if not stray and not wrong:
        passed(f"{len(scan)} scan flops, {len(plain)} plain flops kept in {exclude}")

    # Pin to net, and each net's driver and loads.
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    def is_output(inst, pin):
        if inst == "PIN":
            return False
        master = components.get(inst, ("",))[0]
        return directions.get(master, {}).get(pin) == "OUTPUT"

    def forward(net):
        """Loads of a net, passing through buffers and inverters."""
        loads = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or is_output(inst, pin):
                if inst == "PIN":
                    loads.append((inst, pin))
                continue
            master = components[inst][0]
            # Repair may put inverter pairs on a chain, which flip no
            # connection, so inverters are passed like buffers.
            if re.match(r"(BUF|HB\d|INV|CKINVDC)", master) and pin == "A":
                loads.extend(forward(pin_net.get((inst, "Y"), "")))
            else:
                loads.append((inst, pin))
        return loads

    chains = [tcl_list(entry) for entry in tcl_list(settings["scan_chains"])]
    seen = set()
    lengths = []
    for scan_in, scan_out in chains:
        net = pin_net.get(("PIN", scan_in))
        length = 0
        ok = True
        while True:
            loads = [l for l in forward(net) if l[1] == "SI" or l == ("PIN", scan_out)]
            if ("PIN", scan_out) in loads:
                break
            if len(loads) != 1:
                fail(f"chain {scan_in}: net {net} reaches {len(loads)} scan inputs after {length} flops")
                ok = False
                break
            flop = loads[0][0]
            if flop in seen:
                fail(f"chain {scan_in}: {flop} is in two chains or a loop")
                ok = False
                break
            seen.add(flop)
            length += 1
            net = pin_net.get((flop, "QN"))
        if ok:
            lengths.append(length)
            last = [inst for inst, pin in nets.get(net, []) if pin == "QN"]
            avoided = [p for p in tcl_list(settings.get("scan_end_avoid", ""))
                       if last and tcl_match(p, last[0].replace("\\", ""))]
            if avoided:
                fail(f"chain {scan_in} ends on {last[0]}, which matches {avoided[0]}")
            passed(f"chain {scan_in} to {scan_out}: {length} flops")
    missing = scan - seen
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    elif lengths and max(lengths) - min(lengths) > 2:
        fail(f"chains are unbalanced: {lengths}")
    elif lengths:
        passed(f"every scan flop is in one of {len(lengths)} chains")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--floorplan", help="DEF of the finished floorplan")
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--final", nargs="?", const="", metavar="DEF",
                        help="check the final layout (default build/BUILD/final/LEVEL.def) in place of the placed one")
    parser.add_argument("--build", help="build folder's name of a later release (default LEVEL)")
    parser.add_argument("--part-build", default="nhe_part", help="the partition's build folder's name, at the top")
    args = parser.parse_args()

    build = args.build or args.level
    settings_path = Path(f"flow/{args.level}/settings.tcl")
    floorplan_path = Path(args.floorplan or f"build/{build}/6_pins.def")
    placed_path = Path(args.placed or f"build/{build}/9_detail_place.def")
    if args.final is not None:
        placed_path = Path(args.final or f"build/{build}/final/{args.level}.def")
    for path in (settings_path, floorplan_path, placed_path):
        if not path.is_file():
            print(f"FAIL {path} is missing")
            return 1
    given = {"build_name": build}
    if args.level == "nhe_top":
        given["part_build_name"] = args.part_build
    settings = read_settings(settings_path, given)
    needed = ["utilization", "routed_growth", "macro_halo", "max_route_layer", "pin_layer_v", "core_margin_x",
              "scan_chains", "scan_exclude", "scan_flop_pattern"]
    if args.level == "nhe_part":
        needed += ["bank_master", "bank_columns", "pin_middle_width", "capture_band_height",
                   "capture_fences", "core_margin_y"]
    else:
        needed += ["part_master", "part_lef", "part_instances", "port_band", "channel_width",
                   "column_width", "fifo_columns", "fifo_masters", "north_pins"]
    for key in needed:
        if key not in settings:
            print(f"FAIL settings have no {key}")
            return 1

    kit = "/opt/orfs/flow/platforms/asap7/lef"
    lefs = [f"{kit}/asap7_tech_1x_201209.lef"] + [f"{kit}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{kit}/fakeregfile_128x64.lef", f"{kit}/fakeregfile_64x64.lef"]
    if args.level == "nhe_top":
        if not Path(settings["part_lef"]).is_file():
            print(f"FAIL {settings['part_lef']} is missing")
            return 1
        lefs.append(settings["part_lef"])
    sizes, classes, directions = read_lef_sizes(lefs)

    floorplan = read_def(floorplan_path)
    placed = read_def(placed_path)
    unplaced = [n for n, c in placed["components"].items() if c[1] == "UNPLACED"]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    print(f"note layout under check: {placed_path}")
    check_utilization(args.level, floorplan, placed, settings, sizes, classes, args.final is not None)
    if args.level == "nhe_part":
        check_macros(placed, settings, sizes)
        check_pins(placed, settings, sizes)
    else:
        check_top_floorplan(placed, settings, sizes, classes)
    check_layers(args.level, placed, settings)
    check_scan(placed, settings, directions)

    for note in notes:
        print(f"note {note}")
    if failures:
        print(f"FLOORPLAN CHECK FAIL ({len(failures)})")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
