"""Top's layout for the views"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--marker", required=True, help="layer/datatype of the blockage marker")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()
marker = tuple(int(part) for part in args.marker.split("/"))

# check that the kit draws nothing on the marker layer
with open(args.layers) as file:
    kit_layers = {(int(layer), int(datatype))
                  for layer, datatype in re.findall(r"<source>(\d+)/(\d+)@", file.read())}
if not kit_layers:
    sys.exit(f"views: no layers found in {args.layers}")
if marker in kit_layers:
    sys.exit(f"views: the kit uses {args.marker} ({args.layers}), so it is not only a marker")
print(f"views: {args.marker} is none of the {len(kit_layers)} layers of {args.layers}")

# read the layout and remove the marker
# Only plain boxes in the top cell are expected there, since the layer
# carries nothing but the floorplan's placement blockages.
layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
removed = 0
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if (info.layer, info.datatype) != marker:
        continue
    for cell in layout.each_cell():
        for shape in cell.shapes(layer).each():
            if cell.cell_index() != top.cell_index() or not shape.is_box():
                sys.exit(f"views: {args.marker} holds {shape} in cell {cell.name}, "
                         "expected boxes in the top cell only")
            print(f"views: removing the {args.marker} box {shape.dbox} from {top.name}")
            removed += 1
    layout.delete_layer(layer)
print(f"views: removed {removed} shapes on {args.marker}")

# write the copy
layout.write(args.target)
print(f"views: wrote {args.target} from {args.source}")
