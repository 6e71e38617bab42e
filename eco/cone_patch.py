# Class terms at the compare points of a routed level

import argparse
import fnmatch
import functools
import gzip
import hashlib
import itertools
import json
import operator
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
parser.add_argument("--majority", default="MAJx2_ASAP7_75t_R")
parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R")
parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R")
parser.add_argument("--mux2", default="AO22x1_ASAP7_75t_R")
parser.add_argument("--xor-gate", default="XOR2x2_ASAP7_75t_R")
parser.add_argument("--cell-pattern", default="_ASAP7_75t_R", help="threshold of new cells")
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
        self.inputs = []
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
                if re.search(r"direction\s*:\s*input", pin_body):
                    cell.inputs.append(pin)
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


def simulate(netlist, library):
    values = dict(netlist.constants)
    for net, leaf in netlist.leaves.items():
        values[net] = leaf_value(leaf)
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
    unsolved = [netlist.gates[number][0] for number, count in waiting.items() if count > 0]
    if unsolved:
        sys.exit(f"cone_patch: {len(unsolved)} gates in a loop or behind an undriven net, such as {unsolved[:3]}")
    return values


# Read both sides
# Besides the cells of both netlists, the small gates that a rebuilt term
# may use are read.
SMALL_GATES = ["AND2x2", "OR2x2", "NAND2x1", "NOR2x1", "AND3x1", "OR3x1", "AO21x1", "OA21x2", "AOI21x1", "OAI21x1",
               "XOR2x2", "XNOR2x2", "INVx1", "BUFx2"]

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
masters |= {f"{kind}{arguments.cell_pattern}" for kind in SMALL_GATES}
masters |= {arguments.inverter, arguments.majority, arguments.and_gate, arguments.or_gate, arguments.mux2,
            arguments.and_gate.replace("2x2", "3x1"), arguments.or_gate.replace("2x2", "3x1"),
            arguments.xor_gate, arguments.xor_gate.replace("XOR", "XNOR")}
library = read_liberty(arguments.liberty, masters)
print(f"cone_patch: functions of {len(library)} cells read")

patched = load_json(arguments.patched, arguments.top, library)
frozen = load_odb(block, library) if block else load_json(arguments.frozen, arguments.top, library)
print(f"cone_patch: patched netlist {len(patched.gates)} gates, {len(patched.sinks)} sinks;"
      f" frozen {len(frozen.gates)} gates, {len(frozen.sinks)} sinks")
patched_values = simulate(patched, library)
frozen_values = simulate(frozen, library)
frozen_gate = {gate[0]: gate for gate in frozen.gates}

# Leave out the scan outputs
# They are tied low in the netlist and fed by the chains in the database.
for netlist in (patched, frozen):
    for sink in [sink for sink in netlist.sinks if fnmatch.fnmatchcase(sink, f"port:{arguments.scan_ports}")]:
        del netlist.sinks[sink]

# Sort the sinks into changed, new and dropped
changed, added, dropped = [], [], []
for sink, net in sorted(patched.sinks.items()):
    if sink not in frozen.sinks:
        added.append(sink)
    elif patched_values[net] != frozen_values[frozen.sinks[sink]]:
        changed.append(sink)
dropped = [sink for sink in sorted(frozen.sinks) if sink not in patched.sinks and not sink.startswith("port:")]
unknown = [sink for sink in added if not FLOP_TWIN.match(patched.sink_cells[sink]) and patched.sink_cells[sink] != "port"]
if dropped or unknown:
    sys.exit(f"cone_patch: FAIL, sinks only in the frozen netlist {dropped[:5]}, new sinks that are not flops {unknown[:5]}")
print(f"cone_patch: {len(changed)} sinks changed, {len(added)} new")


# Register values, by the register's RTL name
def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance)


register_nets = {}
for netlist in (frozen, patched):
    for net, leaf in netlist.leaves.items():
        if leaf.endswith("/QN"):
            register_nets.setdefault(register_name(leaf[:-3]), (netlist, net))
