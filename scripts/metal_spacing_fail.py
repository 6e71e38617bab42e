"""Show that the own metal spacing decks fail on each gap they are for.

Draws one small layout a case, on M3 (layer 30/0), M4 (40/0) or M8
(80/0): gaps under each of the five M3 spacings of the ASAP7 design rule
manual (table 3.12.1: side to side, tip to side, and the three tip-to-tip
spacings) and under its corner-to-corner spacing, a gap under M4's
smallest spacing, two M4 line ends too close on one track and on adjacent
tracks (table 3.14.1), two long M8 straps too close (table 3.18.1), and
the same figures drawn at their limits, with line ends two tracks apart. Both decks run on every layout: the spacing floor
(signoff/metal_spacing.drc) and the spacings at short edges
(signoff/short_edge_spacing.drc). Each must report exactly the rules that
the case names for it, and nothing on the good layouts. Exits 0 only then.

Usage: $PYTHON_EXE scripts/metal_spacing_fail.py FLOOR_DECK SHORT_EDGE_DECK FOLDER
"""

import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

LONG = 400  # nm, a wire's length: far over the 36 nm of a long edge


def side_to_side(gap):
    """Two long 18 nm wires side by side."""
    return [(0, 0, 18, LONG), (18 + gap, 0, 36 + gap, LONG)]


def tip_to_side(gap):
    """The 18 nm end of a horizontal wire facing a vertical wire's side."""
    return [(0, 0, 18, LONG), (18 + gap, 190, 18 + gap + LONG, 208)]


def tip_to_tip(first, second, gap):
    """Two vertical wires end to end, first and second nm wide."""
    return [(0, 0, first, LONG), (0, LONG + gap, second, 2 * LONG + gap)]


def rows(gap):
    """Two long horizontal 24 nm wires, one above the other (M4 routes
    along x)."""
    return [(0, 0, LONG, 24), (0, 24 + gap, LONG, 48 + gap)]


def corner(gap):
    """Two wires whose nearest corners lie gap nm apart in x and in y."""
    return [(0, 0, 18, LONG), (18 + gap, LONG + gap, 36 + gap, 2 * LONG + gap)]


def line_ends(tracks, gap):
    """Two horizontal 24 nm M4 wires on a 48 nm track pitch, tracks apart,
    the second starting gap nm after the first ends."""
    return [(0, 0, LONG, 24), (LONG + gap, 48 * tracks, 2 * LONG + gap, 48 * tracks + 24)]


def straps(gap):
    """Two 1.6 um M8 straps side by side."""
    return [(0, 0, 1600, 5000), (1600 + gap, 0, 3200 + gap, 5000)]


# name, layer, boxes, rules expected from the floor deck and from the
# short-edge deck (empty: no marker at all)
CASES = [
    ("m3_side_16nm", 30, side_to_side(16), {"M3.S.1"}, set()),
    ("m3_side_18nm", 30, side_to_side(18), set(), set()),
    ("m3_tip_side_12nm", 30, tip_to_side(12), {"M3.S.1"}, {"M3.S.2"}),
    ("m3_tip_side_20nm", 30, tip_to_side(20), set(), {"M3.S.2"}),
    ("m3_tip_side_25nm", 30, tip_to_side(25), set(), set()),
    ("m3_tip_tip_30_30_26nm", 30, tip_to_tip(30, 30, 26), set(), {"M3.S.3"}),
    ("m3_tip_tip_30_30_27nm", 30, tip_to_tip(30, 30, 27), set(), set()),
    ("m3_tip_tip_18_18_28nm", 30, tip_to_tip(18, 18, 28), set(), {"M3.S.4"}),
    ("m3_tip_tip_18_18_31nm", 30, tip_to_tip(18, 18, 31), set(), set()),
    ("m3_tip_tip_30_18_28nm", 30, tip_to_tip(30, 18, 28), set(), {"M3.S.5"}),
    ("m3_tip_tip_30_18_31nm", 30, tip_to_tip(30, 18, 31), set(), set()),
    ("m4_side_20nm", 40, rows(20), {"M4.S.1"}, set()),
    ("m4_side_24nm", 40, rows(24), set(), set()),
    ("m3_corner_14nm", 30, corner(14), {"M3.S.6"}, set()),
    ("m3_corner_15nm", 30, corner(15), set(), set()),
    ("m4_tip_tip_30nm", 40, line_ends(0, 30), set(), {"M4.S.2"}),
    ("m4_tip_tip_40nm", 40, line_ends(0, 40), set(), set()),
    ("m4_adjacent_tips_30nm", 40, line_ends(1, 30), set(), {"M4.S.3"}),
    ("m4_adjacent_tips_40nm", 40, line_ends(1, 40), set(), set()),
    ("m4_tracks_apart_tips_30nm", 40, line_ends(2, 30), set(), set()),
    ("m8_straps_500nm", 80, straps(500), set(), {"M8.S.8"}),
    ("m8_straps_1000nm", 80, straps(1000), set(), set()),
]


def draw(path, layer, boxes):
    """Write a layout of the boxes, in nm, on one layer."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    index = layout.layer(layer, 0)
    for box in boxes:
        top.shapes(index).insert(db.Box(*box))
    layout.write(str(path))


def markers(deck, gds, report):
    """Run the deck and count its markers by rule."""
    result = subprocess.run(
        ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", "top_cell=TOP",
         "-rd", f"report={report}", "-rd", "threads=1"],
        capture_output=True, text=True, check=False)
    if result.returncode != 0:
        sys.exit(f"metal spacing test: the deck failed on {gds}:\n{result.stdout}{result.stderr}")
    if not report.exists():
        sys.exit(f"metal spacing test: no report {report}")
    counts = {}
    for item in ElementTree.parse(report).getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    decks = [Path(sys.argv[1]).resolve(), Path(sys.argv[2]).resolve()]
    folder = Path(sys.argv[3]).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for name, layer, boxes, *expected in CASES:
        gds = folder / f"{name}.gds"
        draw(gds, layer, boxes)
        for deck, rules in zip(decks, expected):
            report = folder / f"{name}.{deck.stem}.lyrdb"
            report.unlink(missing_ok=True)
            counts = markers(deck, gds, report)
            good = set(counts) == rules
            listed = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"
            print(f"metal spacing test: {name}, {deck.name}: expected"
                  f" {', '.join(sorted(rules)) or 'no marker'}, found {listed}"
                  f" ({'as expected' if good else 'WRONG'})")
            failed |= not good
    if failed:
        sys.exit("metal spacing test: FAIL, a deck did not tell a bad gap from the good one")
    bad = sum(1 for case in CASES if case[3] or case[4])
    print(f"metal spacing test: PASS, the decks fail each of the {bad} bad gaps with its rules"
          f" and pass the {len(CASES) - bad} good ones")


if __name__ == "__main__":
    main()
