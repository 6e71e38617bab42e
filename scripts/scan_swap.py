# Scan flop swap

import os
import re

import odb
from openroad import Design, Tech

from design_query import is_buffer

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT_ODB"])
block = design.getBlock()
database = block.getDataBase()

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def is_async_flop(inst):
    return any(mterm.getName() in ("SETN", "RESETN") for mterm in inst.getMaster().getMTerms())


def flops_fed_by(inst):
    """Flops whose D input is this instance's output, through buffers and inverters"""
    found, pending, seen = set(), [inst], set()
    while pending:
        driver = pending.pop()
        for iterm in driver.getITerms():
            if not iterm.isOutputSignal() or not iterm.getNet():
                continue
            for load in iterm.getNet().getITerms():
                other = load.getInst()
                if other.getName() in seen or not load.isInputSignal():
                    continue
                seen.add(other.getName())
                if is_buffer(other):
                    pending.append(other)
                elif load.getMTerm().getName() == "D":
                    found.add(other)
    return found


# Leave out the two stages behind each asynchronous capture flop, which
# form the reset synchronizers
excluded = set()
frontier = [inst for inst in block.getInsts() if is_async_flop(inst)]
for stage in range(2):
    frontier = [flop for inst in frontier for flop in flops_fed_by(inst)]
    excluded.update(flop.getName() for flop in frontier)
for name in sorted(excluded):
    print(f"scan: {name} is a reset synchronizer stage and stays unscanned")

scan_enable = block.findNet("scan_en")
if scan_enable is None:
    raise SystemExit("scan: no scan_en net")

# Swap every other flop for its scan twin, shift enable on scan_en
swapped = 0
for inst in list(block.getInsts()):
    found = FLOP.match(inst.getMaster().getName())
    if inst.getName() in excluded or is_async_flop(inst):
        continue
    if not found:
        if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName()):
            raise SystemExit(f"scan: {inst.getName()} ({inst.getMaster().getName()}) has no scan twin")
        continue
    twin = database.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
    if twin is None:
        raise SystemExit(f"scan: {inst.getName()} has no scan twin")

    # Build the twin under the flop's name, since the pin lists differ and
    # swapMaster refuses them
    name = inst.getName()
    scan_flop = odb.dbInst_create(block, twin, name + "_scan")
    for iterm in inst.getITerms():
        if iterm.getNet():
            scan_flop.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
    odb.dbInst_destroy(inst)
    scan_flop.rename(name)
    scan_flop.findITerm("SE").connect(scan_enable)
    swapped += 1

captures = sum(1 for inst in block.getInsts() if is_async_flop(inst))
flops = swapped + len(excluded) + captures
print(f"scan: {swapped} of {flops} flops swapped to SDFH, {len(excluded) + captures} in reset synchronizers"
      f" ({100.0 * swapped / max(flops, 1):.1f}% scanned)")

design.writeDb(os.environ["OUTPUT_ODB"])
