# Target measurements

import argparse
import json
import math
import os
import re
import subprocess
import textwrap
from collections import Counter
from pathlib import Path

import odb

SLVT_LIMIT = 35.0
START_UTILIZATION = 52.0
CHANNEL_LIMIT = 12.0
PARTITION = "sbs_bank"
LEVELS = ("sbs_bank", "sbs")
CORNERS = ("SS", "FF")
EXCLUDED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
ROOT = Path(__file__).resolve().parent.parent
CLOCK_SCRIPT = ROOT / "flow" / "measure_targets.tcl"
NO_BUDGET = "no budget in the specification"
# Specification, Clock trees: the top's port registers within 30 ps of their
# mean arrival on the core clock
PORT_ARRIVAL_LIMIT = 30.0
PORT_ARRIVAL_BUDGET = f"within {PORT_ARRIVAL_LIMIT:.0f} ps of the mean"

# The floorplan rounds the core up to whole die steps (0.432 x 0.54 um in the
# bank), which lowers the starting figure by up to 0.7 point.
START_TOLERANCE = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=LEVELS)
parser.add_argument("database", help="final database of the level")
parser.add_argument("--start", help="database with the floorplan's core and the scan flops in place")
parser.add_argument("--spef", help="parasitics that the flow extracted from the final database")
parser.add_argument("--partition", help="final database of the partition, for the whole element")
parser.add_argument("--results", default="build/targets")
parser.add_argument("--record", help="rewrite this record from the results of every level")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--inject", choices=["slvt", "channel", "arrival"],
                    help="break the loaded design in one way, to see the measurement fail")
arguments = parser.parse_args()

level = arguments.level
results = Path(arguments.results)
results.mkdir(parents=True, exist_ok=True)
rows = []
details = {"vt": [], "excluded": {}, "whole": None, "utilization": [], "die": None, "channels": [],
           "clocks": [], "notes": []}


class NotRead(Exception):
    pass


def report(target, limit, measured, passed):
    result = "reported" if passed is None else "pass" if passed else "FAIL"
    label = {"reported": "info", "pass": "ok", "FAIL": "FAIL"}[result]
    print(f"targets: {label:4} {level} {target}: {measured}" + (f" ({limit})" if limit else ""))
    rows.append({"target": target, "limit": limit, "measured": measured, "result": result})


def read_block(path):
    if not path or not Path(path).is_file():
        raise NotRead(f"{path or 'no database given'} not found")
    print(f"targets: reading {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise NotRead(f"{path} holds no design")
    return db, db.getChip().getBlock()


def census(block):
    dbu = block.getDbUnitsPerMicron()
    count = {"cells": 0, "cell_area": 0.0, "macro_area": 0.0, "excluded": Counter(),
             "vt": Counter(), "vt_area": Counter(), "unknown": set()}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            count["macro_area"] += area
            continue
        excluded = EXCLUDED.match(name)
        if excluded:
            count["excluded"][excluded.group(1)] += 1
            continue
        vt = VT_SUFFIX.search(name)
        if vt is None:
            count["unknown"].add(name)
            continue
        count["cells"] += 1
        count["cell_area"] += area
        count["vt"][vt.group(1)] += 1
        count["vt_area"][vt.group(1)] += area
    return count


def core_area(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()
    return core.dx() * core.dy() / dbu / dbu


def run_commit():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit", False
    # The record itself does not count: the first level's measurement rewrites
    # it before the second level's is taken
    record = Path(arguments.record).as_posix() if arguments.record else None
    changed = [line for line in changed if line[3:].strip() != record]
    return commit, bool(changed)


def inject_slvt(db, block):
    count = census(block)
    wanted = math.ceil(0.40 * count["cells"]) - count["vt"]["SL"]
    swapped = 0

    # Swap LVT and RVT cells to their SLVT twins until 40% are SLVT
    for inst in block.getInsts():
        if swapped >= wanted:
            break
        name = inst.getMaster().getName()
        vt = VT_SUFFIX.search(name)
        if inst.getMaster().isBlock() or EXCLUDED.match(name) or vt is None or vt.group(1) == "SL":
            continue
        twin = db.findMaster(name[:vt.start()] + "_ASAP7_75t_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"targets: injected {swapped} cells swapped to SLVT in memory")


def inject_channel(block):
    dbu = block.getDbUnitsPerMicron()

    # Move the second partition of the north row east by half the limit
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                        key=lambda inst: (-inst.getBBox().yMin(), inst.getBBox().xMin()))
    moved = partitions[1]
    x, y = moved.getLocation()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x + int(CHANNEL_LIMIT / 2 * dbu), y)
    print(f"targets: injected {moved.getName()} moved east by {CHANNEL_LIMIT / 2:.3f} um in memory")


def measure_cells(block, partition_path):
    count = census(block)
    if count["unknown"]:
        raise NotRead(f"no threshold voltage in the names {', '.join(sorted(count['unknown'])[:5])}")
    if not count["cells"]:
        raise NotRead("no standard cells")

    # Share of each class, by count and by area
    for suffix in ("SL", "L", "R"):
        details["vt"].append({"class": VT_NAMES[suffix], "cells": count["vt"][suffix],
                              "share": 100 * count["vt"][suffix] / count["cells"],
                              "area": count["vt_area"][suffix],
                              "area_share": 100 * count["vt_area"][suffix] / count["cell_area"]})
    details["excluded"] = dict(count["excluded"])
    share = 100 * count["vt"]["SL"] / count["cells"]
    own = "of the top's own cells" if level == "sbs" else "of cells"
    report(f"SLVT share {own}", f"at most {SLVT_LIMIT:.0f}%",
           f"{share:.1f}% ({count['vt']['SL']:,} of {count['cells']:,})", share <= SLVT_LIMIT)
    if level == PARTITION:
        return

    # Add every placement of the partition for the whole element
    placements = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == PARTITION)
    try:
        _, partition_block = read_block(partition_path)
    except NotRead as error:
        report("SLVT share of the whole element", f"at most {SLVT_LIMIT:.0f}%", f"not read: {error}", False)
        return
    partition = census(partition_block)
    cells = count["cells"] + placements * partition["cells"]
    slvt = count["vt"]["SL"] + placements * partition["vt"]["SL"]
    details["whole"] = {"placements": placements, "partition_cells": partition["cells"],
                        "partition_slvt": partition["vt"]["SL"], "cells": cells, "slvt": slvt}
    report("SLVT share of the whole element", f"at most {SLVT_LIMIT:.0f}%",
           f"{100 * slvt / cells:.1f}% ({slvt:,} of {cells:,}, {placements} partitions)",
           100 * slvt / cells <= SLVT_LIMIT)


