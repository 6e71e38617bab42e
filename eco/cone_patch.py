# Functional patch of a routed level

import argparse
import fnmatch
import gzip
import hashlib
import json
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="patched netlist as Yosys JSON")
parser.add_argument("--top", required=True, help="level to patch")
parser.add_argument("--odb", help="frozen routed database")
parser.add_argument("--frozen", help="frozen netlist as Yosys JSON, to preview the patch without a database")
parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries with the cells' functions")
parser.add_argument("--clock-neighbours", default="", help="flops whose clock, scan enable and chain new flops join")
parser.add_argument("--chain-input", default="", help="scan input port of the chain that new flops join")
parser.add_argument("--scan-ports", default="scan_out*", help="output ports that scan insertion drives")
parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
parser.add_argument("--spare-reach", type=float, default=12.0, help="um within which a spare may stand in for a new cell")
parser.add_argument("--patch", help="patch file for eco_route.tcl")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()
if bool(arguments.odb) == bool(arguments.frozen):
    sys.exit("cone_patch: give exactly one of --odb and --frozen")

WIDTH = 4096
HALF = WIDTH // 2
MASK = (1 << WIDTH) - 1
SCAN_PINS = {"SI", "SE"}
FLOP_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def plain(name):
    return name.replace("\\", "")


# Read the cell functions
class Cell:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.clocks = set()
        self.sequential = False


