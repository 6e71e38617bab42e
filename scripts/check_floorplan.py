# Floorplan and scan check

import argparse
import os
import re

from openroad import Design, Tech

from design_query import clock_source, ports as port_map, source_port, timed_inputs

parser = argparse.ArgumentParser()
parser.add_argument("design", choices=["sbs_bank", "sbs"])
parser.add_argument("database")
parser.add_argument("--inject", choices=["orientation", "pin_order", "scan_chain", "layers"],
                    help="break the loaded design in one way, to see the check fail")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
ports = port_map(block)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
failures = []


def check(condition, message):
    print(f"check: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def edge_of(bterm):
    box = bterm.getBBox()
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


def pin_center(name):
    box = ports[name].getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu


def bits(*names):
    found = []
    for wanted in names:
        found += [name for name in ports if re.sub(r"\[\d+\]$", "", name) == wanted]
    return found


# Break one thing on purpose
if arguments.inject == "orientation":
    flipped = "R0" if macros[0].getOrient() != "R0" else "MY"
    macros[0].setPlacementStatus("PLACED")
    macros[0].setOrient(flipped)
    print(f"check: injected {flipped} on {macros[0].getName()}")
elif arguments.inject == "pin_order":
    moved = "read_data[0]" if arguments.design == "sbs_bank" else "ingress_valid[0]"
    x, y = (0.5, die.yMax() / dbu) if arguments.design == "sbs_bank" else (0, 5.0)
    layer = "M5" if arguments.design == "sbs_bank" else "M4"
    design.evalTclString(f"place_pin -pin_name {{{ports[moved].getName()}}} -layer {layer}"
                         f" -location {{{x:.3f} {y:.3f}}} -pin_size {{0.024 0.096}} -force_to_die_boundary")
    print(f"check: injected {moved} at ({x}, {y})")
elif arguments.inject == "scan_chain":
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    flop.findITerm("SI").disconnect()
    print(f"check: injected an open SI on {flop.getName()}")
elif arguments.inject == "layers":
    os.environ["SIGNAL_LAYERS"] = "M2-M9"
    print("check: injected SIGNAL_LAYERS=M2-M9")

# Check the routing layers and supply pins against the settings of flow/pnr.mk
top_layer = os.environ["SIGNAL_LAYERS"].split("-")[1]
limit = "M6" if arguments.design == "sbs_bank" else "M7"
check(layer_number(top_layer) <= layer_number(limit), f"signals route up to {top_layer}, at most {limit}")
supply_layer = os.environ["PDN_PIN_LAYER"]
expected = "M6" if arguments.design == "sbs_bank" else "M9"
check(supply_layer == expected, f"supply pins on {supply_layer}, the plan puts them on {expected}")
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
              for pin in bterm.getBPins() for box in pin.getBoxes()} if net else set()
    check(layers == {expected}, f"{name} pins on {', '.join(sorted(layers)) or 'nothing'}")
signal_layers = {box.getTechLayer().getName() for name, bterm in ports.items()
                 if bterm.getSigType() not in ("POWER", "GROUND")
                 for pin in bterm.getBPins() for box in pin.getBoxes()}
check(all(layer_number(layer) <= layer_number(limit) for layer in signal_layers),
      f"signal pins on {', '.join(sorted(signal_layers))}")

# Measure the core utilization by cells, taps and macros
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()) / dbu / dbu
core_area = core.dx() * core.dy() / dbu / dbu
utilization = 100 * area / core_area
print(f"check: utilization {utilization:.1f}% of {core_area:.0f} um2")

