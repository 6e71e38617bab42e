#!/usr/bin/env python3
# Cell and flop count of a netlist

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIXES = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|TIE)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.\[\]]*)\s*\(", re.M)


def read_areas(paths):
    areas = {}
    for path in paths:
        print(f"count_cells: reading {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", text[match.end():match.end() + 4000])
            if area:
                areas[match[1]] = float(area[1])
    return areas


def vt_of(cell):
    for suffix, name in VT_SUFFIXES.items():
        if cell.endswith(suffix):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=[], help="cell names counted as macros")
    parser.add_argument("--max-slvt-pct", type=float, help="fail when SLVT cells exceed this share")
    parser.add_argument("--out", type=Path, help="report file")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    print(f"count_cells: reading {args.netlist}")
    text = args.netlist.read_text()
    cells = Counter(match[1] for match in INSTANCE.finditer(text) if match[1] not in ("module", "input", "output", "wire"))

    # Sort instances into kinds
    macros = {cell: count for cell, count in cells.items() if cell in args.macro}
    standard = {cell: count for cell, count in cells.items() if cell not in args.macro}
    unknown = sorted(cell for cell in standard if cell not in areas)
    if unknown:
        sys.exit(f"count_cells: no Liberty area for {', '.join(unknown)}")

    def count(pattern):
        return sum(number for cell, number in standard.items() if pattern.match(cell))

    total = sum(standard.values())
    vt = Counter()
    for cell, number in standard.items():
        vt[vt_of(cell) or "other"] += number
    cell_area = sum(areas[cell] * number for cell, number in standard.items())
    macro_area = sum(areas.get(cell, 0.0) * number for cell, number in macros.items())
    slvt_pct = 100.0 * vt["SLVT"] / total if total else 0.0

    # Write the report
    rows = [
        ("standard cells", f"{total}"),
        ("logic cells (no buffers or ties)", f"{total - count(BUFFER)}"),
        ("flops", f"{count(FLOP)}"),
        ("latches", f"{count(LATCH)}"),
        ("clock gates", f"{count(CLOCK_GATE)}"),
        ("standard cell area (um2)", f"{cell_area:.1f}"),
        ("flop area (um2)", f"{sum(areas[cell] * number for cell, number in standard.items() if FLOP.match(cell)):.1f}"),
    ]
    for cell, number in sorted(macros.items()):
        rows.append((f"macro {cell}", f"{number} ({areas.get(cell, 0.0) * number:.1f} um2)"))
    rows.append(("macro area (um2)", f"{macro_area:.1f}"))
    for name in ("LVT", "RVT", "SLVT", "other"):
        share = 100.0 * vt[name] / total if total else 0.0
        rows.append((f"{name} cells", f"{vt[name]} ({share:.1f}%)"))
    width = max(len(name) for name, _ in rows)
    report = "\n".join(f"{name:<{width}}  {value}" for name, value in rows) + "\n"
    report += "\ncell types\n" + "".join(f"  {cell:<28} {number}\n" for cell, number in sorted(cells.items()))
    print(report, end="")
    if args.out:
        args.out.write_text(report)
        print(f"count_cells: wrote {args.out}")

    if args.max_slvt_pct is not None and slvt_pct > args.max_slvt_pct:
        sys.exit(f"count_cells: FAIL SLVT share {slvt_pct:.1f}% is above {args.max_slvt_pct}%")
    print("count_cells: PASS")


if __name__ == "__main__":
    main()