def compile_function(text):
    """Python expression over the pin dictionary v for a Liberty function"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(~{factor()} & M)"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(text)
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result} ^ {factor()})"
        return result

    def term():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")", "^"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def expression():
        result = term()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {term()})"
        return result

    source = expression()
    if position != len(tokens):
        raise ValueError(f"cannot parse function {text}")
    return eval(f"lambda v, M: {source}")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [(match.start(), match[1]) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = [(match.start(), match[1]) for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)]
            for number, (pin_start, pin) in enumerate(pins):
                pin_body = body[pin_start:pins[number + 1][0] if number + 1 < len(pins) else len(body)]
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell.clocks.add(pin)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function and re.search(r"direction\s*:\s*output", pin_body) and not cell.sequential:
                    cell.functions[pin] = compile_function(function[1])
            cells[name] = cell
    return cells


# One netlist: gates in order, leaves, sinks
class Netlist:
    def __init__(self):
        self.gates = []          # (instance, master, inputs {pin: net}, outputs {pin: net})
        self.leaves = {}         # net -> leaf name
        self.sinks = {}          # sink name -> net
        self.constants = {}      # net -> 0 or MASK
        self.driver = {}         # net -> (instance, pin)
        self.masters = {}        # instance -> master
        self.sink_cells = {}     # sink name -> master of the cell that owns it
        self.anchors = {}        # every input of a flop, macro or port, clocks and scan too

    def add_cell(self, name, master, inputs, outputs, library):
        self.masters[name] = master
        cell = library.get(master)
        for pin, net in outputs.items():
            self.driver[net] = (name, pin)
        if cell is not None and not cell.sequential and all(pin in cell.functions for pin in outputs):
            self.gates.append((name, master, inputs, outputs))
            return
        for pin, net in outputs.items():
            self.leaves[net] = f"{name}/{pin}"
        clocks = cell.clocks if cell is not None else {"clk", "CLK"}
        for pin, net in inputs.items():
            self.anchors[f"{name}/{pin}"] = net
            if pin not in clocks and pin not in SCAN_PINS:
                self.sinks[f"{name}/{pin}"] = net
                self.sink_cells[f"{name}/{pin}"] = master


def load_json(path, top, library):
    with open(path) as file:
        modules = json.load(file)["modules"]
    module = modules[top]
    netlist = Netlist()

    def key(bit):
        if bit in ("0", "1"):
            netlist.constants[bit] = MASK if bit == "1" else 0
        return bit

    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            if port["direction"] == "input":
                netlist.leaves[key(bit)] = f"port:{label}"
            else:
                netlist.sinks[f"port:{label}"] = key(bit)
                netlist.anchors[f"port:{label}"] = key(bit)
                netlist.sink_cells[f"port:{label}"] = "port"
    for name, cell in module["cells"].items():
        inputs, outputs = {}, {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            wide = cell["type"] in modules and len(modules[cell["type"]]["ports"][pin]["bits"]) > 1
            for index, bit in enumerate(bits):
                label = f"{pin}[{index}]" if wide else pin
                (outputs if direction == "output" else inputs)[label] = key(bit)
        netlist.add_cell(plain(name), cell["type"], inputs, outputs, library)
    return netlist


def load_odb(block, library):
    netlist = Netlist()
    netlist.nets = {}
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        netlist.nets[net.getId()] = net
        if bterm.getIoType() == "INPUT":
            netlist.leaves[net.getId()] = f"port:{plain(bterm.getName())}"
        else:
            netlist.sinks[f"port:{plain(bterm.getName())}"] = net.getId()
            netlist.anchors[f"port:{plain(bterm.getName())}"] = net.getId()
            netlist.sink_cells[f"port:{plain(bterm.getName())}"] = "port"
    for inst in block.getInsts():
        inputs, outputs = {}, {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            netlist.nets[net.getId()] = net
            (outputs if iterm.isOutputSignal() else inputs)[iterm.getMTerm().getName()] = net.getId()
        if inputs or outputs:
            netlist.add_cell(plain(inst.getName()), inst.getMaster().getName(), inputs, outputs, library)
    return netlist


# Simulate a netlist on words of random values
def bus_of(leaf):
    """Bus name and bit of a leaf, so that equal buses can be drawn"""
    name = re.sub(r"\$_\w+_/", "/", leaf)
    found = re.match(r"^(.*)\[(\d+)\](/\w+)?$", name)
    if found:
        return found[1], int(found[2])
    return name, 0


def random_word(seed, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.blake2b(f"{seed}/{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest, "little") & ((1 << bits) - 1)


def leaf_value(leaf):
    """Half the positions random, half drawn from two shared words a bit, so
    that buses of one width are often equal and the compares see ties"""
    bus, bit = bus_of(leaf)
    choice = random_word(f"choice/{bus}", HALF)
    shared = (random_word(f"pool0/{bit}", HALF) & ~choice) | (random_word(f"pool1/{bit}", HALF) & choice)
    return random_word(f"leaf/{leaf}", HALF) | (shared << HALF)


def simulate(netlist, library, held=None):
    values = dict(netlist.constants)
    for net, leaf in netlist.leaves.items():
        values[net] = held[leaf] if held and leaf in held else leaf_value(leaf)
    pending = defaultdict(list)
    waiting = {}
    ready = []
    for number, (name, master, inputs, outputs) in enumerate(netlist.gates):
        missing = {net for net in inputs.values() if net not in values}
        waiting[number] = len(missing)
        for net in missing:
            pending[net].append(number)
        if not missing:
            ready.append(number)
    order = []
    while ready:
        number = ready.pop()
        name, master, inputs, outputs = netlist.gates[number]
        pins = {pin: values[net] for pin, net in inputs.items()}
        for pin, net in outputs.items():
            values[net] = library[master].functions[pin](pins, MASK)
            for other in pending.pop(net, []):
                waiting[other] -= 1
                if waiting[other] == 0:
                    ready.append(other)
        order.append(number)
    unsolved = [netlist.gates[number][0] for number, count in waiting.items() if count > 0]
    if unsolved:
        sys.exit(f"cone_patch: {len(unsolved)} gates in a loop or behind an undriven net, such as {unsolved[:3]}")
    return values


# Read both sides
patched_json = json.load(open(arguments.patched))["modules"]
masters = {cell["type"] for cell in patched_json[arguments.top]["cells"].values()}
del patched_json
block = None
if arguments.odb:
    import odb
    database = odb.read_db(odb.dbDatabase.create(), arguments.odb)
    if database is None:
        sys.exit(f"cone_patch: cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    masters |= {inst.getMaster().getName() for inst in block.getInsts()}
else:
    with open(arguments.frozen) as file:
        masters |= {cell["type"] for cell in json.load(file)["modules"][arguments.top]["cells"].values()}
masters.add(arguments.inverter)
library = read_liberty(arguments.liberty, masters)
print(f"cone_patch: functions of {len(library)} cells read")

patched = load_json(arguments.patched, arguments.top, library)
frozen = load_odb(block, library) if block else load_json(arguments.frozen, arguments.top, library)
print(f"cone_patch: patched netlist {len(patched.gates)} gates, {len(patched.sinks)} sinks;"
      f" frozen {len(frozen.gates)} gates, {len(frozen.sinks)} sinks")
patched_values = simulate(patched, library)

# Leave out the scan outputs
# They are tied low in the netlist and fed by the chains in the database.
for netlist in (patched, frozen):
    for sink in [sink for sink in netlist.sinks if fnmatch.fnmatchcase(sink, f"port:{arguments.scan_ports}")]:
        del netlist.sinks[sink]


# Find the changed sinks and the frozen logic behind them
def fanin(netlist, gate_by_name, roots):
    """Nets in the fan-in of the roots, through gates"""
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver and driver[0] in gate_by_name:
            stack.extend(gate_by_name[driver[0]][2].values())
    return seen


gate_of = {gate[0]: gate for gate in patched.gates}
support_memo = {}


def support(netlist, gate_by_name, net):
    if net in support_memo.setdefault(id(netlist), {}):
        return support_memo[id(netlist)][net]
    result = set()
    stack, seen = [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.leaves:
            result.add(netlist.leaves[current])
        driver = netlist.driver.get(current)
        if driver and driver[0] in gate_by_name:
            stack.extend(gate_by_name[driver[0]][2].values())
    support_memo[id(netlist)][net] = result
    return result


def analyse():
    """Changed sinks, the frozen region that feeds only them, and the frozen
    nets that agree with patched ones while the new leaves are 0"""
    global changed, added, frozen_gate, region, new_leaves, neutral_patched, counterpart, frozen_values
    frozen_values = simulate(frozen, library)
    frozen_gate = {gate[0]: gate for gate in frozen.gates}
    support_memo.pop(id(frozen), None)
    changed, added, dropped = [], [], []
    for sink, net in sorted(patched.sinks.items()):
        if sink not in frozen.sinks:
            added.append(sink)
        elif patched_values[net] != frozen_values[frozen.sinks[sink]]:
            changed.append(sink)
    for sink in sorted(frozen.sinks):
        if sink not in patched.sinks and not sink.startswith("port:"):
            dropped.append(sink)
    unknown = [sink for sink in added if not FLOP_TWIN.match(patched.sink_cells[sink])
               and patched.sink_cells[sink] != "port"]
    if dropped or unknown:
        sys.exit(f"cone_patch: FAIL, sinks only in the frozen netlist {dropped[:5]},"
                 f" new sinks that are not flops {unknown[:5]}")
    print(f"cone_patch: {len(changed)} sinks changed, {len(added)} new")
    for sink in changed:
        if not re.search(r"_DFF_\w*/D$", sink):
            print(f"cone_patch: changed {sink}")

    # Split the frozen nets by the sinks they reach
    changed_set = set(changed)
    region = fanin(frozen, frozen_gate, [frozen.sinks[sink] for sink in changed])
    region -= fanin(frozen, frozen_gate, [net for sink, net in frozen.anchors.items() if sink not in changed_set])
    region = {net for net in region if net in frozen.driver and frozen.driver[net][0] in frozen_gate}
    print(f"cone_patch: {len(region)} frozen nets of gates feed only changed sinks")

    # Leaves that the patched sinks read and the frozen ones did not
    new_leaves = set()
    for sink in changed + added:
        before = support(frozen, frozen_gate, frozen.sinks[sink]) if sink in frozen.sinks else set()
        new_leaves |= support(patched, gate_of, patched.sinks[sink]) - before
    print(f"cone_patch: {len(new_leaves)} leaves are new to the changed sinks")

    # Values with those leaves held at 0, under which both netlists agree
    neutral_patched = simulate(patched, library, {leaf: 0 for leaf in new_leaves})
    neutral_frozen = simulate(frozen, library, {leaf: 0 for leaf in new_leaves})
    counterpart = defaultdict(list)
    for net in region:
        if net in frozen.driver and frozen.driver[net][0] in frozen_gate:
            counterpart[neutral_frozen[net]].append(net)


analyse()

# Frozen nets that may serve as cut points, by value
# Nets of spare cells and clock nets are left out, since a spare's output is
# constant and would stand in for a tie.
candidates = {}
for net, value in frozen_values.items():
    if net in frozen.driver and frozen.driver[net][0].startswith("spare_"):
        continue
    if block is not None and frozen.nets[net].getSigType() == "CLOCK":
        continue
    candidates.setdefault(value, []).append(net)
frozen_readers = defaultdict(list)
for gate in frozen.gates:
    for net in gate[2].values():
        frozen_readers[net].append(gate[0])

# Rebuild each changed sink from the patched netlist
# A patched net is a frozen net with its value, or the output of a frozen
# gate that feeds only changed sinks, agrees with it while the new leaves
# are 0 and has the same master, kept in place with its inputs rebuilt, or
# else a copy of its patched gate. A frozen net taken for its value must not
# lie behind a kept gate whose value changes, so such nets are barred and
# the rebuild starts again.


def new_net():
    name = f"eco_net_{len(new_nets)}"
    new_nets.append(name)
    return ("new", name)


def kind(master):
    return master.split("_ASAP7")[0]


def realize(net):
    """A frozen net, or a new one, with the patched net's value"""
    global inverted
    if net in realized:
        return realized[net]
    value = patched_values[net]
    if value in usable:
        result = ("old", usable[value][0])
        reused[result] += 1
    elif ((~value) & MASK) in usable:
        output = new_net()
        source = ("old", usable[(~value) & MASK][0])
        reused[source] += 1
        new_cells.append([f"eco_cell_{len(new_cells)}", arguments.inverter, {"A": source}, {"Y": output}])
        inverted += 1
        result = output
    elif net in patched.leaves:
        leaf = patched.leaves[net]
        name, pin = leaf.rsplit("/", 1) if "/" in leaf else (leaf, "")
        if FLOP_TWIN.match(patched.masters.get(name, "")):
            result = ("flop", name)
        else:
            result = ("pin", leaf)
    else:
        name, pin = patched.driver[net]
        gate = gate_of[name]
        if len(gate[3]) != 1:
            sys.exit(f"cone_patch: gate {name} has {len(gate[3])} outputs")
        twin = None
        for candidate in counterpart.get(neutral_patched[net], []):
            frozen_name = frozen.driver[candidate][0]
            other = frozen_gate[frozen_name]
            if frozen_name not in rewired and kind(other[1]) == kind(gate[1]) and set(other[2]) == set(gate[2]):
                twin = other
                break
        if twin is not None:
            output_net = list(twin[3].values())[0]
            result = ("old", output_net)
            realized[net] = result
            rewired[twin[0]] = {}
            if frozen_values[output_net] != value:
                moved.add(output_net)
            for input_pin, input_net in gate[2].items():
                rewired[twin[0]][input_pin] = realize(input_net)
        else:
            output = new_net()
            realized[net] = output
            inputs = {input_pin: realize(input_net) for input_pin, input_net in gate[2].items()}
            new_cells.append([f"eco_cell_{len(new_cells)}", gate[1], inputs, {pin: output}])
            result = output
    realized[net] = result
    return result


