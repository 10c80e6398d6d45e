import re
import sys

import klayout.db as db

def_path, gds_path, output = sys.argv[1:4]
with open(def_path) as stream:
    lines = stream.readlines()

# FIRST LOGIC CELL
# Fill, decap and tap cells are passed over, so the copy moves a cell of the function.
site_step = None
units = None
moved = None
for number, line in enumerate(lines):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    row = re.match(r"ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY 1 STEP (\d+) 0 ;", line)
    if row and site_step is None:
        site_step = int(row.group(1))
    component = re.match(r"\s*- (\S+) (\S+) .*\+ PLACED \( (\d+) (\d+) \) N ;", line)
    if component and not re.match(r"(FILLER|DECAP|TAPCELL)", component.group(2)):
        moved = number, component
        break
if moved is None or site_step is None or units is None:
    sys.exit("no placed logic cell, site or units in " + def_path)
number, component = moved
name, master = component.group(1), component.group(2)
x, y = int(component.group(3)), int(component.group(4))

# ONE SITE TO THE RIGHT IN THE DEF
lines[number] = lines[number].replace(f"( {x} {y} )", f"( {x + site_step} {y} )")
with open(f"{output}/6_final.def", "w") as stream:
    stream.writelines(lines)

# THE SAME MOVE IN THE GDS
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
scale = 1 / (units * layout.dbu)
origin = db.Vector(round(x * scale), round(y * scale))
matches = [instance for instance in top.each_inst()
           if instance.cell.name == master and instance.trans == db.Trans(origin)]
if len(matches) != 1:
    sys.exit(f"{len(matches)} placements of {master} at {origin} in {gds_path}")
matches[0].transform(db.Trans(db.Vector(round(site_step * scale), 0)))
layout.write(f"{output}/6_final.gds")
print(f"moved {name} ({master}) from ({x}, {y}) to ({x + site_step}, {y}) in the DEF and the GDS")
