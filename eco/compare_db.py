# ECO database comparison

import argparse
import os
import sys

import odb

# Fill and taps carry no logic and the ECO may move them freely
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="database of the frozen design")
parser.add_argument("--eco", required=True, help="database of the ECO")
parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MASTER", "FROZEN", "ECO"),
                    help="a hardened partition placed in the level, with its frozen and ECO databases")
parser.add_argument("--partition-instances", type=int,
                    help="how many partition instances the ECO must change, all copies of each changed master")
parser.add_argument("--report", required=True, help="file for the figures")
arguments = parser.parse_args()


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"compare: FAIL, no database {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None:
        sys.exit(f"compare: cannot read {path}")
    print(f"compare: read {path}")
    return database.getChip().getBlock()


def cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getType() not in PHYSICAL_TYPES}


def connections(inst):
    return sorted((iterm.getMTerm().getName(), iterm.getNet().getName()) for iterm in inst.getITerms() if iterm.getNet())


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        found[bterm.getName()] = (bterm.getIoType(), sorted(boxes))
    return found


def outline(block):
    die, core = block.getDieArea(), block.getCoreArea()
    return [(area.xMin(), area.yMin(), area.xMax(), area.yMax()) for area in (die, core)]


def compare(before, after):
    """Cell changes between two databases of one level, by instance name"""
    old, new = cells(before), cells(after)
    kept = old.keys() & new.keys()
    return {
        "cells_added": len(new.keys() - old.keys()),
        "cells_removed": len(old.keys() - new.keys()),
        "cells_resized": sum(old[name].getMaster().getName() != new[name].getMaster().getName() for name in kept),
        "cells_moved": sum((old[name].getLocation(), old[name].getOrient())
                           != (new[name].getLocation(), new[name].getOrient()) for name in kept),
        "cells_rewired": sum(connections(old[name]) != connections(new[name]) for name in kept),
    }


# Read both levels
frozen, eco = load(arguments.frozen), load(arguments.eco)
failures = []
lines = []

# Check the outline and the pins
if outline(frozen) != outline(eco):
    failures.append(f"outline was {outline(frozen)}, is {outline(eco)}")
was, now = pins(frozen), pins(eco)
for name in sorted(was.keys() | now.keys()):
    if was.get(name) != now.get(name):
        failures.append(f"pin {name} was {was.get(name)}, is {now.get(name)}")

# Count the level's own cell changes
figures = compare(frozen, eco)
for name, value in figures.items():
    lines.append(f"{name} {value}")

# Count the partition instances whose master changed
changed_instances = 0
for master, frozen_path, eco_path in arguments.partition:
    placed = [inst for inst in eco.getInsts() if inst.getMaster().getName() == master]
    if not placed:
        failures.append(f"no instance of {master} in {arguments.eco}")
        continue
    inside = compare(load(frozen_path), load(eco_path))
    for name, value in inside.items():
        lines.append(f"{master}.{name} {value}")
    if any(inside.values()):
        changed_instances += len(placed)
    print(f"compare: {master} placed {len(placed)} times, {'changed' if any(inside.values()) else 'unchanged'}")
if arguments.partition:
    lines.append(f"partition_instances_changed {changed_instances}")
if arguments.partition_instances is not None and changed_instances != arguments.partition_instances:
    failures.append(f"{changed_instances} partition instances changed, {arguments.partition_instances} expected")

# Write the figures and the verdict
with open(arguments.report, "w") as report:
    report.write("".join(line + "\n" for line in lines + [f"FAIL {failure}" for failure in failures]))
print(*lines, sep="\n")
for failure in failures[:20]:
    print(f"compare: FAIL {failure}")
if failures:
    print(f"compare: FAIL, {len(failures)} differences")
    sys.exit(1)
print("compare: PASS, outline and pins unchanged")
