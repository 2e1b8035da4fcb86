import os
import re
import sys

import klayout.db as db


def fail(text):
    print(f"HANDOFF FAIL: {text}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        fail(f"{name} is not set")
    return value


def lef_size(path, macro):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(rf"^MACRO {re.escape(macro)}\s.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M | re.S)
    if not found:
        fail(f"{os.path.basename(path)} gives no size for {macro}")
    return float(found[1]), float(found[2])


def outline(cell, layer, dbu):
    box = cell.bbox_per_layer(layer)
    if box.empty():
        fail(f"{cell.name} has no outline")
    return box.to_dtype(dbu)


def matches(box, size, dbu):
    return (abs(box.left) <= dbu and abs(box.bottom) <= dbu
            and abs(box.width() - size[0]) <= dbu and abs(box.height() - size[1]) <= dbu)


# INPUTS
name = setting("VIEW_CELL")
path = setting("VIEW_GDS")
size = lef_size(setting("VIEW_LEF"), name)
outline_layer = [int(number) for number in setting("OUTLINE_LAYER").split("/")]
allow_empty = re.compile(setting("ALLOW_EMPTY"))
partition = os.environ.get("VIEW_PARTITION", "")

# LAYOUT
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"cannot read {path}: {str(error).splitlines()[0]}")
view = os.path.basename(path)
dbu = layout.dbu

tops = [cell.name for cell in layout.top_cells()]
if tops != [name]:
    fail(f"{view} has the top cells {' '.join(tops) or 'none'}, not {name} alone")
top = layout.cell(name)

# The outline is the die area that the flow writes on the kit's outline layer. Rails and
# straps on the edge reach half their width beyond it.
layer = layout.find_layer(*outline_layer)
if layer is None:
    fail(f"{view} has nothing on the outline layer {'/'.join(map(str, outline_layer))}")
box = outline(top, layer, dbu)
if not matches(box, size, dbu):
    fail(f"the outline of {name} is {box}, the LEF gives 0 0 {size[0]} {size[1]}")
extent = top.dbbox()
summary = (f"HANDOFF GDS {view}: top cell {name}, outline {box.width():.3f} x {box.height():.3f} um as in the LEF"
           f" (all shapes {extent.width():.3f} x {extent.height():.3f} um)")

# PARTITIONS
if partition:
    count = int(setting("VIEW_PARTITION_COUNT"))
    partition_size = lef_size(setting("VIEW_PARTITION_LEF"), partition)
    partition_cell = layout.cell(partition)
    if partition_cell is None or partition_cell.is_ghost_cell():
        fail(f"{view} does not hold the cell {partition}")
    placed = sum(instance.na * instance.nb if instance.is_regular_array() else 1
                 for instance in top.each_inst() if instance.cell.name == partition)
    if placed != count:
        fail(f"{name} holds {placed} instances of {partition}, not {count}")
    partition_box = outline(partition_cell, layer, dbu)
    if not matches(partition_box, partition_size, dbu):
        fail(f"the outline of {partition} is {partition_box}, its LEF gives 0 0 {partition_size[0]} {partition_size[1]}")
    summary += f", {placed} instances of {partition} with the outline of its LEF"

# CONTENT
# The kit's SRAM models have no layout, so their cells stay empty in every GDS. Any other
# empty or undefined cell is a hole in the layout.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
holes = [cell for cell in empty if not allow_empty.fullmatch(cell)]
if holes:
    fail(f"{view} has {len(holes)} empty or undefined cells, such as {' '.join(holes[:5])}")
summary += f", {layout.cells()} cells, empty by design: {' '.join(empty) or 'none'}"
print(summary)
