import argparse
import sys

import klayout.db as kdb

# Drawing layers of the kit's stream map
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0), "V4": (45, 0), "M5": (50, 0)}


def regions(path, cell_name):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"masks: no cell {cell_name} in {path}")
    store = kdb.DeepShapeStore()
    found = {}
    for name, (layer, datatype) in LAYERS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            found[name] = kdb.Region()
            continue
        found[name] = kdb.Region(cell.begin_shapes_rec(index), store)
    return layout, found, store


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--cell", required=True)
parser.add_argument("--held", default="M1,M4,V4,M5")
args = parser.parse_args()

held = args.held.split(",")
start_layout, start, start_store = regions(args.start, args.cell)
final_layout, final, final_store = regions(args.final, args.cell)
if start["M1"].is_empty() or final["M1"].is_empty():
    sys.exit("masks: a layout has no M1 shapes")

faults = 0
for name in LAYERS:
    difference = start[name] ^ final[name]
    area = difference.area() * start_layout.dbu * start_layout.dbu
    count = difference.count()
    verdict = "held" if name in held else "free"
    print(f"{name} ({verdict}): {count} differing shapes, {area:.4f} um2")
    if name in held and count:
        faults += 1
        box = difference.bbox()
        print(f"FAIL mask_{name}: the merged {name} of {args.final} differs from {args.start} within {box}")

if faults:
    sys.exit(1)
print(f"PASS masks: {', '.join(held)} of {args.final} equal those of {args.start}, merged and flat")