new_flops = sorted(sink.rsplit("/", 1)[0] for sink in added if not sink.startswith("port:"))


def register(name):
    if name not in register_nets:
        sys.exit(f"cone_patch: FAIL, no register {name}")
    netlist, net = register_nets[name]
    values = frozen_values if netlist is frozen else patched_values
    return ~values[net] & MASK


# Age compares on words of vectors
def any_of(words):
    result = 0
    for word in words:
        result |= word
    return result


def borrow_out(minuend, subtrahend):
    borrow = 0
    for high, low in zip(minuend, subtrahend):
        borrow = (~high & low | ~(high ^ low) & borrow) & MASK
    return borrow


def is_older(later, earlier):
    distance = []
    borrow = 0
    for high, low in zip(earlier, later):
        distance.append(high ^ low ^ borrow)
        borrow = (~high & low | ~(high ^ low) & borrow) & MASK
    return any_of(distance) & ~distance[-1] & MASK


def select(choice, options):
    """Word of options[choice], choice a list of select bit words"""
    result = 0
    for number, option in enumerate(options):
        match = MASK
        for bit, word in enumerate(choice):
            match &= word if number >> bit & 1 else ~word & MASK
        result |= match & option
    return result


# Compares of each level: name, older word, class words of both sides and
# their timestamps
# The older word is true when the first side goes first on age alone. A
# class bit that only a mux of registers gives is noted in recipes, to be
# built if the frozen netlist lacks it.
TIMESTAMP_BITS = 12
recipes = {}
PAIRS = [(1, 0), (3, 2), (2, 0), (3, 0), (2, 1), (3, 1)]


def timestamp(name, first):
    return [register(f"{name}[{first + bit}]") for bit in range(TIMESTAMP_BITS)]


def group_compares(label, nodes, pairs=PAIRS):
    return [(f"{label} older_{later}_{earlier}", is_older(nodes[later][0], nodes[earlier][0]),
             nodes[later][1], nodes[earlier][1], nodes[later][0] + nodes[earlier][0]) for later, earlier in pairs]


def bank_compares():
    compares = []
    for group in range(8):
        nodes = [(timestamp(f"u_table.slot[{4 * group + leaf}].timestamp", 0),
                  register(f"u_table.slot[{4 * group + leaf}].priority_bit")) for leaf in range(4)]
        compares += group_compares(f"leaf_group[{group}]", nodes)
    for link in range(8):
        for group in range(2):
            nodes = []
            for leaf in range(4):
                node = link * 8 + 4 * group + leaf
                nodes.append((timestamp("u_tree.stage1_timestamp", node * TIMESTAMP_BITS),
                              register(f"u_tree.stage1_priority[{node}]")))
            compares += group_compares(f"stage1_tree[{link}].stage1_group[{group}]", nodes)

    # The last group takes the requested link's two stage 2 nodes, and its
    # other two inputs are tied off as invalid, so only one compare counts.
    link = [register(f"candidate_link_q[{bit}]") for bit in range(3)]
    nodes = []
    for leaf in range(2):
        stamps = [timestamp("u_tree.stage2_timestamp", (number * 2 + leaf) * TIMESTAMP_BITS) for number in range(8)]
        classes = [register(f"u_tree.stage2_priority[{number * 2 + leaf}]") for number in range(8)]
        recipes[select(link, classes)] = (link, classes)
        nodes.append(([select(link, [stamp[bit] for stamp in stamps]) for bit in range(TIMESTAMP_BITS)],
                      select(link, classes)))
    compares += group_compares("last", nodes, [(1, 0)])
    return compares


def merge_compares():
    compares = []
    low_bits = TIMESTAMP_BITS - 1
    stamps = [timestamp("u_merge.merge_timestamp", bank * TIMESTAMP_BITS) for bank in range(8)]
    classes = [register(f"u_merge.merge_priority[{bank}]") for bank in range(8)]
    for first in range(8):
        for second in range(first + 1, 8):
            a, b = stamps[first], stamps[second]
            same_half = ~(a[low_bits] ^ b[low_bits]) & MASK
            not_above = ~borrow_out(b[:low_bits], a[:low_bits]) & MASK
            not_below = ~borrow_out(a[:low_bits], b[:low_bits]) & MASK
            lower_first = same_half & not_above | ~same_half & not_below & MASK
            compares.append((f"u_merge.lower_first[{first}][{second}]", lower_first, classes[first], classes[second],
                             a + b))
    return compares