if arguments.design == "sbs_bank":
    check(float(os.environ["UTILIZATION"]) == 0.52, f"starting utilization set to {os.environ['UTILIZATION']}")
    check(48 <= utilization <= 58, f"placed utilization {utilization:.1f}% near the 52% start")

    # Check the SRAMs at the bus edge, their pin edges and keep-outs
    keepouts = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for box in (blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft())]
    for side in ("west", "east"):
        column = [inst for inst in macros
                  if ((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < (core.xMin() + core.xMax()) / 2)
                  == (side == "west")]
        top = max(inst.getBBox().yMax() for inst in column) if column else 0
        check(bool(column) and top >= core.yMax() - dbu, f"the {side} SRAM column starts at the bus edge")
    for inst in macros:
        box = inst.getBBox()
        pins_x = [(term.getBBox().xMin() + term.getBBox().xMax()) / 2 for term in inst.getITerms()
                  if term.getMTerm().getSigType() == "SIGNAL" and term.getBBox().dx() > 0]
        pin_side = "east" if abs(min(pins_x) - box.xMax()) < abs(min(pins_x) - box.xMin()) else "west"
        toward = "east" if (box.xMin() + box.xMax()) / 2 < (core.xMin() + core.xMax()) / 2 else "west"
        check(pin_side == toward, f"{inst.getName()} ({inst.getOrient()}) has its pins to the {pin_side},"
              f" the logic lies to the {toward}")
        depth = [(x1 - x0) / dbu for x0, y0, x1, y1 in keepouts
                 if y0 <= box.yMin() and y1 >= box.yMax() - dbu
                 and (x0 >= box.xMax() if pin_side == "east" else x1 <= box.xMin())
                 and min(abs(x0 - box.xMax()), abs(x1 - box.xMin())) <= 2 * dbu]
        inputs = len(timed_inputs(inst))
        need = inputs * 5 * 0.0729 / (box.getDY() / dbu) / 0.5
        check(bool(depth) and max(depth) >= 0.9 * need - 0.06,
              f"{inst.getName()} keep-out {max(depth) if depth else 0:.2f} um on its pin side"
              f" for the hold buffers of {inputs} inputs")

    # Check the bus edge order from west to east
    groups = [bits("write_valid", "write_slot", "write_data"),
              bits("header_valid", "header_slot", "header_timestamp", "header_link", "header_priority",
                   "header_eligible", "clear_valid", "clear_slot"),
              bits("candidate_link", "candidate_valid", "candidate_slot", "candidate_timestamp",
                   "candidate_priority"),
              bits("read_valid", "read_slot"),
              bits("read_data")]
    names = ("write port", "header and clear", "candidate", "read slot", "read data")
    for name, group in zip(names, groups):
        sides = {edge_of(ports[pin]) for pin in group}
        check(sides == {"north"}, f"{name} pins on the {', '.join(sorted(sides))} edge")
    for (first, left), (second, right) in zip(zip(names, groups), zip(names[1:], groups[1:])):
        check(max(pin_center(pin)[0] for pin in left) < min(pin_center(pin)[0] for pin in right),
              f"{first} lies west of {second}")
    clock_x = pin_center("clk")[0]
    check(edge_of(ports["clk"]) == "south" and abs(clock_x - die.xMax() / dbu / 2) < 1.0,
          f"clk at {clock_x:.2f} um on the {edge_of(ports['clk'])} edge, the middle of the inner edge")
    inner = bits("rst_n", "bank_index", "scan_en", "test_mode", "scan_in", "scan_out")
    sides = {edge_of(ports[name]) for name in inner}
    check(sides == {"south"}, f"reset, tie-off and scan pins on the {', '.join(sorted(sides))} edge")
else:
    width, height = die.dx() / dbu, die.dy() / dbu
    check(abs(width / height - 2) < 0.02, f"die {width:.2f} x {height:.2f} um, twice as wide as high")

    # Check two rows of four partitions, north R0 and south MX, in bank order
    banks = {int(re.findall(r"\d+", inst.getName())[-1]): inst for inst in macros}
    check(sorted(banks) == list(range(8)), f"partitions {sorted(banks)}")
    middle = (die.yMin() + die.yMax()) / 2
    for number, inst in sorted(banks.items()):
        north = number < 4
        box = inst.getBBox()
        wanted = "R0" if north else "MX"
        check(inst.getOrient() == wanted and (box.yMin() > middle) == north,
              f"{inst.getName()} {inst.getOrient()} in the {'north' if box.yMin() > middle else 'south'} row")
        check(box.xMin() % int(0.048 * dbu) == 0, f"{inst.getName()} on the M5 track grid")
    for row in (range(0, 4), range(4, 8)):
        for left, right in zip(list(row), list(row)[1:]):
            gap = (banks[right].getBBox().xMin() - banks[left].getBBox().xMax()) / dbu
            check(0 < gap <= 12.0, f"channel between {banks[left].getName()} and {banks[right].getName()}"
                  f" {gap:.3f} um")
    gap = (banks[0].getBBox().yMin() - banks[4].getBBox().yMax()) / dbu
    check(0 < gap <= 12.0, f"channel between the rows {gap:.3f} um")

    # Check the link order and the north edge
    for side, names in (("west", ("ingress_valid", "ingress_data", "ingress_fill")),
                        ("east", ("egress_valid", "egress_data", "egress_fill"))):
        group = bits(*names)
        sides = {edge_of(ports[pin]) for pin in group}
        check(sides == {side}, f"{', '.join(names)} on the {', '.join(sorted(sides))} edge")
        lowest = []
        for link in range(8):
            members = [pin for pin in group
                       if int(re.search(r"\[(\d+)\]", pin).group(1)) // (64 if "data" in pin else
                                                                           4 if "fill" in pin else 1) == link]
            lowest.append((min(pin_center(pin)[1] for pin in members), max(pin_center(pin)[1] for pin in members)))
        check(all(lowest[link][0] > lowest[link + 1][1] for link in range(7)),
              f"{side} links in order, link 0 at the north end")
    north = bits("apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
                 "apb_prdata", "apb_pready", "apb_pslverr", "scan_en", "test_mode", "scan_in", "scan_out",
                 "rst_n", "clk")
    sides = {edge_of(ports[pin]) for pin in north}
    check(sides == {"north"}, f"APB, scan, clocks and resets on the {', '.join(sorted(sides))} edge")
    clock_x = pin_center("clk")[0]
    check(abs(clock_x - width / 2) < 1.0, f"clk at {clock_x:.2f} um, the middle of the north edge")