def measure_utilization(block, start_path):
    # Measure the bank at the start, on the scan-swapped netlist
    if level == PARTITION:
        try:
            _, start_block = read_block(start_path)
            start = census(start_block)
            share = 100 * (start["cell_area"] + start["macro_area"]) / core_area(start_block)
            details["utilization"].append({"database": start_path, "cells": start["cell_area"],
                                           "macros": start["macro_area"], "core": core_area(start_block),
                                           "share": share})
            report("starting utilization", f"{START_UTILIZATION:.0f}% within {START_TOLERANCE:.0f} point",
                   f"{share:.1f}% of {core_area(start_block):,.0f} um2",
                   abs(share - START_UTILIZATION) <= START_TOLERANCE)
            if core_area(start_block) != core_area(block):
                details["notes"].append("The core of the final database differs from the starting one.")
        except NotRead as error:
            report("starting utilization", f"{START_UTILIZATION:.0f}%", f"not read: {error}", False)

    # Measure the final database
    count = census(block)
    final = 100 * (count["cell_area"] + count["macro_area"]) / core_area(block)
    details["utilization"].append({"database": arguments.database, "cells": count["cell_area"],
                                   "macros": count["macro_area"], "core": core_area(block), "share": final})
    report("final utilization", "", f"{final:.1f}% of {core_area(block):,.0f} um2", None)