sys.setrecursionlimit(100000)
barred = set()
for attempt in range(1, 21):
    usable = {value: [net for net in nets if net not in barred] for value, nets in candidates.items()}
    usable = {value: nets for value, nets in usable.items() if nets}
    new_cells, new_nets, realized, rewired, reused, moved = [], [], {}, {}, Counter(), set()
    inverted = 0
    connections = [(sink, realize(patched.sinks[sink])) for sink in changed + added]

    # Find the taken nets behind kept gates whose value changes
    behind = set()
    stack = list(moved)
    while stack:
        net = stack.pop()
        for reader in frozen_readers.get(net, []):
            if reader in rewired:
                continue
            for output in frozen_gate[reader][3].values():
                if output not in behind:
                    behind.add(output)
                    stack.append(output)
    conflicts = {key[1] for key in reused if key[1] in behind or key[1] in moved}
    print(f"cone_patch: rebuild {attempt}: {len(new_cells)} new cells, {len(rewired)} kept gates,"
          f" {len(conflicts)} taken nets behind changed values")
    if not conflicts:
        break
    barred |= conflicts
else:
    sys.exit("cone_patch: FAIL, the rebuild did not settle")
new_flops = sorted({key[1] for _, key in connections if key[0] == "flop"}
                   | {key[1] for cell in new_cells for key in cell[2].values() if key[0] == "flop"}
                   | {key[1] for pins in rewired.values() for key in pins.values() if key[0] == "flop"}
                   | {sink.rsplit("/", 1)[0] for sink in added if not sink.startswith("port:")})