compares = {"sbs_bank": bank_compares, "sbs": merge_compares}[arguments.top]()
print(f"cone_patch: {len(compares)} pair compares to find")

# Frozen nets by value
# Nets of spare cells and clock nets are left out, since a spare's output is
# constant and would stand in for a tie.
by_value = defaultdict(list)
for net, value in frozen_values.items():
    if net in frozen.constants or (net in frozen.driver and frozen.driver[net][0].startswith("spare_")):
        continue
    if block is not None and frozen.nets[net].getSigType() == "CLOCK":
        continue
    by_value[value].append(net)
frozen_readers = defaultdict(list)
for gate in frozen.gates:
    for pin, net in gate[2].items():
        frozen_readers[net].append((gate[0], pin))
for sink, net in frozen.anchors.items():
    if not sink.startswith("port:"):
        frozen_readers[net].append(tuple(sink.rsplit("/", 1)))


# Sources of the class terms: a frozen net of that value, an inverter on
# one, or a new flop
new_cells, new_nets = [], []
sources = {}
new_flop_value = {}
for name in new_flops:
    net = next(net for net, leaf in patched.leaves.items() if leaf == f"{name}/QN")
    new_flop_value[patched_values[net]] = ("flop", name)


def new_net():
    name = f"eco_net_{len(new_nets)}"
    new_nets.append(name)
    return ("new", name)


def add_cell(master, inputs, pin="Y"):
    output = new_net()
    new_cells.append([f"eco_cell_{len(new_cells)}", master, inputs, {pin: output}])
    return output


def present(value):
    return value in sources or bool(by_value.get(value)) or value in new_flop_value


def known(value):
    return present(value) or value in recipes


def source(value, inverted_allowed=True):
    if value in sources:
        return sources[value]
    if by_value.get(value):
        result = ("old", by_value[value][0])
    elif value in new_flop_value:
        result = new_flop_value[value]
    elif value in recipes:
        result = build_mux(*recipes[value])
        if result is None:
            return None
    elif inverted_allowed and known(~value & MASK):
        result = add_cell(arguments.inverter, {"A": source(~value & MASK, False)})
    else:
        return None
    sources[value] = result
    return result


# Build a class bit that a register mux gives
# The mux is split one select bit at a time, in the order that reuses the
# most frozen sub-muxes, and each split is one AO22.
def permuted(choice, options, order):
    reordered = []
    for number in range(len(options)):
        original = sum(((number >> position) & 1) << bit for position, bit in enumerate(order))
        reordered.append(options[original])
    return [choice[bit] for bit in order], reordered


def mux_cost(choice, options):
    value = select(choice, options)
    if present(value) or present(~value & MASK):
        return 0
    if len(choice) == 0:
        return None
    half = len(options) // 2
    low, high = mux_cost(choice[:-1], options[:half]), mux_cost(choice[:-1], options[half:])
    if low is None or high is None or not present(choice[-1]) or not present(~choice[-1] & MASK):
        return None
    return low + high + 1


def mux_net(choice, options):
    value = select(choice, options)
    if present(value) or present(~value & MASK):
        return source(value)
    half = len(options) // 2
    low, high = mux_net(choice[:-1], options[:half]), mux_net(choice[:-1], options[half:])
    result = add_cell(arguments.mux2, {"A1": source(choice[-1]), "A2": high,
                                       "B1": source(~choice[-1] & MASK), "B2": low})
    sources[value] = result
    return result


def build_mux(choice, options):
    plans = []
    for order in itertools.permutations(range(len(choice))):
        ordered_choice, ordered_options = permuted(choice, options, order)
        cost = mux_cost(ordered_choice, ordered_options)
        if cost is not None:
            plans.append((cost, order))
    if not plans:
        return None
    return mux_net(*permuted(choice, options, min(plans)[1]))