def measure_die(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / dbu, die.dy() / dbu
    details["die"] = {"width": width, "height": height, "area": width * height, "ratio": width / height}
    measured = f"{width:.3f} x {height:.3f} um, {width * height:,.1f} um2, ratio {width / height:.4f}"
    if level == PARTITION:
        report("die", "", measured, None)
        return

    # Allow one die step between the width and twice the height
    if "WIDTH_STEP" not in os.environ:
        report("die twice as wide as high", "", "not read: WIDTH_STEP is not set", False)
        return
    step = float(os.environ["WIDTH_STEP"])
    report("die twice as wide as high", f"width within {step} um of twice the height", measured,
           abs(width - 2 * height) <= step)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def measure_channels(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    partitions = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()}
    if len(partitions) < 2:
        report("channels", f"at most {CHANNEL_LIMIT:.0f} um", f"not read: {len(partitions)} partitions found", False)
        return

    # Find the nearest neighbour east and north of each partition
    for name, box in sorted(partitions.items()):
        for other, other_box in partitions.items():
            if other != name and overlap(box.xMin(), box.xMax(), other_box.xMin(), other_box.xMax()) > 0 \
                    and overlap(box.yMin(), box.yMax(), other_box.yMin(), other_box.yMax()) > 0:
                report(f"{name} and {other}", "no overlap", "the outlines overlap", False)
        east = [(other_box.xMin() - box.xMax(), other) for other, other_box in partitions.items()
                if other_box.xMin() >= box.xMax()
                and overlap(box.yMin(), box.yMax(), other_box.yMin(), other_box.yMax()) > 0]
        north = [(other_box.yMin() - box.yMax(), other) for other, other_box in partitions.items()
                 if other_box.yMin() >= box.yMax()
                 and overlap(box.xMin(), box.xMax(), other_box.xMin(), other_box.xMax()) > 0]
        for facing in (east, north):
            if facing:
                gap, other = min(facing)
                details["channels"].append({"between": f"{name} and {other}", "kind": "channel",
                                            "width": gap / dbu})

    # List the gaps to the core edge, which are the strips and link regions
    edges = {"north strip": lambda box: core.yMax() - box.yMax(),
             "south strip": lambda box: box.yMin() - core.yMin(),
             "west region": lambda box: box.xMin() - core.xMin(),
             "east region": lambda box: core.xMax() - box.xMax()}
    for kind, gap in edges.items():
        nearest = min(partitions, key=lambda name: gap(partitions[name]))
        details["channels"].append({"between": f"{nearest} and the core edge", "kind": kind,
                                    "width": gap(partitions[nearest]) / dbu})

    # Judge the widest channel, after listing every gap
    for channel in details["channels"]:
        print(f"targets: {channel['kind']} between {channel['between']}: {channel['width']:.3f} um")
    channels = [channel for channel in details["channels"] if channel["kind"] == "channel"]
    if not channels:
        report("channels between partitions", f"at most {CHANNEL_LIMIT:.0f} um", "not read: no neighbours", False)
        return
    widest = max(channels, key=lambda channel: channel["width"])
    report("channels between partitions", f"at most {CHANNEL_LIMIT:.0f} um",
           f"{len(channels)} channels, widest {widest['width']:.3f} um between {widest['between']}",
           widest["width"] <= CHANNEL_LIMIT)


def clock_groups(table):
    pins = {"port": {}, "register": {}, "partition": {}}

    # Take each pin's latency midway between its early and late arrival,
    # which cancels the derate of the constraints
    for line in table.read_text().splitlines():
        kind, clock, early, late, pin = line.split(maxsplit=4)
        early, late = float(early), float(late)
        if clock == "none":
            details["notes"].append(f"No clock reaches ``{pin}``.")
            continue
        if not (math.isfinite(early) and math.isfinite(late)):
            raise NotRead(f"no arrival at {pin}")
        group = "port" if kind in ("capture", "launch") else kind
        pins[group][pin] = (clock, (early + late) / 2)
    if not pins["register"] or not pins["port"]:
        raise NotRead(f"no {'register' if not pins['register'] else 'port register'} in {table}")
    if arguments.inject == "arrival":
        pin, (clock, latency) = max(pins["port"].items(), key=lambda item: item[1][1])
        pins["port"][pin] = (clock, latency + 2 * PORT_ARRIVAL_LIMIT)
        print(f"targets: injected {pin} {2 * PORT_ARRIVAL_LIMIT:.0f} ps later in memory")

    # Sum up each group on each clock
    groups = []
    names = {"port": "port registers", "register": "all registers", "partition": "partition clock pins"}
    for group, found in pins.items():
        for clock in sorted({clock for clock, _ in found.values()}):
            latencies = sorted((latency, pin) for pin, (pin_clock, latency) in found.items() if pin_clock == clock)
            values = [latency for latency, _ in latencies]
            groups.append({"group": names[group], "clock": clock, "count": len(values), "min": values[0],
                           "max": values[-1], "mean": sum(values) / len(values), "skew": values[-1] - values[0],
                           "earliest": latencies[0][1], "latest": latencies[-1][1]})
    return groups


def measure_clocks():
    missing = [name for name in ("SDC", "SET_RC", "LIBS_SS", "LIBS_FF") if not os.environ.get(name)]
    if missing:
        reason = f"{', '.join(missing)} not set"
    elif not arguments.spef or not Path(arguments.spef).is_file():
        reason = f"parasitics {arguments.spef or '(none given)'} not found"
    elif not Path(arguments.database).is_file():
        reason = f"{arguments.database} not found"
    else:
        reason = None
    if reason:
        for corner in CORNERS:
            report(f"clock latency at {corner}", NO_BUDGET, f"not read: {reason}", False)
        return

    # Time each corner in a session of its own, because OpenSTA gives a pin's
    # arrival over every corner that a session has loaded
    sessions = {}
    for corner in CORNERS:
        table = results / f"{level}_{corner}_clocks.txt"
        log = results / f"{level}_{corner}_clocks.log"
        table.unlink(missing_ok=True)
        environment = dict(os.environ, INPUT_ODB=arguments.database, LIBS=os.environ[f"LIBS_{corner}"],
                           SPEF=arguments.spef, CLOCK_TABLE=str(table), PARTITION=PARTITION)
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                   str(CLOCK_SCRIPT)]
        print(f"targets: timing {level} at {corner} with propagated clocks, log in {log}")
        with open(log, "w") as output:
            sessions[corner] = (subprocess.Popen(command, env=environment, stdout=output,
                                                 stderr=subprocess.STDOUT), table, log)

    # Collect the groups of each corner
    for corner, (session, table, log) in sessions.items():
        code = session.wait()
        try:
            if code != 0 or not table.is_file():
                raise NotRead(f"the {corner} session ended with code {code}, see {log}")
            groups = clock_groups(table)
        except NotRead as error:
            report(f"clock latency at {corner}", NO_BUDGET, f"not read: {error}", False)
            continue
        for group in groups:
            details["clocks"].append(dict(group, corner=corner))
            print(f"targets: {corner} {group['clock']} {group['group']}: {group['count']} pins,"
                  f" {group['min']:.1f} to {group['max']:.1f} ps, mean {group['mean']:.1f} ps,"
                  f" skew {group['skew']:.1f} ps, earliest {group['earliest']}, latest {group['latest']}")
            if group["group"] == "port registers":
                spread = max(group["max"] - group["mean"], group["mean"] - group["min"])
                judged = level == "sbs" and group["clock"] == "clk"
                report(f"port register arrival on {group['clock']} at {corner}",
                       PORT_ARRIVAL_BUDGET if judged else NO_BUDGET,
                       f"within {spread:.1f} ps of the mean {group['mean']:.1f} ps ({group['min']:.1f} to"
                       f" {group['max']:.1f} ps, skew {group['skew']:.1f} ps, {group['count']} registers)",
                       spread <= PORT_ARRIVAL_LIMIT if judged else None)