open_pins = sorted({key[1] for cell in new_cells for key in cell[2].values() if key[0] == "pin"}
                   | {key[1] for pins in rewired.values() for key in pins.values() if key[0] == "pin"}
                   | {key[1] for _, key in connections if key[0] == "pin"})
rewires = {(name, pin): key for name, pins in rewired.items() for pin, key in pins.items()
           if key != ("old", frozen_gate[name][2][pin])}

# Build the patched database as a netlist, and sweep what no sink reads
# Clock, scan and port pins count as sinks here, so that the clock tree,
# the scan enable buffers and the chains stay.
edited = Netlist()
sink_key = {sink: ("old", net) for sink, net in frozen.anchors.items()}
sink_key.update(dict(connections))
for name, master, inputs, outputs in frozen.gates:
    pins = {pin: rewires.get((name, pin), ("old", net)) for pin, net in inputs.items()}
    edited.gates.append((name, master, pins, {pin: ("old", net) for pin, net in outputs.items()}))
for cell in new_cells:
    edited.gates.append(tuple(cell))
for net, leaf in frozen.leaves.items():
    edited.leaves[("old", net)] = leaf
for name in new_flops:
    edited.leaves[("flop", name)] = f"{name}/QN"
for pin in open_pins:
    edited.leaves[("pin", pin)] = pin