# Check the scan swap, and that every chain is complete and on one clock
flops = [inst for inst in block.getInsts() if re.match(r"^(SDF|DFF)", inst.getMaster().getName())]
scan_flops = [inst for inst in flops if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in flops if inst not in scan_flops and not inst.getName().startswith("spare_")]
share = 100.0 * len(scan_flops) / max(len(flops), 1)
check(all(re.search(r"reset_sync|u_sync\.", inst.getName()) for inst in plain),
      f"{len(scan_flops)} of {len(flops)} flops scanned ({share:.1f}%), the rest in reset synchronizers")
check(all(source_port(flop.findITerm("SE").getNet()) == "scan_en" for flop in scan_flops),
      "every SE driven from scan_en")

def next_scan_input(net, end, depth=0):
    """The next scan input behind a net, through buffers that repair put on it,
    or "end" where the net reaches the chain's output port"""
    if net == end:
        return "end"
    for term in net.getITerms():
        name = term.getMTerm().getName()
        if term.isInputSignal() and (name == "SI" or name.startswith("scan_in")):
            return term
    if depth < 6:
        for term in net.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
                found = next_scan_input(inst.findITerm("Y").getNet(), end, depth + 1)
                if found is not None:
                    return found
    return None


chain_clocks = os.environ["CHAIN_CLOCKS"].split()
on_chain = set()
for chain, clock in enumerate(chain_clocks):
    net = ports[f"scan_in[{chain}]"].getNet()
    end = ports[f"scan_out[{chain}]"].getNet()
    length, partitions, clocks, broken = 0, 0, set(), None
    while net is not None and net != end:
        term = next_scan_input(net, end)
        if term is None:
            broken = net.getName()
            break
        if term == "end":
            break
        inst = term.getInst()
        name = term.getMTerm().getName()
        if name == "SI":
            net = inst.findITerm("QN").getNet()
            on_chain.add(inst.getName())
            clocks.add(clock_source(inst.findITerm("CLK").getNet()))
            length += 1
        else:
            net = inst.findITerm(name.replace("scan_in", "scan_out")).getNet()
            partitions += 1
    check(broken is None,
          f"chain {chain}: {length} flops and {partitions} partitions from scan_in to scan_out"
          + (f", open at {broken}" if broken else ""))
    check(clocks <= {clock}, f"chain {chain} shifts on {', '.join(sorted(c for c in clocks if c)) or clock} only")
missing = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
check(not missing, f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan flops on a chain")

print(f"check: {len(failures)} failures")
if failures:
    raise SystemExit(1)
