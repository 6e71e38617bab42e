# Altered copy of a partition database

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--move-pin", action="store_true", help="also move one pin along its edge")
arguments = parser.parse_args()

database = odb.read_db(odb.dbDatabase.create(), arguments.database)
if database is None:
    sys.exit(f"alter: cannot read {arguments.database}")
block = database.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()


def master(name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f"alter: no master {name}")
    return found


def first(prefix):
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if inst.getMaster().getName().startswith(prefix) and not inst.getName().startswith("spare_"):
            return inst
    sys.exit(f"alter: no cell of {prefix}")


# Add three inverters
x, y = block.getCoreArea().xMin(), block.getCoreArea().yMin()
for number in range(3):
    inst = odb.dbInst_create(block, master("INVx1_ASAP7_75t_L"), f"eco_test_inverter_{number}")
    inst.setLocation(x + number * 4 * site, y)
    inst.setPlacementStatus("PLACED")
print("alter: added 3 inverters")

# Remove one spare cell
spare = next((inst for inst in block.getInsts() if inst.getName().startswith("spare_")
              and not inst.getMaster().getName().startswith("TIE")), None)
if spare is None:
    sys.exit("alter: no spare cell")
print(f"alter: removed {spare.getName()}")
spare.setDoNotTouch(False)
odb.dbInst_destroy(spare)

# Resize one buffer
buffer = first("BUFx2_ASAP7_75t_L")
if not buffer.swapMaster(master("BUFx4_ASAP7_75t_L")):
    sys.exit(f"alter: cannot resize {buffer.getName()}")
print(f"alter: resized {buffer.getName()} to BUFx4")

# Move one inverter by a site
inverter = first("INVx2_ASAP7_75t_L")
location = inverter.getLocation()
inverter.setLocation(location[0] + site, location[1])
print(f"alter: moved {inverter.getName()} by one site")

# Move one pin along its edge
if arguments.move_pin:
    bterm = block.findBTerm("read_data[0]")
    old = bterm.getBPins()[0]
    box = old.getBoxes()[0]
    layer, shape = box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    pitch = layer.getPitchX() or layer.getPitch()
    odb.dbBox_create(pin, layer, shape[0] + pitch, shape[1], shape[2] + pitch, shape[3])
    pin.setPlacementStatus("PLACED")
    print(f"alter: moved pin read_data[0] by {pitch} database units")

odb.write_db(database, arguments.out)
print(f"alter: wrote {arguments.out}")
