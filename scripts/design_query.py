# Netlist queries on OpenDB

import re


def ports(block):
    """Ports by their plain name, without the escapes of a bit-blasted bus"""
    return {bterm.getName().replace("\\", ""): bterm for bterm in block.getBTerms()}


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_constant(net):
    """A net that a tie cell drives, or that nothing drives"""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getMaster().getName().startswith("TIE")
    return not net.getBTerms()


def timed_inputs(inst):
    """A macro's inputs that carry data, leaving out clocks and constants"""
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet()
            and not iterm.getMTerm().getName().endswith("clk")
            and not is_constant(iterm.getNet())]


def is_buffer(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def source_port(net, through_clock_gates=False, depth=0):
    """The port behind a net, through buffers and inverters, and through
    clock gates when asked"""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        return bterm.getName().replace("\\", "")
    output = driver(net)
    if output is None:
        return None
    inst = output.getInst()
    if through_clock_gates and inst.getMaster().getName().startswith("ICG"):
        return source_port(inst.findITerm("CLK").getNet(), through_clock_gates, depth + 1)
    if is_buffer(inst):
        return source_port(inst.findITerm("A").getNet(), through_clock_gates, depth + 1)
    return None


def clock_source(net):
    return source_port(net, through_clock_gates=True)


def center(inst, dbu):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu
