# ==============================================================================
# gds_merge.py : DEF and cell layouts into one GDS
# ==============================================================================

# Run as: klayout -zz -r flow/common/gds_merge.py -rd def=DEF -rd top=CELL
#   -rd files=LIST -rd out=GDS, where LIST holds lines "lef PATH", "gds PATH",
#   "tech PATH", "allow_empty REGEX" and "pin_copy FROM:TO" from the final
#   stage.

import re
import sys

import pya

arguments = {name: globals().get(name, "") for name in ("def", "top", "files", "out")}
for name in arguments:
    if not arguments[name]:
        print(f"gds merge: -rd {name}= is missing")
        sys.exit(1)

lefs, layouts = [], []
arguments.update(tech="", allow_empty="", pin_copy="")
with open(arguments["files"]) as list_file:
    for line in list_file:
        words = line.split()
        if not words:
            continue
        if words[0] == "lef" and len(words) == 2:
            lefs.append(words[1])
        elif words[0] == "gds" and len(words) == 2:
            layouts.append(words[1])
        elif words[0] in ("tech", "allow_empty", "pin_copy") and len(words) <= 2:
            arguments[words[0]] = words[1] if len(words) == 2 else ""
        else:
            print(f"gds merge: line not understood in {arguments['files']}: {line.strip()}")
            sys.exit(1)
if not arguments["tech"] or not lefs:
    print(f"gds merge: {arguments['files']} names no technology file or no LEF")
    sys.exit(1)

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------
# The LEF files are given with full paths, because the technology file's own
# path counts from the DEF's folder and loses every via when it misses.
technology = pya.Technology()
technology.load(arguments["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(arguments["def"], options)
top = layout.cell(arguments["top"])
if top is None:
    print(f"gds merge: no cell {arguments['top']} in {arguments['def']}")
    sys.exit(1)

# The cells that the DEF brings are outlines only; the cell layouts replace
# them. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts:
    layout.read(path)

# ------------------------------------------------------------------------------
# Top cell alone
# ------------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(arguments["top"])
merged_top.copy_tree(layout.cell(arguments["top"]))

errors = 0
allowed = re.compile(arguments["allow_empty"]) if arguments["allow_empty"] else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print(f"gds merge: {cell.name} has no layout and stays empty (allowed)")
        else:
            print(f"gds merge: {cell.name} has no layout")
            errors += 1
for cell in merged.each_cell():
    if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds merge: {cell.name} is placed nowhere")
        errors += 1

# ------------------------------------------------------------------------------
# Pin shapes as metal
# ------------------------------------------------------------------------------
# A block's pins come from the DEF on the pin datatype only. They are drawn
# on the metal datatype too, so that a parent's wire that ends on a pin
# meets metal in the block's own layout.
copied = 0
if arguments["pin_copy"]:
    source, target = (int(value) for value in arguments["pin_copy"].split(":"))
    for index in list(merged.layer_indexes()):
        info = merged.get_info(index)
        if info.datatype != source:
            continue
        metal = merged.layer(info.layer, target)
        shapes = merged_top.shapes(index)
        for shape in shapes.each():
            merged_top.shapes(metal).insert(shape)
            copied += 1
    print(f"gds merge: {copied} pin shapes copied from datatype {source} to {target}")

merged.write(arguments["out"])
print(f"gds merge: wrote {arguments['out']}, {errors} errors")
sys.exit(1 if errors else 0)
