#!/usr/bin/env python3
# ==============================================================================
# trace_chains.py : scan chain lengths and inversions from a netlist
# ==============================================================================

import argparse
import json
import re
import sys

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUFx\d+f?|HB\dxp\d+)_ASAP7_75t_")
INVERTER = re.compile(r"(INVx\d+|CKINVDCx\d+)_ASAP7_75t_")


def fail(message):
    print(f"TRACE FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Netlist graph
# ------------------------------------------------------------------------------
def load(path):
    """Bit loads and the flat module's ports from Yosys JSON."""
    with open(path) as handle:
        design = json.load(handle)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path} holds {len(tops)} top modules")
    module = tops[0]

    loads = {}
    outputs = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"cell {name} ({cell['type']}) pin {pin} has no direction")
            for bit in bits:
                if direction == "input" and isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, cell["type"], pin))
            if direction == "output":
                outputs[(name, pin)] = bits
    ports = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            ports[(name, index)] = (port["direction"], bit)
    return loads, outputs, ports


def next_links(loads, outputs, port_of_bit, bit):
    """Scan inputs and output ports reached from a bit through buffers, with inversion."""
    found = []
    stack = [(bit, 0)]
    visited = set()
    while stack:
        current, inversion = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in port_of_bit:
            found.append(("port", port_of_bit[current], inversion))
        for name, master, pin in loads.get(current, []):
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversion))
            elif BUFFER.match(master) and pin == "A":
                stack.append((outputs[(name, "Y")][0], inversion))
            elif INVERTER.match(master) and pin == "A":
                stack.append((outputs[(name, "Y")][0], inversion ^ 1))
    return found


# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chains of a flat netlist")
    parser.add_argument("json", help="flat netlist written by Yosys")
    parser.add_argument("--chains", required=True, help="scan_in bits, for example 0-3 or 0-19")
    parser.add_argument("--out", required=True, help="plusarg file for the testbench")
    args = parser.parse_args()

    first, last = (int(x) for x in args.chains.split("-"))
    loads, outputs, ports = load(args.json)
    port_of_bit = {bit: f"{name}[{index}]" for (name, index), (direction, bit) in ports.items()
                   if direction == "output" and name == "scan_out"}

    flops_total = {name for bit_loads in loads.values() for name, master, pin in bit_loads
                   if SCAN_FLOP.match(master) and pin == "SI"}
    seen = set()
    lines = []
    errors = 0
    for chain in range(first, last + 1):
        if ("scan_in", chain) not in ports:
            fail(f"no port scan_in[{chain}]")
        bit = ports[("scan_in", chain)][1]
        length = 0
        inversion = 0
        while True:
            links = next_links(loads, outputs, port_of_bit, bit)
            if len(links) != 1:
                print(f"chain scan_in[{chain}]: {len(links)} links after {length} flops "
                      f"({', '.join(l[1] for l in links[:4])})")
                errors += 1
                length = -1
                break
            kind, name, link_inversion = links[0]
            inversion ^= link_inversion
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    print(f"chain scan_in[{chain}]: ends at {name}")
                    errors += 1
                    length = -1
                break
            if name in seen:
                print(f"chain scan_in[{chain}]: {name} is in two chains or a loop")
                errors += 1
                length = -1
                break
            seen.add(name)
            length += 1
            inversion ^= 1
            bit = outputs[(name, "QN")][0]
        if length >= 0:
            print(f"chain scan_in[{chain}] to scan_out[{chain}]: {length} flops, "
                  f"{'inverting' if inversion else 'not inverting'}")
            lines.append(f"+length{chain}={length}")
            lines.append(f"+invert{chain}={inversion}")
    missing = flops_total - seen
    if missing:
        print(f"{len(missing)} scan flops are in no traced chain, such as {sorted(missing)[0]}")
        errors += 1
    # The plusargs are written even for a faulty netlist, so that the
    # simulation still reports what it measures on every chain.
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if errors:
        fail(f"{errors} chain faults")
    print(f"TRACE PASS: {last - first + 1} chains, {len(seen)} scan flops")


if __name__ == "__main__":
    main()