# Find each compare's result in the frozen netlist, or its inverse
# A root is a net of either value whose driver reads neither. Buffers and
# inverters behind a root carry the patched value once the root is fixed.
found = []
root_owner = {}
for label, older, first_class, second_class, stamps in compares:
    direct = set(by_value.get(older, []))
    inverse = set(by_value.get(~older & MASK, []))
    either = direct | inverse
    roots = []
    for net in sorted(either):
        driver = frozen.driver.get(net)
        if driver and driver[0] in frozen_gate and not set(frozen_gate[driver[0]][2].values()) & either:
            roots.append(net)
    for net in roots:
        if net in root_owner:
            sys.exit(f"cone_patch: FAIL, {label} and {root_owner[net]} share the net {net}")
        root_owner[net] = label
    found.append([label, older, first_class, second_class, [(net, net in direct) for net in roots], {}, either, stamps])

# Find the gates that took a compare's last AND or OR into their own
# Such a gate reads the compare's operands on two or three pins and depends
# on them only through that AND or OR, so that those pins can all be given
# the patched compare instead. This is tested on the vectors. A match that
# includes the compare's own net is a reader of that net and is left out.
OPERATIONS = {"and": lambda words: functools.reduce(operator.and_, words),
              "or": lambda words: functools.reduce(operator.or_, words)}
wanted = {}
for number, entry in enumerate(found):
    wanted[entry[1]] = (number, False)
    wanted[~entry[1] & MASK] = (number, True)
# A gate may match on a subset of the pins that carry the compare, so the
# largest match of each gate is kept.
matches = {}
for name, master, inputs, outputs in frozen.gates:
    if any(frozen_values[net] in wanted for net in outputs.values()):
        continue
    pins = sorted(inputs)
    for size in (2, 3):
        for chosen in itertools.combinations(pins, size):
            words = [frozen_values[inputs[pin]] for pin in chosen]
            for operation, function in OPERATIONS.items():
                value = function(words)
                if value not in wanted:
                    continue
                number, inverse = wanted[value]
                if any(inputs[pin] in found[number][6] for pin in chosen):
                    continue
                values = {pin: frozen_values[net] for pin, net in inputs.items()}
                values.update({pin: value for pin in chosen})
                cell = library[master]
                if any(cell.functions[pin](values, MASK) != frozen_values[net] for pin, net in outputs.items()):
                    continue
                operands = (operation, tuple(sorted(inputs[pin] for pin in chosen)))
                best = matches.get((number, name))
                if best is None or len(chosen) > len(best[1]):
                    matches[(number, name)] = ((operands, inverse), chosen)
for (number, name), (key, chosen) in sorted(matches.items()):
    found[number][5].setdefault(key, []).append((name, chosen))


# Find the gates that take a compare in deeper still
# Such a gate's output is fixed on every vector by the compare and at most
# three of its own pins. A taker may read another one, which is harmless:
# where the classes match, its inputs keep their frozen values, and where
# they differ, its output is rebuilt from the class bit and those pins.
def fixed_by(output, older, words):
    table = {}
    for combination in itertools.product((0, 1), repeat=len(words) + 1):
        mask = MASK
        for bit, word in zip(combination, [older] + words):
            mask &= word if bit else ~word & MASK
        if mask == 0:
            continue
        part = output & mask
        if part not in (0, mask):
            return None
        table[combination] = 1 if part else 0
    if not any(table.get((0,) + rest) != table.get((1,) + rest) and (0,) + rest in table and (1,) + rest in table
               for rest in itertools.product((0, 1), repeat=len(words))):
        return None
    return table


def fanout(net):
    gates = set()
    stack = [net]
    while stack:
        for name, pin in frozen_readers.get(stack.pop(), []):
            if name in frozen_gate and name not in gates:
                gates.add(name)
                stack.extend(frozen_gate[name][3].values())
    return gates


