#!/usr/bin/env python3
# ==============================================================================
# equiv_netlist.py : netlist copies for the equivalence check
# ==============================================================================
import re
import sys

CELL = re.compile(r"(?m)^([ \t]*)([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
FLOP = re.compile(r"^(SDFH|DFFHQN|DFFASRHQN)x[0-9]+_ASAP7_75t_(R|L|SL)$")
TIE_HIGH = re.compile(r"TIEHIx1_ASAP7_75t_\w+\s+\S+\s*\(\s*\.H\(\s*([^()\s]+)\s*\)\s*\)")


def fail(message):
    sys.exit(f"equiv: {message}")


# ------------------------------------------------------------------------------
# Scan outputs and scan inputs of black boxes
# ------------------------------------------------------------------------------
def remove_scan_out(text, top):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        fail(f"no module {top} in the netlist")
    header_end = text.index(";", start.end())
    header = text[start.end():header_end]
    header = re.sub(r",\s*scan_out\b", "", header)
    header = re.sub(r"\bscan_out\s*,", "", header)
    body = text[header_end:]
    body, count = re.subn(r"\boutput(\s+\[[0-9]+:[0-9]+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
    if count != 1:
        fail("no scan_out output in the netlist")
    return text[:start.end()] + header + body


def feed(text, place, net):
    instance, _, pin = place.rpartition(".")
    cell = re.search(r"(?<![\w\\.])" + re.escape(instance) + r"\s*\(", text)
    if cell is None:
        fail(f"no instance {instance} in the netlist")
    cell_end = text.index(");", cell.end())
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\((\{[^}]*\}|[^()]*)\)")
    cell_text, count = connection.subn(f".{pin}({net})", text[cell.start():cell_end], count=1)
    if count != 1:
        fail(f"no pin {pin} on {instance}")
    return text[:cell.start()] + cell_text + text[cell_end:]


# ------------------------------------------------------------------------------
# Flip-flops stored true
# ------------------------------------------------------------------------------
# The kit's flip-flops have QN alone, and their Liberty state is the
# complement of D. The checker then sees every register inverted against
# the RTL and finds no relation. Each one is replaced by the same function
# in kit cells whose state is the true value (the scan mux as AO22, then
# DFFHQx4 and an inverter to QN). The set-reset flop has no true twin, so
# its data is inverted and its two asynchronous pins are swapped, which
# holds only while SETN is tied high.
def true_flops(text):
    tied_high = set(TIE_HIGH.findall(text))
    counts = {"SDFH": 0, "DFFHQN": 0, "DFFASRHQN": 0}
    wires = []

    def replace(match):
        indent, master, name, pins = match.groups()
        kind = FLOP.match(master)
        if kind is None:
            return match.group(0)
        base, flavour = kind.groups()
        pin = dict(PIN.findall(pins))
        # A spare flop drives nothing, so no output can see it.
        if base == "DFFHQN" and "QN" not in pin and name.startswith("spare_"):
            return f"{indent}// {name}: spare flop without a load, left out"
        index = sum(counts.values())
        counts[base] += 1
        prefix = f"equiv_{index}"
        state = f"{prefix}_state"
        wires.append(state)
        lines = []
        if base == "SDFH":
            if sorted(pin) != ["CLK", "D", "QN", "SE", "SI"]:
                fail(f"{name} has the pins {sorted(pin)}")
            wires.extend([f"{prefix}_shift_n", f"{prefix}_data"])
            lines.append(f"INVx1_ASAP7_75t_{flavour} {prefix}_shift (.A({pin['SE']}), .Y({prefix}_shift_n));")
            lines.append(f"AO22x1_ASAP7_75t_{flavour} {prefix}_mux (.A1({pin['SE']}), .A2({pin['SI']}), "
                         f".B1({prefix}_shift_n), .B2({pin['D']}), .Y({prefix}_data));")
            lines.append(f"DFFHQx4_ASAP7_75t_{flavour} {name} (.CLK({pin['CLK']}), .D({prefix}_data), .Q({state}));")
        elif base == "DFFHQN":
            if sorted(pin) != ["CLK", "D", "QN"]:
                fail(f"{name} has the pins {sorted(pin)}")
            lines.append(f"DFFHQx4_ASAP7_75t_{flavour} {name} (.CLK({pin['CLK']}), .D({pin['D']}), .Q({state}));")
        else:
            if sorted(pin) != ["CLK", "D", "QN", "RESETN", "SETN"]:
                fail(f"{name} has the pins {sorted(pin)}")
            if pin["SETN"] not in tied_high:
                fail(f"{name} has SETN on {pin['SETN']}, which no tie-high cell drives")
            wires.append(f"{prefix}_data_n")
            lines.append(f"INVx1_ASAP7_75t_{flavour} {prefix}_data (.A({pin['D']}), .Y({prefix}_data_n));")
            lines.append(f"{master} {name} (.CLK({pin['CLK']}), .D({prefix}_data_n), .QN({state}), "
                         f".RESETN({pin['SETN']}), .SETN({pin['RESETN']}));")
        lines.append(f"INVx1_ASAP7_75t_{flavour} {prefix}_output (.A({state}), .Y({pin['QN']}));")
        return "\n".join(indent + line for line in lines)

    text = CELL.sub(replace, text)
    header = re.search(r"\bmodule\s+[^;]*;", text)
    declaration = "".join(f"\n wire {wire};" for wire in wires)
    return text[:header.end()] + declaration + text[header.end():], counts


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------
# copy keeps the flip-flops as they are, for a proof that the synthesis
# stages guide; true replaces them, for the proof of layout against synthesis.
def copy(source, target, top, feeds, replace_flops):
    text = open(source).read()
    if len(re.findall(r"(?m)^\s*module\b", text)) != 1:
        fail(f"{source} must hold exactly one module")
    if re.search(r"\bequiv_[0-9]+_", text):
        fail(f"{source} already holds names of the form equiv_N_")
    text = remove_scan_out(text, top)
    for word in feeds:
        place, _, net = word.partition("=")
        text = feed(text, place, net)
    if replace_flops:
        text, counts = true_flops(text)
        print(f"equiv: {source} flip-flops stored true: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
    open(target, "w").write(text)


# One instance of every flip-flop master that the netlist holds, as the kit
# has it and as replaced, for a proof of the replacement alone.
def cells(source, kit_target, true_target):
    masters = sorted({master for _, master, _, _ in CELL.findall(open(source).read()) if FLOP.match(master)})
    if not masters:
        fail(f"{source} holds no flip-flop of the kit")
    outputs = [f"q{index}" for index in range(len(masters))]
    lines = [f"module flops (clk, d, se, si, rn, {', '.join(outputs)});",
             " input clk, d, se, si, rn;",
             f" output {', '.join(outputs)};",
             " wire high;",
             " TIEHIx1_ASAP7_75t_R tie (.H(high));"]
    for index, master in enumerate(masters):
        base = FLOP.match(master).group(1)
        if base == "SDFH":
            pins = f".CLK(clk), .D(d), .SE(se), .SI(si), .QN(q{index})"
        elif base == "DFFHQN":
            pins = f".CLK(clk), .D(d), .QN(q{index})"
        else:
            pins = f".CLK(clk), .D(d), .RESETN(rn), .SETN(high), .QN(q{index})"
        lines.append(f" {master} flop{index} ({pins});")
    lines.append("endmodule")
    text = "\n".join(lines) + "\n"
    open(kit_target, "w").write(text)
    open(true_target, "w").write(true_flops(text)[0])
    print(f"equiv: {len(masters)} flip-flop masters to prove: {' '.join(masters)}")


def main():
    words = sys.argv[1:]
    if len(words) >= 4 and words[0] in ("copy", "true"):
        copy(words[1], words[2], words[3], words[4:], words[0] == "true")
    elif len(words) == 4 and words[0] == "cells":
        cells(words[1], words[2], words[3])
    else:
        fail("equiv_netlist.py copy|true SOURCE TARGET TOP [INSTANCE.PIN=NET ..] | cells SOURCE KIT TRUE")


main()
