# Macro placement

import math
import os
import re

import odb
from openroad import Design, Tech

from design_query import timed_inputs

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
halo = float(os.environ["MACRO_HALO"])
grid_x, grid_y = (float(value) for value in os.environ["MACRO_GRID"].split())
site = block.getRows()[0].getSite().getWidth() / dbu


def place(inst, x, y, orient):
    # Snap toward the core's inside onto the pin tracks and the sites
    x = snap(x, grid_x, x < (core_x0 + core_x1) / 2)
    y = snap(y, grid_y, y < (core_y0 + core_y1) / 2)
    design.evalTclString(
        f"place_macro -macro_name {{{inst.getName()}}} -location {{{x:.3f} {y:.3f}}}"
        f" -orientation {orient} -exact")
    box = inst.getBBox()
    print(f"macros: {inst.getName()} {orient} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f})"
          f" to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f})")


def snap(value, grid, upward):
    steps = value / grid
    return (math.ceil(steps - 1e-6) if upward else math.floor(steps + 1e-6)) * grid


def soft_blockage(x0, y0, x1, y1, why):
    blockage = odb.dbBlockage_create(
        block, int(round(x0 * dbu)), int(round(y0 * dbu)), int(round(x1 * dbu)), int(round(y1 * dbu)))
    blockage.setSoft()
    print(f"macros: soft blockage ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}) for {why}")


def index_of(inst):
    numbers = re.findall(r"\d+", inst.getName())
    if not numbers:
        raise SystemExit(f"macros: no index in the name {inst.getName()}")
    return int(numbers[-1])


macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=index_of)

if os.environ["DESIGN"] == "sbs_bank":
    # Stack the SRAMs down from the bus edge (north), alternately in a west
    # column facing east (MY) and an east column facing west (R0), so that
    # the pin edge of every SRAM faces the logic in the middle
    rows = {"west": core_y1, "east": core_y1}
    for number, inst in enumerate(macros):
        master = inst.getMaster()
        width, height = master.getWidth() / dbu, master.getHeight() / dbu
        side = "west" if number % 2 == 0 else "east"
        y = rows[side] - height
        rows[side] = y - 2 * halo
        if side == "west":
            place(inst, core_x0, y, "MY")
        else:
            place(inst, core_x1 - width, y, "R0")

        # Size the keep-out on the pin side for the hold buffers of every
        # input that is not a constant
        inputs = timed_inputs(inst)
        buffer = block.getDataBase().findMaster(os.environ["HOLD_BUFFER"])
        buffer_area = buffer.getWidth() * buffer.getHeight() / dbu / dbu
        need = len(inputs) * int(os.environ["HOLD_BUFFERS_PER_INPUT"]) * buffer_area
        depth = math.ceil(need / (height * float(os.environ["KEEPOUT_DENSITY"])) / site) * site
        print(f"macros: {inst.getName()} has {len(inputs)} timed inputs, keep-out {depth:.3f} um deep")
        box = inst.getBBox()
        y0, y1 = box.yMin() / dbu - halo, box.yMax() / dbu
        if side == "west":
            x0 = box.xMax() / dbu + halo
            soft_blockage(x0, y0, x0 + depth, y1, "hold buffers")
        else:
            x1 = box.xMin() / dbu - halo
            soft_blockage(x1 - depth, y0, x1, y1, "hold buffers")
else:
    # Place two rows of four partitions, banks 0 to 3 north (R0) and 4 to 7
    # south (MX), so that every bus edge faces its strip
    if len(macros) != 8:
        raise SystemExit(f"macros: expected 8 partitions, found {len(macros)}")
    master = macros[0].getMaster()
    width, height = master.getWidth() / dbu, master.getHeight() / dbu
    channel = float(os.environ["CHANNEL_WIDTH"])
    sides = (core_x1 - core_x0) - 4 * width - 3 * channel
    west = math.floor(sides * float(os.environ["WEST_SHARE"]) / grid_x) * grid_x
    strip = ((core_y1 - core_y0) - 2 * height - channel) / 2
    north_y = core_y1 - strip - height
    south_y = core_y0 + strip

    # Step the columns by a whole number of grid steps, rounded down, so that
    # no channel grows past its limit
    step = math.floor((width + channel) / grid_x + 1e-6) * grid_x
    for inst in macros:
        bank = index_of(inst)
        x = core_x0 + west + (bank % 4) * step
        if bank < 4:
            place(inst, x, north_y, "R0")
        else:
            place(inst, x, south_y, "MX")

    boxes = {index_of(inst): inst.getBBox() for inst in macros}
    print(f"macros: west region {boxes[0].xMin() / dbu - core_x0:.2f} um,"
          f" east region {core_x1 - boxes[3].xMax() / dbu:.2f} um,"
          f" strips {core_y1 - boxes[0].yMax() / dbu:.2f} and {boxes[4].yMin() / dbu - core_y0:.2f} um")

    # Keep the channels for routing and repeaters
    soft_blockage(boxes[4].xMin() / dbu, boxes[4].yMax() / dbu, boxes[3].xMax() / dbu,
                  boxes[0].yMin() / dbu, "the middle channel")
    for first in (0, 1, 2, 4, 5, 6):
        left, right = boxes[first], boxes[first + 1]
        soft_blockage(left.xMax() / dbu, left.yMin() / dbu, right.xMin() / dbu, left.yMax() / dbu,
                      "a channel")

for inst in macros:
    inst.setPlacementStatus("FIRM")

design.writeDb(os.environ["OUTPUT_ODB"])
