#!/usr/bin/env python3
# ==============================================================================
# eco_netlist.py : released scan chains carried onto the new netlist
# ==============================================================================
"""Write the netlist that the ECO takes on: the new RTL's synthesized netlist
with every register that the released layout holds as a scan flop given the
released cell, scan enable and scan input, and new registers stitched in.

usage: eco_netlist.py NEW.v RELEASED.v OUT.v
"""

import re
import sys

SCAN_ENABLE = "scan_en"
CHAIN_OUTPUTS = ["scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]"]
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV)")
SCAN_CELLS = re.compile(r"^SDFH")
PLAIN_FLOPS = re.compile(r"^DFFHQN")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"eco_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name.strip()


def read(path):
    """Instances of a flat netlist as name -> (cell, {pin: net}), in file order."""
    text = open(path).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot read statement '{statement[:80]}'")
        cell, name, pins = match.groups()
        instances[clean(name)] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins + " ")})
    return text, instances


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return drivers


def source(net, instances, drivers):
    """The scan flop, or the port, that feeds a net through buffers."""
    inverted = False
    while net in drivers:
        name, pin = drivers[net]
        cell = instances[name][0]
        if SCAN_CELLS.match(cell) or PLAIN_FLOPS.match(cell):
            return ("flop", name), inverted
        if not PASS_CELLS.match(cell):
            fail(f"scan path through {cell} {name} at net {net}")
        inverted ^= cell.startswith("INV")
        net = instances[name][1]["A"]
    return ("port", net), inverted


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_netlist.py NEW.v RELEASED.v OUT.v")
    new_text, new = read(sys.argv[1])
    _, released = read(sys.argv[2])
    released_drivers = drivers_of(released)

    # Released chains
    scan_flops = {name: entry for name, entry in released.items() if SCAN_CELLS.match(entry[0])}
    previous = {}
    for name, (cell, pins) in scan_flops.items():
        origin, inverted = source(pins["SI"], released, released_drivers)
        if inverted:
            fail(f"scan input of {name} is inverted on its way")
        previous[name] = origin
    for port in CHAIN_OUTPUTS:
        origin, inverted = source(port, released, released_drivers)
        if inverted or origin[0] != "flop":
            fail(f"{port} is not fed by a scan flop")
        previous[("port", port)] = origin

    # New and lost registers
    new_flops = [name for name, entry in new.items() if PLAIN_FLOPS.match(entry[0])]
    lost = sorted(set(scan_flops) - set(new_flops))
    if lost:
        fail(f"the new netlist has no register {lost[0]} (and {len(lost) - 1} more)")
    released_flops = {name for name, entry in released.items() if PLAIN_FLOPS.match(entry[0])} | set(scan_flops)
    added = sorted(set(new_flops) - released_flops)
    for name in added:
        # next to the released flop of the same unit whose name sorts nearest
        unit = [flop for flop in sorted(scan_flops) if flop.split(".")[0] == name.split(".")[0]]
        after = max((flop for flop in unit if flop < name), default=unit[0] if unit else None)
        if after is None:
            fail(f"no released scan flop beside new register {name}")
        follower = [key for key, value in previous.items() if value == ("flop", after)]
        if len(follower) != 1:
            fail(f"{after} feeds {len(follower)} scan inputs")
        previous[follower[0]] = ("flop", name)
        previous[name] = ("flop", after)
        print(f"eco_netlist: new register {name} stitched after {after}")

    # Scan connections on the new netlist
    def net_of(origin):
        kind, name = origin
        if kind == "port":
            return name
        return new[name][1]["QN"]

    lines = []
    for statement in new_text.split(";"):
        match = INSTANCE.match(statement.strip()) if statement.strip() else None
        if match and clean(match.group(2)) in previous and PLAIN_FLOPS.match(match.group(1)):
            name = clean(match.group(2))
            cell = scan_flops[name][0] if name in scan_flops else "SDFHx1" + match.group(1)[len("DFFHQNx1"):]
            pins = dict(PIN.findall(match.group(3) + " "))
            connection = ",\n    ".join(f".{pin}({net.strip()})" for pin, net in pins.items())
            connection += f",\n    .SE({SCAN_ENABLE}),\n    .SI({net_of(previous[name])})"
            statement = statement[:statement.index(match.group(1))] + f"{cell} {match.group(2).strip()} (\n    {connection}\n  )"
        lines.append(statement)
    text = ";".join(lines)

    # Chain ends
    for port in CHAIN_OUTPUTS:
        pattern = re.compile(r"(\.Y\(" + re.escape(port) + r"\),\s*\.A\()([^()\s]+)(\))")
        text, count = pattern.subn(lambda match: match.group(1) + net_of(previous[("port", port)]) + match.group(3), text)
        if count != 1:
            fail(f"no buffer drives {port} in the new netlist")

    open(sys.argv[3], "w").write(text)
    print(f"eco_netlist: {len(scan_flops)} released scan flops, {len(added)} new")


if __name__ == "__main__":
    main()