def wrap(text):
    """Lines of at most 78 characters that never split a literal or a hyphenated word"""
    kept = re.sub(r"``[^`]*``", lambda literal: literal.group(0).replace(" ", "\0"), text)
    return [line.replace("\0", " ") for line in textwrap.wrap(kept, 78, break_on_hyphens=False)] + [""]


def list_table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def level_section(found):
    measured = found["details"]
    title = {"sbs_bank": "Bank partition ``sbs_bank``", "sbs": "Top level ``sbs``"}[found["level"]]
    lines = [title, "-" * len(title), ""]

    # State the run and the verdict
    failed = sum(1 for row in found["rows"] if row["result"] == "FAIL")
    changes = " The work tree had uncommitted changes." if found["changed"] else ""
    if any(row["target"] == "final database" for row in found["rows"]):
        text = (f"At commit {found['commit']}, ``{found['command']}`` could not read"
                f" ``{found['database']}``, and the targets of this level are not measured.{changes}")
    else:
        verdict = f"{failed} of the judged figures failed" if failed else "every judged figure passed"
        text = (f"You get these figures with ``{found['command']}``. They were measured on"
                f" ``{found['database']}`` at commit {found['commit']}, and {verdict}.{changes}")
    lines += wrap(text)
    lines += list_table(["target", "limit", "measured", "result"],
                        [[row["target"], row["limit"] or "none", row["measured"], row["result"]]
                         for row in found["rows"]])

    # Add the details of each measurement
    if measured["vt"]:
        excluded = ", ".join(f"{count:,} {prefix}" for prefix, count in sorted(measured["excluded"].items()))
        lines += wrap(f"The cells by threshold voltage are listed below ({excluded or 'no'} cells excluded).")
        lines += list_table(["class", "cells", "share of cells", "area (um2)", "share of area"],
                            [[vt["class"], f"{vt['cells']:,}", f"{vt['share']:.1f}%", f"{vt['area']:,.1f}",
                              f"{vt['area_share']:.1f}%"] for vt in measured["vt"]])
    if measured["whole"]:
        whole = measured["whole"]
        lines += wrap(f"The whole element counts {whole['placements']} placements of the partition with"
                      f" {whole['partition_cells']:,} cells each, {whole['partition_slvt']:,} of them SLVT.")
    if measured["utilization"]:
        lines += ["Utilization is taken on these databases.", ""]
        lines += list_table(["database", "cells (um2)", "macros (um2)", "core (um2)", "utilization"],
                            [[f"``{Path(entry['database']).name}``", f"{entry['cells']:,.1f}",
                              f"{entry['macros']:,.1f}", f"{entry['core']:,.1f}", f"{entry['share']:.1f}%"]
                             for entry in measured["utilization"]])
    if measured["channels"]:
        lines += ["The gaps between the partition outlines and to the core edge are listed below.", ""]
        lines += list_table(["between", "kind", "width (um)", "limit"],
                            [[channel["between"], channel["kind"], f"{channel['width']:.3f}",
                              f"at most {CHANNEL_LIMIT:.0f} um" if channel["kind"] == "channel" else "none"]
                             for channel in measured["channels"]])
    if measured["clocks"]:
        lines += ["Clock latency is given in ps with propagated clocks and extracted parasitics.", ""]
        lines += list_table(["corner", "clock", "pins", "count", "min", "max", "mean", "skew"],
                            [[clock["corner"], clock["clock"], clock["group"], f"{clock['count']:,}",
                              f"{clock['min']:.1f}", f"{clock['max']:.1f}", f"{clock['mean']:.1f}",
                              f"{clock['skew']:.1f}"] for clock in measured["clocks"]])
    if measured["notes"]:
        lines += wrap(" ".join(measured["notes"]))
    return lines


