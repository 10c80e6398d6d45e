import argparse
import collections
import sys

import klayout.db as kdb

HELD = ["M1", "M4", "V4", "M5"]


def read(path):
    shapes = collections.defaultdict(lambda: collections.defaultdict(kdb.Region))
    pins = collections.defaultdict(kdb.Region)
    for line in open(path):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"compare: unparsed line in {path}: {line.strip()}")
        net, kind, layer = fields[:3]
        x1, y1, x2, y2 = map(int, fields[3:])
        box = kdb.Box(x1, y1, x2, y2)
        if kind == "pin":
            pins[layer].insert(box)
        else:
            shapes[net][layer].insert(box)
    return shapes, pins


parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--nets", required=True)
args = parser.parse_args()

before, pins_before = read(args.before)
after, pins_after = read(args.after)
kinds = dict(line.split() for line in open(args.nets))
pin_m1 = (pins_before["M1"] + pins_after["M1"]).merged()

faults = 0
rerouted = 0
for net in sorted(kinds):
    layers = sorted(set(before[net]) | set(after[net]))
    changes = []
    for layer in layers:
        old = before[net][layer].merged()
        new = after[net][layer].merged()
        added = new - old
        removed = old - new
        # A V1 landing inside the pin that it reaches leaves the M1 mask as it was.
        if layer == "M1":
            added -= pin_m1
            removed -= pin_m1
        if added.is_empty() and removed.is_empty():
            continue
        changes.append(f"{layer} +{added.area() / 1e6:.4f} -{removed.area() / 1e6:.4f} um2")
        if layer in HELD:
            faults += 1
            print(f"FAIL {net}: held layer {layer} changed, {added.area() / 1e6:.4f} um2 added, {removed.area() / 1e6:.4f} um2 removed")
    if changes:
        rerouted += 1
    print(f"{net} ({kinds[net]}): " + (", ".join(changes) if changes else "unchanged"))

print(f"compare: {len(kinds)} changed nets, {rerouted} with new wiring, {faults} held-layer changes")
sys.exit(1 if faults else 0)