def deep_takers(older, stamps):
    region = None
    for word in stamps:
        nets = by_value.get(word, []) + by_value.get(~word & MASK, [])
        if nets:
            reach = set().union(*(fanout(net) for net in nets))
            region = reach if region is None else region & reach
    takers = {}
    for name, master, inputs, outputs in frozen.gates:
        if len(outputs) != 1 or (region is not None and name not in region):
            continue
        output = frozen_values[list(outputs.values())[0]]
        for size in (0, 1, 2, 3):
            for kept in itertools.combinations(sorted(inputs), size):
                table = fixed_by(output, older, [frozen_values[inputs[pin]] for pin in kept])
                if table is not None:
                    takers[name] = (kept, table)
                    break
            if name in takers:
                break
    return takers


for entry in found:
    stamps = entry.pop()
    entry.append({})
    if not entry[4] and not entry[5]:
        entry[7] = deep_takers(entry[1], stamps)
absorbed = sum(1 for entry in found if entry[5])
deep = sum(1 for entry in found if entry[7])
missing = [entry[0] for entry in found if not entry[4] and not entry[5] and not entry[7]]
print(f"cone_patch: {sum(1 for entry in found if entry[4])} compares have a net of their own,"
      f" {absorbed} are taken into other gates, {deep} deeper, {len(missing)} found in no way")
for label in missing:
    print(f"cone_patch: no net or gate of {label}")
if missing:
    sys.exit(f"cone_patch: FAIL, {len(missing)} compares not found in the frozen netlist")


# Find a cell that gives a word from the given words or their inverses
# Literals that need a new inverter are tried last.
def cell_for(target, words):
    literals = []
    for word in words:
        options = [(0 if present(word) else 1, word)]
        options.append((0 if present(~word & MASK) else 1, ~word & MASK))
        literals.append(options)
    for cost, chosen in sorted((sum(option[0] for option in combination), [option[1] for option in combination])
                               for combination in itertools.product(*literals)):
        for master, cell in sorted(library.items()):
            if len(cell.functions) != 1 or arguments.cell_pattern not in master or len(cell.inputs) != len(chosen):
                continue
            function = list(cell.functions.values())[0]
            for order in itertools.permutations(range(len(chosen))):
                if function({pin: chosen[number] for pin, number in zip(cell.inputs, order)}, MASK) == target:
                    return master, {pin: source(chosen[number]) for pin, number in zip(cell.inputs, order)}, \
                        list(cell.functions)[0]
    return None


# Insert the class terms after each compare
# ahead = (pa & !pb) | ((pa ~^ pb) & older) is the majority of pa, !pb and
# older, and majority is self-dual, so an inverted compare takes !pa and pb.
rewires = {}
majorities = 0


def class_term(label, first_class, second_class, compare, direct):
    global majorities
    first = source(first_class if direct else ~first_class & MASK)
    second = source(~second_class & MASK if direct else second_class)
    if first is None or second is None:
        sys.exit(f"cone_patch: FAIL, no source of the class bits of {label}")
    majorities += 1
    return add_cell(arguments.majority, {"A": first, "B": second, "C": compare})


def move(reader, net):
    if reader in rewires:
        sys.exit(f"cone_patch: FAIL, pin {reader[0]}/{reader[1]} is moved twice")
    rewires[reader] = net