def write_record(path):
    paragraphs = [
        "This record is generated by ``scripts/measure_targets.py`` with the clock sessions of"
        " ``flow/measure_targets.tcl``. You rewrite it with ``make targets``, and any edit by hand is lost"
        " on the next run.",

        "The record holds the targets of the specification that the sign-off command does not judge, and"
        " the clock latency of both levels. A cell here is a standard cell other than fill, decap and tap"
        " cells, and its threshold voltage is read from its name. Utilization is the area of these cells"
        " plus the macros (the SRAMs in the bank, the partitions at the top) over the core. The starting"
        " utilization of the bank is taken on ``6_scan.odb``, which has the floorplan's core and the"
        " synthesized netlist with every flop swapped to the scan flop that the floorplan sized it as."
        " Channels are measured between the outlines of neighbouring partitions. The gaps between the outer"
        " partitions and the core edge are the bus strips and the link regions of the floorplan, and they"
        " are listed without a limit.",

        "Clock latency is the arrival of the rising edge at a clock pin with propagated clocks and the"
        " parasitics that the flow extracted, midway between the early and the late arrival to cancel the"
        " 5% derate. Port registers are the registers on timing paths from a data input or to a data"
        " output, the scan ports left out. The specification (Clock trees) holds the top's port registers"
        " on ``clk`` within 30 ps of their mean arrival, and that figure is judged at each corner; it gives"
        " no insertion budget and no limit for the other groups, which are reported only. The"
        " SRAM clock pins load the tree with the capacitance of the typical-only SRAM model at both"
        " corners, which makes the figures that include them estimates."]
    lines = ["Target measurements", "===================", ""]
    for paragraph in paragraphs:
        lines += wrap(paragraph)
    for name in LEVELS:
        found = results / f"{name}.json"
        if found.is_file():
            lines += level_section(json.loads(found.read_text()))
        else:
            title = f"Level ``{name}``"
            lines += [title, "-" * len(title), "", f"This level has not been measured (no ``{found}``).", ""]
    Path(path).write_text("\n".join(lines).rstrip() + "\n")
    print(f"targets: record written to {path}")


print(f"targets: measuring {level} on {arguments.database}")

# Measure the final database
try:
    db, block = read_block(arguments.database)
    if arguments.inject == "slvt":
        inject_slvt(db, block)
    elif arguments.inject == "channel":
        inject_channel(block)
    measure_cells(block, arguments.partition)
    measure_utilization(block, arguments.start)
    measure_die(block)
    if level == "sbs":
        measure_channels(block)
except NotRead as error:
    report("final database", "", f"not read: {error}", False)
measure_clocks()

# Keep the results of a clean run and rebuild the record from them
failures = [row for row in rows if row["result"] == "FAIL"]
if arguments.inject:
    print("targets: injected run, no results kept")
else:
    commit, changed = run_commit()
    found = {"level": level, "database": arguments.database, "commit": commit, "changed": changed,
             "command": f"make targets-{'bank' if level == PARTITION else 'top'}", "rows": rows,
             "details": details}
    (results / f"{level}.json").write_text(json.dumps(found, indent=1))
    if arguments.record:
        write_record(arguments.record)

print(f"targets: {level} {'FAIL' if failures else 'PASS'}, {len(failures)} of {len(rows)} figures failed")
if failures:
    raise SystemExit(1)
