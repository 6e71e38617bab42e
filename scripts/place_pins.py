# Pin placement

import os
import re

from openroad import Design, Tech

from design_query import ports as port_map

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width, die_height = die.xMax() / dbu, die.yMax() / dbu
span = float(os.environ["PIN_SPAN"])
ports = port_map(block)
placed = set()


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def group(*names, link=None):
    """Ports of the listed buses in that order, bit 0 first; with link, only
    the bits of that link"""
    found = []
    for wanted in names:
        bits = sorted((name for name in ports if base(name) == wanted), key=bit)
        if link is not None and bits:
            width = len(bits) // 8
            bits = [name for name in bits if bit(name) // width == link]
        found += bits
    return found


def track(layer_name, value, vertical):
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    origins = grid.getGridX() if vertical else grid.getGridY()
    position = int(round(value * dbu))
    return min(origins, key=lambda origin: abs(origin - position)) / dbu


def place(name, edge, position, layer):
    """Put one pin on an edge; position runs west to east or south to north"""
    vertical = edge in ("north", "south")
    coordinate = track(layer, position, vertical)
    if vertical:
        size = "0.024 0.096"
        location = f"{coordinate:.3f} {die_height if edge == 'north' else 0:.3f}"
    else:
        size = "0.096 0.024"
        location = f"{die_width if edge == 'east' else 0:.3f} {coordinate:.3f}"
    design.evalTclString(
        f"place_pin -pin_name {{{ports[name].getName()}}} -layer {layer} -location {{{location}}}"
        f" -pin_size {{{size}}} -force_to_die_boundary -placed_status")
    placed.add(name)


def spread(names, edge, start, end, layer):
    """Spread pins evenly between two positions along an edge, in order"""
    if not names:
        return
    pitch = (end - start) / len(names)
    for number, name in enumerate(names):
        place(name, edge, start + (number + 0.5) * pitch, layer)
    print(f"pins: {len(names)} on the {edge} edge from {start:.1f} to {end:.1f} um"
          f" ({names[0]} to {names[-1]}), pitch {pitch:.3f} um")


if os.environ["DESIGN"] == "sbs_bank":
    layer = os.environ["PIN_LAYER"]

    # Order the bus edge from west to east: write port, header and clear,
    # candidate, read slot, read data
    bus = (group("write_valid", "write_slot", "write_data")
           + group("header_valid", "header_slot", "header_timestamp", "header_link",
                   "header_priority", "header_eligible", "clear_valid", "clear_slot")
           + group("candidate_link", "candidate_valid", "candidate_slot", "candidate_timestamp",
                   "candidate_priority")
           + group("read_valid", "read_slot")
           + group("read_data"))
    margin = die_width * (1 - span) / 2
    spread(bus, "north", margin, die_width - margin, layer)

    # Put the clock in the middle of the inner edge, scan in west of it and
    # scan out east
    west = group("scan_in", "scan_en", "test_mode", "rst_n")
    east = group("bank_index", "scan_out")
    middle = die_width / 2
    place("clk", "south", middle, layer)
    spread(west, "south", middle - 2.0 * (len(west) + 1), middle - 2.0, layer)
    spread(east, "south", middle + 2.0, middle + 2.0 * (len(east) + 1), layer)
else:
    horizontal = os.environ["PIN_LAYER_H"]
    vertical = os.environ["PIN_LAYER_V"]

    # Place the links on the west and east edges, link 0 at the north end
    margin = die_height * (1 - span) / 2
    for side, names in (("west", ("ingress_valid", "ingress_data", "ingress_fill")),
                        ("east", ("egress_valid", "egress_data", "egress_fill"))):
        links = []
        for link in range(8):
            links += group(*names, link=link)
        spread(list(reversed(links)), side, margin, die_height - margin, horizontal)

    # Put APB, scan and resets in the west half of the north edge, clk in the
    # middle
    north = group("apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr",
                  "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr",
                  "scan_en", "test_mode", "scan_in", "scan_out", "rst_n")
    place("clk", "north", die_width / 2, vertical)
    spread(north, "north", die_width * 0.1, die_width * 0.45, vertical)

missing = sorted(set(ports) - placed)
if missing:
    raise SystemExit(f"pins: no place for {', '.join(missing)}")
print(f"pins: {len(placed)} placed")

design.writeDb(os.environ["OUTPUT_ODB"])