rebuilt = 0
deep_gates = []
for label, older, first_class, second_class, roots, takers, either, entry_deep in found:
    for net, direct in roots:
        output = class_term(label, first_class, second_class, ("old", net), direct)
        for reader in frozen_readers[net]:
            move(reader, output)

    # Rebuild the taken AND or OR once for each set of operands
    for ((operation, operands), inverse), gates in sorted(takers.items()):
        gate = arguments.and_gate if operation == "and" else arguments.or_gate
        if len(operands) == 3:
            gate = gate.replace("2x2", "3x1")
        compare = add_cell(gate, {pin: ("old", net) for pin, net in zip("ABC", operands)})
        rebuilt += 1
        output = class_term(label, first_class, second_class, compare, not inverse)
        for name, chosen in gates:
            for pin in chosen:
                move((name, pin), output)

    # Choose between a deep taker's own output and its function with the
    # first class bit in place of the compare
    if not entry_deep:
        continue
    differ = add_cell(arguments.xor_gate, {"A": source(first_class), "B": source(second_class)})
    agree = add_cell(arguments.xor_gate.replace("XOR", "XNOR"), {"A": source(first_class), "B": source(second_class)})
    for name, (kept, table) in sorted(entry_deep.items()):
        inputs = frozen_gate[name][2]
        target = 0
        for combination, bit in table.items():
            if not bit:
                continue
            mask = MASK
            for value, word in zip(combination, [first_class] + [frozen_values[inputs[pin]] for pin in kept]):
                mask &= word if value else ~word & MASK
            target |= mask
        output = list(frozen_gate[name][3].values())[0]
        if not kept:
            replacement = source(target)
            if replacement is None:
                sys.exit(f"cone_patch: FAIL, no source of the class side of {name} for {label}")
        else:
            choice = cell_for(target, [first_class] + [frozen_values[inputs[pin]] for pin in kept])
            if choice is None:
                sys.exit(f"cone_patch: FAIL, no cell gives the class side of {name} for {label}")
            replacement = add_cell(choice[0], choice[1], choice[2])
        chosen = add_cell(arguments.mux2, {"A1": differ, "A2": replacement, "B1": agree, "B2": ("old", output)})
        deep_gates.append(name)
        for reader in frozen_readers[output]:
            move(reader, chosen)
print(f"cone_patch: {majorities} majority gates, {rebuilt} rebuilt compares and {len(deep_gates)} deep takers"
      f" patched, {len(new_cells)} cells in all, {len(rewires)} pins moved")


# Build a word from the given words with one new cell
def gate_for(target, words):
    choice = cell_for(target, words)
    if choice is None:
        sys.exit("cone_patch: FAIL, no cell gives a fallback term")
    output = add_cell(choice[0], choice[1], choice[2])
    sources[target] = output
    return output


def first_of(words):
    result, none = [], MASK
    for word in words:
        result.append(word & none)
        none &= ~word & MASK
    return result


# Mask the merge's fallback with the valid class-1 banks
# The lowest-bank encoder's outputs are kept. Each is replaced by the
# lowest valid class-1 bank when there is one: lowest' = first1 | (!any1 &
# lowest), where first1 marks the lowest valid class-1 bank.
fallback_cells = 0
if arguments.top == "sbs":
    before = len(new_cells)
    valid = [register(f"u_merge.merge_valid[{bank}]") for bank in range(8)]
    classes = [register(f"u_merge.merge_priority[{bank}]") for bank in range(8)]
    lowest = first_of(valid)
    masked = [valid[bank] & classes[bank] for bank in range(8)]
    for bank in range(8):
        gate_for(masked[bank], [valid[bank], classes[bank]])
    below = [masked[0]]
    for bank in range(1, 8):
        word = below[-1] | masked[bank]
        if not present(word):
            gate_for(word, [below[-1], masked[bank]])
        below.append(word)
    any_class = below[-1]
    first_class_bank = first_of(masked)
    for bank in range(1, 8):
        gate_for(first_class_bank[bank], [masked[bank], below[bank - 1]])
    for bank in range(8):
        patched_lowest = first_class_bank[bank] | ~any_class & lowest[bank] & MASK
        either = set(by_value.get(lowest[bank], [])) | set(by_value.get(~lowest[bank] & MASK, []))
        roots = [net for net in sorted(either) if frozen.driver.get(net, ("", ""))[0] in frozen_gate
                 and not set(frozen_gate[frozen.driver[net][0]][2].values()) & either]
        if not roots:
            # Lowest bank 0 is its valid register itself, so the readers of
            # that register which also read a slot of that bank take the
            # patched term instead.
            region = set()
            for bit in range(8):
                for net in by_value.get(register(f"u_merge.merge_slot[{bank * 8 + bit}]"), []) \
                        + by_value.get(~register(f"u_merge.merge_slot[{bank * 8 + bit}]") & MASK, []):
                    region |= fanout(net)
            readers = [(reader, frozen_values[net]) for net in sorted(either) for reader in frozen_readers[net]
                       if reader[0] in region]
            if not readers:
                sys.exit(f"cone_patch: FAIL, no reader of the merge's lowest[{bank}]")
            for reader, value in readers:
                target = patched_lowest if value == lowest[bank] else ~patched_lowest & MASK
                output = sources[target] if target in sources else \
                    gate_for(target, [valid[bank], classes[bank], any_class])
                move(reader, output)
        for net in roots:
            target = patched_lowest if frozen_values[net] == lowest[bank] else ~patched_lowest & MASK
            output = gate_for(target, [any_class, frozen_values[net], first_class_bank[bank]])
            for reader in frozen_readers[net]:
                move(reader, output)
    fallback_cells = len(new_cells) - before
    print(f"cone_patch: {fallback_cells} cells mask the merge's fallback")

