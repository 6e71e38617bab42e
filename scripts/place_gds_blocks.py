# Block placement in the streamed layout

# In make signoff, where the technology file names the partition's LEF by a
# relative path, the DEF streamer flipped a mirrored block about its origin
# without moving it back by its height, so a south-row partition (FS) landed
# below its place; with the LEF named by an absolute path it landed in place.
# Each block instance is moved, where needed, so that its box starts at the
# DEF location.
import re
import sys

import klayout.db as db

gds_path = sys.argv[1]
def_path = sys.argv[2]
blocks = sys.argv[3].split(",")

# Read the block locations from the DEF
units = None
locations = {}
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(def_path) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match and match.group(2) in blocks:
            name, master, x, y, orientation = match.groups()
            locations[(master, int(x), int(y))] = (name, orientation)
if units is None or not locations:
    sys.exit(f"gds: no block of {blocks} or no units in {def_path}")

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()

# Match each instance to a DEF location by its transform's origin
moved = 0
found = 0
for instance in list(top.each_inst()):
    master = instance.cell.name
    if master not in blocks:
        continue
    # An instance whose lower left corner already stands at a DEF location
    # is in place: the streamer read the partition's LEF and mirrored it
    # about its own outline. Otherwise its origin names the DEF location.
    box = instance.dbbox()
    origin = instance.dcplx_trans.disp
    key = (master, round(box.left * units), round(box.bottom * units))
    if key not in locations:
        key = (master, round(origin.x * units), round(origin.y * units))
    if key not in locations:
        sys.exit(f"gds: {master} at {origin} has no DEF location")
    name, orientation = locations.pop(key)
    found += 1
    shift = db.DVector(key[1] / units - box.left, key[2] / units - box.bottom)
    if shift.length() > 0.5 / units:
        instance.transform(db.DTrans(shift))
        moved += 1
        print(f"gds: {name} ({orientation}) moved by {shift}")
if locations:
    sys.exit(f"gds: no instance for {sorted(name for name, _ in locations.values())}")

layout.write(gds_path)
print(f"gds: {found} block instances, {moved} moved")