edited.constants = {("old", net): value for net, value in frozen.constants.items()}
for name, master, inputs, outputs in edited.gates:
    for pin, key in outputs.items():
        edited.driver[key] = (name, pin)
edited_gate = {gate[0]: gate for gate in edited.gates}
live = fanin(edited, edited_gate, list(sink_key.values()))
removed = [name for name, master, inputs, outputs in frozen.gates
           if not name.startswith("spare_") and not any(("old", net) in live for net in outputs.values())]
edited.gates = [gate for gate in edited.gates if gate[0] not in set(removed)]

# Check every sink of the patched database against the patched netlist
edited_values = simulate(edited, library)
wrong = [sink for sink, net in patched.sinks.items() if edited_values[sink_key[sink]] != patched_values[net]]
if wrong:
    sys.exit(f"cone_patch: FAIL, {len(wrong)} sinks differ from the patched netlist after the patch, such as {wrong[:5]}")
print(f"cone_patch: all {len(patched.sinks)} sinks of the patched database match the patched netlist")

# Report the patch
changed_buses = Counter(bus_of(sink)[0] for sink in changed)
lines = [f"sinks_changed {len(changed)}", f"sinks_added {len(added)}", f"cone_cells {len(new_cells)}",
         f"cone_inverters {inverted}", f"cut_points {len(reused)}", f"flops_added {len(new_flops)}",
         f"gates_kept_rewired {len(rewired)}", f"pins_rewired {len(rewires)}", f"cells_swept {len(removed)}"]
lines += [f"changed {bus} {count}" for bus, count in sorted(changed_buses.items())]
lines += [f"added {sink}" for sink in added]
lines += [f"new {master} {count}" for master, count in sorted(Counter(cell[1] for cell in new_cells).items())]
lines += [f"swept {master} {count}" for master, count in
          sorted(Counter(frozen.masters[name] for name in removed).items())]
for line in lines[:9]:
    print(f"cone_patch: {line}")
with open(arguments.report, "w") as report:
    report.write("".join(line + "\n" for line in lines))
if block is None:
    print(f"cone_patch: preview against the frozen netlist written to {arguments.report}")
    sys.exit(0)

# Positions of the frozen cells and ports
dbu = block.getDbUnitsPerMicron()
inst_of = {plain(inst.getName()): inst for inst in block.getInsts()}


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def point_of_sink(sink):
    name = sink.rsplit("/", 1)[0]
    if sink.startswith("port:"):
        box = block.findBTerm(sink[5:]).getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return centre(inst_of[name]) if name in inst_of else None


