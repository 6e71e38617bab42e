# Scan chain stitching

import os

import odb
from openroad import Design, Tech

from design_query import center, clock_source, driver, is_buffer, ports as port_map

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_ODB"])
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
ports = port_map(block)

# Place roughly, to order every chain by location
design.evalTclString(f"global_placement -density {os.environ['PLACE_DENSITY']}")


def data_source(net, depth=0):
    """The flop behind a data net, through buffers and inverters"""
    output = driver(net) if net else None
    if output is None or depth > 16:
        return None
    inst = output.getInst()
    if is_buffer(inst):
        return data_source(inst.findITerm("A").getNet(), depth + 1)
    return inst if inst.findITerm("CLK") else None


def position(inst):
    return center(inst, dbu)


def constant_drivers(net):
    """The buffers and the tie cell behind a net that the RTL ties off, or None"""
    found = []
    output = driver(net) if net else None
    while output is not None:
        inst = output.getInst()
        found.append(inst)
        master = inst.getMaster().getName()
        if master.startswith("TIE"):
            return found
        if not master.startswith("BUF"):
            return None
        output = driver(inst.findITerm("A").getNet())
    return found


def remove_unloaded(insts):
    for inst in insts:
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        if all(len([load for load in net.getITerms() if load.isInputSignal()]) == 0 and not net.getBTerms()
               for net in outputs):
            odb.dbInst_destroy(inst)
            for net in outputs:
                if not net.getITerms():
                    odb.dbNet_destroy(net)


flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
domains = {}
for flop in flops:
    source = clock_source(flop.findITerm("CLK").getNet())
    if source is None:
        raise SystemExit(f"scan: no clock port found behind {flop.getName()}")
    domains.setdefault(source, []).append(flop)
for source, members in sorted(domains.items()):
    print(f"scan: {len(members)} scan flops on {source}")

# A first synchronizer stage takes its data from a flop of another clock
domain_of = {flop.getName(): source for source, members in domains.items() for flop in members}


def is_first_stage(flop):
    source = data_source(flop.findITerm("D").getNet())
    return source is not None and source.getName() in domain_of \
        and domain_of[source.getName()] != domain_of[flop.getName()]


# Keep the ports of chains that the RTL already routes through partitions
chain_clocks = os.environ["CHAIN_CLOCKS"].split()
free = {}
for chain, clock in enumerate(chain_clocks):
    scan_out = ports[f"scan_out[{chain}]"]
    if constant_drivers(scan_out.getNet()) is not None:
        free.setdefault(clock, []).append(chain)
    else:
        print(f"scan: chain {chain} already runs through {driver(scan_out.getNet()).getInst().getName()}")

band = float(os.environ["SCAN_BAND"])
buffer_master = database.findMaster(os.environ["SCAN_BUFFER"])
for clock, members in sorted(domains.items()):
    chains = free.get(clock)
    if not chains:
        raise SystemExit(f"scan: no free chain for the flops on {clock}")

    # Split the domain into equal groups from west to east, one a chain
    members.sort(key=lambda flop: position(flop)[0])
    size = -(-len(members) // len(chains))
    for number, chain in enumerate(chains):
        group = members[number * size:(number + 1) * size]
        scan_in = ports[f"scan_in[{chain}]"]
        scan_out = ports[f"scan_out[{chain}]"]
        start_y = scan_in.getBBox().yMin() / dbu

        # Walk bands of rows from the scan input's side, alternating
        # direction, and start the first band at the input's end
        start_x = scan_in.getBBox().xMin() / dbu
        xs = [position(flop)[0] for flop in group]
        first = 1 if abs(start_x - min(xs)) <= abs(start_x - max(xs)) else -1

        def order(flop):
            x, y = position(flop)
            row = int(abs(y - start_y) // band)
            return row, first * x if row % 2 == 0 else -first * x
        group.sort(key=order)

        # Never end a chain on the first stage of a synchronizer
        for last in range(len(group) - 1, -1, -1):
            if not is_first_stage(group[last]):
                group.append(group.pop(last))
                break

        # Connect scan_in, each QN to the next SI, and the last QN to scan_out
        if scan_in.getNet() is None:
            scan_in.connect(odb.dbNet_create(block, f"scan_in_{chain}"))
        previous = scan_in.getNet()
        for flop in group:
            flop.findITerm("SI").connect(previous)
            output = flop.findITerm("QN")
            if output.getNet() is None:
                net = odb.dbNet_create(block, f"{flop.getName()}_scan_qn")
                output.connect(net)
            previous = output.getNet()
        tied = constant_drivers(scan_out.getNet())
        if tied:
            driver(scan_out.getNet()).disconnect()
            remove_unloaded(tied)
        buffer = odb.dbInst_create(block, buffer_master, f"scan_out_{chain}_buffer")
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(scan_out.getNet())
        x, y = position(group[-1])
        buffer.setLocation(int(x * dbu), int(y * dbu))
        buffer.setPlacementStatus("PLACED")
        length = sum(abs(position(a)[0] - position(b)[0]) + abs(position(a)[1] - position(b)[1])
                     for a, b in zip(group, group[1:]))
        print(f"scan: chain {chain} on {clock}: {len(group)} flops, {group[0].getName()} to"
              f" {group[-1].getName()}, {length:.0f} um between flops")

design.evalTclString("global_connect")
design.writeDb(os.environ["OUTPUT_ODB"])