# Feed the new flops
# A new flop takes a frozen net of its input's value, or the open pin that
# the patched netlist reads.
connections = []
open_pins = set()
for sink in added:
    if sink.startswith("port:"):
        sys.exit(f"cone_patch: FAIL, new output port {sink[5:]}")
    net = patched.sinks[sink]
    value = patched_values[net]
    if by_value.get(value):
        connections.append((sink, ("old", by_value[value][0])))
    elif net in patched.leaves and not FLOP_TWIN.match(patched.masters.get(patched.leaves[net].rsplit("/", 1)[0], "")):
        connections.append((sink, ("pin", patched.leaves[net])))
        open_pins.add(patched.leaves[net])
    else:
        sys.exit(f"cone_patch: FAIL, no source for the new flop input {sink}")

# Build the patched database as a netlist and check every sink
# Each sink is compared with the patched netlist on the same vectors.
edited = Netlist()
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
sink_key = {}
for sink, net in frozen.sinks.items():
    sink_key[sink] = rewires.get(tuple(sink.rsplit("/", 1)), ("old", net)) if not sink.startswith("port:") \
        else ("old", net)
sink_key.update(dict(connections))
edited_values = simulate(edited, library)
wrong = [sink for sink, net in patched.sinks.items() if edited_values[sink_key[sink]] != patched_values[net]]
if wrong:
    sys.exit(f"cone_patch: FAIL, {len(wrong)} sinks differ from the patched netlist after the patch, such as {wrong[:5]}")
print(f"cone_patch: all {len(patched.sinks)} sinks of the patched database match the patched netlist"
      f" on {WIDTH} vectors")

# Report the patch
changed_buses = Counter(bus_of(sink)[0] for sink in changed)
lines = [f"sinks_changed {len(changed)}", f"sinks_added {len(added)}", f"compares {len(found)}",
         f"compares_with_net {sum(1 for entry in found if entry[4])}",
         f"compares_taken_into_gates {absorbed}", f"majority_gates {majorities}", f"compares_rebuilt {rebuilt}",
         f"inverters {sum(1 for cell in new_cells if cell[1] == arguments.inverter)}",
         f"deep_takers {len(deep_gates)}", f"fallback_cells {fallback_cells}", f"flops_added {len(new_flops)}",
         f"pins_rewired {len(rewires)}", f"cells_removed 0", f"cells_added {len(new_cells) + len(new_flops)}"]
lines += [f"changed {bus} {count}" for bus, count in sorted(changed_buses.items())]
lines += [f"added {sink}" for sink in added]
lines += [f"new {master} {count}" for master, count in sorted(Counter(cell[1] for cell in new_cells).items())]
for line in lines[:14]:
    print(f"cone_patch: {line}")
with open(arguments.report, "w") as report:
    report.write("".join(line + "\n" for line in lines))
if block is None:
    print(f"cone_patch: preview against the frozen netlist written to {arguments.report}")
    sys.exit(0)