def point_of_key(key):
    if key[0] == "old":
        driver = frozen.driver.get(key[1])
        return centre(inst_of[driver[0]]) if driver else None
    if key[0] == "pin":
        name, pin = key[1].rsplit("/", 1)
        found, x, y = inst_of[name].findITerm(pin).getAvgXY()
        return (x, y) if found else centre(inst_of[name])
    return None


# Spread the new cells by their connections
# Each new cell goes to the mean of the frozen cells on its nets and of the
# other new cells, found over a few rounds.
reader_cells = defaultdict(list)
for number, cell in enumerate(new_cells):
    for key in cell[2].values():
        reader_cells[key].append(number)
driver_cell = {list(cell[3].values())[0]: number for number, cell in enumerate(new_cells)}
sink_points = defaultdict(list)
for sink, key in connections:
    point = point_of_sink(sink)
    if point and not sink.startswith("port:") and sink.rsplit("/", 1)[0] in inst_of:
        sink_points[key].append(point)
flop_position = {name: None for name in new_flops}
kept_readers = defaultdict(list)
for (name, pin), key in rewires.items():
    kept_readers[key].append(centre(inst_of[name]))
positions = [None] * len(new_cells)
for round_number in range(12):
    for number, cell in enumerate(new_cells):
        points = []
        for key in cell[2].values():
            point = point_of_key(key)
            if point is None and key in driver_cell:
                point = positions[driver_cell[key]]
            if point is None and key[0] == "flop":
                point = flop_position.get(key[1])
            if point:
                points.append(point)
        output = list(cell[3].values())[0]
        points += sink_points.get(output, [])
        points += [positions[other] for other in reader_cells.get(output, []) if positions[other]]
        if points:
            positions[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for name in new_flops:
        points = [positions[number] for number in reader_cells[("flop", name)] if positions[number]]
        points += kept_readers.get(("flop", name), [])
        d_key = next(key for sink, key in connections if sink == f"{name}/D")
        point = point_of_key(d_key) or (positions[driver_cell[d_key]] if d_key in driver_cell else None)
        points += [point] if point else []
        if points:
            flop_position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
core = block.getCoreArea()
unplaced = [cell[0] for number, cell in enumerate(new_cells) if positions[number] is None]
if unplaced or any(point is None for point in flop_position.values()):
    sys.exit(f"cone_patch: no position for {unplaced[:5]}")

# Let nearby spares stand in for new cells of the same kind
spares = defaultdict(list)
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and not inst.getMaster().getName().startswith("TIE"):
        spares[inst.getMaster().getName().split("_ASAP7")[0]].append(inst)
reach = arguments.spare_reach * dbu
taken = set()
cell_name = {}
for number, cell in enumerate(new_cells):
    kind = cell[1].split("_ASAP7")[0]
    x, y = positions[number]
    choices = [(abs(centre(spare)[0] - x) + abs(centre(spare)[1] - y), spare.getName())
               for spare in spares.get(kind, []) if spare.getName() not in taken]
    choices = [choice for choice in choices if choice[0] <= reach]
    if choices:
        spare = min(choices)[1]
        taken.add(spare)
        cell_name[number] = spare
print(f"cone_patch: {len(taken)} spare cells stand in for new cells")

# Name the new flops and the nets of open pins
net_name = {}
for key in ({key for cell in new_cells for key in cell[2].values()} | {key for _, key in connections}
            | set(rewires.values())):
    if key[0] == "old":
        net_name[key] = frozen.nets[key[1]].getName()
    elif key[0] == "new":
        net_name[key] = key[1]
extra_nets = []
for key in [("flop", name) for name in new_flops] + [("pin", pin) for pin in open_pins]:
    net_name[key] = f"eco_net_{len(new_nets) + len(extra_nets)}"
    extra_nets.append(net_name[key])


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Find the clock, scan enable and chain place of each new flop
patch = []
if new_flops:
    if not arguments.clock_neighbours:
        sys.exit("cone_patch: new flops need --clock-neighbours")
    neighbours = [inst for inst in block.getInsts()
                  if fnmatch.fnmatchcase(plain(inst.getName()), arguments.clock_neighbours)
                  and inst.getMaster().getName().startswith("SDFH")]
    if not neighbours:
        sys.exit(f"cone_patch: no scan flop matches {arguments.clock_neighbours}")
    middle = (sum(flop_position[name][0] for name in new_flops) / len(new_flops),
              sum(flop_position[name][1] for name in new_flops) / len(new_flops))

    def distance(inst, point):
        return abs(centre(inst)[0] - point[0]) + abs(centre(inst)[1] - point[1])

    def next_scan_input(inst):
        loads = [iterm for iterm in inst.findITerm("QN").getNet().getITerms()
                 if iterm.getMTerm().getName() == "SI"]
        return loads[0] if len(loads) == 1 else None

    anchors = sorted((inst for inst in neighbours if next_scan_input(inst) is not None),
                     key=lambda inst: distance(inst, middle))
    if not anchors:
        sys.exit("cone_patch: no neighbour flop feeds the next scan input directly")
    anchor = anchors[0]

    # Walk the chain back to its scan input
    net, steps, source = anchor.findITerm("SI").getNet(), 0, None
    while net is not None and steps < 100000:
        steps += 1
        if net.getBTerms():
            source = net.getBTerms()[0].getName()
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            break
        inst = driver.getInst()
        pin = "SI" if inst.findITerm("SI") else "A"
        net = inst.findITerm(pin).getNet() if inst.findITerm(pin) else None
    print(f"cone_patch: new flops join the chain from {source} after {anchor.getName()}, {steps} steps from the input")
    if arguments.chain_input and source != arguments.chain_input:
        sys.exit(f"cone_patch: FAIL, {anchor.getName()} is on the chain from {source}, not {arguments.chain_input}")

    successor = next_scan_input(anchor)
    previous = anchor.findITerm("QN").getNet().getName()
    for name in new_flops:
        master = FLOP_TWIN.match(patched.masters[name])
        twin = f"SDFHx{master[1]}_ASAP7_75t_{master[2]}"
        neighbour = min(neighbours, key=lambda inst: distance(inst, flop_position[name]))
        x, y = flop_position[name]
        patch.append(f"cell {escaped(name)} {twin} {int(x)} {int(y)}")
        patch.append(f"connect {escaped(name)} CLK {neighbour.findITerm('CLK').getNet().getName()}")
        patch.append(f"connect {escaped(name)} SE {neighbour.findITerm('SE').getNet().getName()}")
        patch.append(f"connect {escaped(name)} SI {previous}")
        patch.append(f"connect {escaped(name)} QN {net_name[('flop', name)]}")
        previous = net_name[("flop", name)]
    patch.append(f"connect {successor.getInst().getName()} SI {previous}")

# Write the patch: nets, cells, connections, then the swept cells
lines = [f"net {name}" for name in new_nets + extra_nets] + patch
for pin in open_pins:
    inst, port = pin.rsplit("/", 1)
    lines.append(f"connect {inst_of[inst].getName()} {port} {net_name[('pin', pin)]}")
for number, cell in enumerate(new_cells):
    if number in cell_name:
        name = cell_name[number]
        lines.append(f"spare {name}")
    else:
        name = cell[0]
        x, y = positions[number]
        x = min(max(x, core.xMin()), core.xMax())
        y = min(max(y, core.yMin()), core.yMax())
        lines.append(f"cell {name} {cell[1]} {int(x)} {int(y)}")
    for pin, key in list(cell[2].items()) + list(cell[3].items()):
        lines.append(f"connect {name} {pin} {net_name[key]}")
for sink, key in connections:
    inst, pin = sink.rsplit("/", 1)
    if sink.startswith("port:"):
        sys.exit(f"cone_patch: FAIL, output port {sink[5:]} changed, which this patch cannot rewire")
    if inst in inst_of:
        lines.append(f"connect {inst_of[inst].getName()} {pin} {net_name[key]}")
    elif inst in new_flops:
        lines.append(f"connect {escaped(inst)} {pin} {net_name[key]}")
for (name, pin), key in sorted(rewires.items()):
    lines.append(f"connect {inst_of[name].getName()} {pin} {net_name[key]}")
lines += [f"remove {inst_of[name].getName()}" for name in removed]
with open(arguments.patch, "w") as file:
    file.write("".join(line + "\n" for line in lines))
with open(arguments.report, "a") as report:
    report.write(f"spares_used {len(taken)}\ncells_new {len(new_cells) - len(taken) + len(new_flops)}\n")
print(f"cone_patch: {len(lines)} patch lines written to {arguments.patch}")
