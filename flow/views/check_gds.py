"""Layouts read back, the top's notch checked"""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


# read each layout and find its top cell
layouts = {}
for name, path in (("dpd_tile", args.tile), ("dpd_top", args.top)):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        fail(f"{path} has the top cells {tops}, expected {name}")
        continue
    box = layout.top_cell().dbbox()
    print(f"views: read {path}, top cell {name}, {layout.cells()} cells, "
          f"box ({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f})")
    layouts[name] = layout

# look for shapes in the top's notch
# The notch is the northeast quarter of the die, whose outline follows the
# tile's; the die is the top cell's one box on the die area marker layer
# (235/0), where each tile has its own. A shape may end on the notch's
# edges, so the search box is one database unit smaller on every side. The die area marker spans the notch by its
# definition and is only noted.
layout = layouts.get("dpd_top")
die = None
if layout is not None:
    marker = layout.find_layer(235, 0)
    boxes = []
    if marker is not None:
        for shape in layout.top_cell().shapes(marker).each():
            boxes.append(shape.dbbox())
    if len(boxes) != 1 or boxes[0].left != 0 or boxes[0].bottom != 0:
        fail(f"the top's die area marker 235/0 holds {[str(b) for b in boxes]}, expected one box from (0, 0)")
    else:
        die = boxes[0]
if die is not None:
    width, height = die.right, die.top
    notch = db.DBox(width / 2, height / 2, width, height)
    search = notch.enlarged(-layout.dbu, -layout.dbu).to_itype(layout.dbu)
    top = layout.top_cell()
    found = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = top.begin_shapes_rec_overlapping(layer, search)
        while not shapes.at_end():
            shape_box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if (info.layer, info.datatype) == (235, 0) and shape_box == top.dbbox_per_layer(layer):
                print(f"views: note: the die area marker 235/0 spans the bounding box {shape_box}")
            else:
                if found < 10:
                    fail(f"layer {info.layer}/{info.datatype} shape at {shape_box} in the notch")
                found += 1
            shapes.next()
    print(f"views: {found} shapes in the notch ({notch.left:.3f}, {notch.bottom:.3f}) "
          f"({notch.right:.3f}, {notch.top:.3f})")
    if found > 10:
        fail(f"{found - 10} more shapes in the notch")

if failures:
    print(f"views: layout check FAIL, {len(failures)} failures")
    sys.exit(1)
print("views: layout check PASS")