# Positions of the frozen cells
dbu = block.getDbUnitsPerMicron()
inst_of = {plain(inst.getName()): inst for inst in block.getInsts()}


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def mean(points):
    return sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points)


# Place each new cell at the mean of the cells on its nets
# New cells that feed each other settle over a few rounds.
driver_cell = {list(cell[3].values())[0]: number for number, cell in enumerate(new_cells)}
readers = defaultdict(list)
for (name, pin), key in rewires.items():
    readers[key].append(centre(inst_of[name]))
for number, cell in enumerate(new_cells):
    for key in cell[2].values():
        readers[key].append(number)
pin_point = {}
for pin in open_pins:
    name, port = pin.rsplit("/", 1)
    found_point, x, y = inst_of[name].findITerm(port).getAvgXY()
    pin_point[("pin", pin)] = (x, y) if found_point else centre(inst_of[name])
flop_position = {}
for sink, key in connections:
    if key[0] == "old" and key[1] in frozen.driver:
        flop_position[sink.rsplit("/", 1)[0]] = centre(inst_of[frozen.driver[key[1]][0]])
    elif key in pin_point:
        flop_position[sink.rsplit("/", 1)[0]] = pin_point[key]
positions = [None] * len(new_cells)
for round_number in range(12):
    for number, cell in enumerate(new_cells):
        points = []
        for key in cell[2].values():
            if key[0] == "old" and key[1] in frozen.driver:
                points.append(centre(inst_of[frozen.driver[key[1]][0]]))
            elif key in driver_cell and positions[driver_cell[key]]:
                points.append(positions[driver_cell[key]])
            elif key[0] == "flop" and key[1] in flop_position:
                points.append(flop_position[key[1]])
        for reader in readers.get(list(cell[3].values())[0], []):
            if isinstance(reader, int):
                if positions[reader]:
                    points.append(positions[reader])
            else:
                points.append(reader)
        if points:
            positions[number] = mean(points)
unplaced = [cell[0] for number, cell in enumerate(new_cells) if positions[number] is None]
if unplaced or len(flop_position) != len(new_flops):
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

# Name the nets of the new flops and open pins
net_name = {}
for key in {key for cell in new_cells for key in cell[2].values()} | {key for _, key in connections} \
        | set(rewires.values()):
    if key[0] == "old":
        net_name[key] = frozen.nets[key[1]].getName()
    elif key[0] == "new":
        net_name[key] = key[1]
extra_nets = []
for key in [("flop", name) for name in new_flops] + [("pin", pin) for pin in sorted(open_pins)]:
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

# Write the patch: nets, flops, cells, then the moved pins
lines = [f"net {name}" for name in new_nets + extra_nets] + patch
for pin in sorted(open_pins):
    inst, port = pin.rsplit("/", 1)
    lines.append(f"connect {inst_of[inst].getName()} {port} {net_name[('pin', pin)]}")
for number, cell in enumerate(new_cells):
    if number in cell_name:
        name = cell_name[number]
        lines.append(f"spare {name}")
    else:
        name = cell[0]
        x, y = positions[number]
        core = block.getCoreArea()
        x = min(max(x, core.xMin()), core.xMax())
        y = min(max(y, core.yMin()), core.yMax())
        lines.append(f"cell {name} {cell[1]} {int(x)} {int(y)}")
    for pin, key in list(cell[2].items()) + list(cell[3].items()):
        lines.append(f"connect {name} {pin} {net_name[key]}")
for sink, key in connections:
    inst, pin = sink.rsplit("/", 1)
    lines.append(f"connect {escaped(inst)} {pin} {net_name[key]}")
for (name, pin), key in sorted(rewires.items()):
    lines.append(f"connect {inst_of[name].getName()} {pin} {net_name[key]}")
with open(arguments.patch, "w") as file:
    file.write("".join(line + "\n" for line in lines))
with open(arguments.report, "a") as report:
    report.write(f"spares_used {len(taken)}\ncells_new {len(new_cells) - len(taken) + len(new_flops)}\n")
print(f"cone_patch: {len(lines)} patch lines written to {arguments.patch}")
