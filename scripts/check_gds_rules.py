#!/usr/bin/env python3
# ============================================================================
# check_gds_rules.py   Via cuts and short-edge gaps over the whole die
# ============================================================================
# Sign-off runs the kit's DRC deck on a draw of 10 um windows of a large die
# (for dwp a fifth of them), and the deck's M2 and M3 spacing rules drop a
# gap that faces a short edge (36 nm or less) on one side and a long edge on
# the other: each of the four length-conditioned rules sets such a gap aside
# by the length of one of its edges. This check stands in for those two
# gaps in the sign-off run and reads every shape of the GDS:
#
#   cut   every V1 to V8 cut lies inside the metal below and above it (the
#         kit's V<n>.AUX.1 rules), the macros' pins from their abstracts
#         counted as metal, since the macros have no layout in the GDS;
#   gap   on M2 and M3, the gap between two facing edges, at least one of
#         them 36 nm long or less, is at least the kit's spacing for those
#         edge lengths: 25 nm when the other edge is longer than 36 nm,
#         27 nm when both are 24 to 36 nm long, and 31 nm otherwise.
#
# It fails on each place that breaks a rule, and when it cannot run: no
# file, no top cell, a layer without shapes, a macro abstract without pins.

import argparse
import re
import sys

import klayout.db as db

LAYERS = {"M1": 19, "V1": 21, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)} | \
         {f"V{n}": 10 * n + 5 for n in range(2, 10)}
DRAWN, PIN = 0, 251
CUT_LEVELS = range(1, 9)
GAP_LAYERS = ("M2", "M3")
SHORT_NM, TINY_NM = 36, 24
LONG_GAP_NM, SHORT_GAP_NM, TINY_GAP_NM = 25, 27, 31
SHOWN = 5


def parse_lef_pins(path):
    """{macro: [(layer, x1, y1, x2, y2) um]} of every pin rectangle of the macros in a LEF file."""
    macros, macro, layer, in_pin = {}, None, None, False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = []
            elif words[0] == "PIN" and macro:
                in_pin = True
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "LAYER" and in_pin:
                layer = words[1]
            elif words[0] == "RECT" and in_pin and macro and layer in LAYERS:
                values = [float(word) for word in words[1:5]]
                macros[macro].append((layer, *values))
    return macros


def die_size(config):
    with open(config) as handle:
        found = re.search(r"^export\s+DIE_AREA\s*=\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", handle.read(), re.M)
    if not found:
        raise SystemExit(f"ERROR {config} gives no DIE_AREA")
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    return x2 - x1, y2 - y1


def where(box, dbu, scale):
    return f"({box.center().x * dbu / scale:.3f}, {box.center().y * dbu / scale:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", default="dwp")
    parser.add_argument("--lef", action="append", default=[], help="abstract of a macro with no layout")
    parser.add_argument("--config", default="flow/config.mk", help="flow configuration, for the die size")
    parser.add_argument("--die", help="die width,height in um, in place of --config")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # klayout raises its own RuntimeError
        raise SystemExit(f"ERROR cannot read {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        raise SystemExit(f"ERROR {args.gds} has no cell {args.top}")
    dbu = layout.dbu

    # The GDS may be drawn at a multiple of the database's size
    width, height = [float(v) for v in args.die.split(",")] if args.die else die_size(args.config)
    scale = top.dbbox().width() / width
    if not 0.99 < scale / round(scale) < 1.01 or round(scale) < 1:
        raise SystemExit(f"ERROR the top cell is {top.dbbox().width():.3f} um wide, no whole multiple "
                         f"of the die's {width:.3f} um")
    scale = round(scale)
    nm = scale / 1000.0 / dbu  # database units in a nanometre of the design

    def region(name):
        found = db.Region()
        for datatype in (DRAWN, PIN):
            index = layout.find_layer(LAYERS[name], datatype)
            if index is not None:
                found.insert(top.begin_shapes_rec(index))
        # The GDS gives shapes net properties, and shapes of different
        # properties are not merged: without them one wire would read as
        # several shapes touching at 0 nm.
        found.remove_properties()
        return found

    # Macro pins, placed as the GDS places the empty macro cells
    pins = {}
    for path in args.lef:
        try:
            pins.update(parse_lef_pins(path))
        except OSError as error:
            raise SystemExit(f"ERROR cannot read {path}: {error}")
    macro_metal = {name: db.Region() for name in LAYERS}
    placed = 0
    search = top.begin_instances_rec()
    for found in search.each():
        cell = found.inst_cell().name
        if cell not in pins:
            continue
        if not pins[cell]:
            raise SystemExit(f"ERROR the abstract of {cell} has no pin shapes")
        trans = found.trans() * found.inst_trans()
        for layer, x1, y1, x2, y2 in pins[cell]:
            box = db.Box(round(x1 * 1000 * nm), round(y1 * 1000 * nm), round(x2 * 1000 * nm), round(y2 * 1000 * nm))
            macro_metal[layer].insert(box.transformed(trans))
        placed += 1
    print(f"read {args.gds}: top {args.top}, scale {scale}, {placed} macros with pins from their abstracts")

    failures = 0

    # Cuts inside their metal
    for level in CUT_LEVELS:
        cuts = region(f"V{level}")
        below = region(f"M{level}") + macro_metal[f"M{level}"]
        above = region(f"M{level + 1}") + macro_metal[f"M{level + 1}"]
        if level <= 7 and cuts.is_empty():
            raise SystemExit(f"ERROR layer V{level} has no shapes; the GDS is not a routed dwp")
        for name, metal in ((f"M{level}", below), (f"M{level + 1}", above)):
            outside = (cuts - metal.merged()).merged()
            count = outside.count()
            if count:
                failures += 1
                places = ", ".join(where(box, dbu, scale) for box in
                                   sorted((p.bbox() for p in outside.each()), key=lambda b: (b.left, b.bottom))[:SHOWN])
                print(f"FAIL V{level}.AUX.1: {count} V{level} cut parts outside {name}, first at {places} um")
            else:
                print(f"ok   V{level}.AUX.1: {cuts.count()} V{level} cuts inside {name}")

    # Gaps that face a short edge
    for name in GAP_LAYERS:
        metal = region(name).merged()
        if metal.is_empty():
            raise SystemExit(f"ERROR layer {name} has no shapes; the GDS is not a routed dwp")
        pairs = metal.space_check(round(TINY_GAP_NM * nm), True, db.Metrics.Projection)
        pairs = pairs.with_length(0, round(SHORT_NM * nm) + 1, False)
        narrow = []
        smallest = None
        measured = 0
        seen = set()
        for pair in pairs.each():
            key = tuple(sorted((str(pair.first), str(pair.second))))
            if key in seen:
                continue  # a pair may be reported from each side
            seen.add(key)
            lengths = sorted(edge.length() / nm for edge in (pair.first, pair.second))
            if lengths[0] > SHORT_NM + 0.01:
                continue  # both edges long: the deck's own 18 nm rule
            measured += 1
            if lengths[1] > SHORT_NM + 0.01:
                need = LONG_GAP_NM
            elif lengths[0] >= TINY_NM - 0.01:
                need = SHORT_GAP_NM
            else:
                need = TINY_GAP_NM
            gap = pair.distance() / nm
            smallest = gap if smallest is None else min(smallest, gap)
            if gap < need - 0.01:
                narrow.append((pair.bbox(), gap, need, lengths))
        if narrow:
            failures += 1
            narrow.sort(key=lambda item: (item[1], item[0].left))
            shown = "; ".join(f"{gap:.1f} nm at {where(box, dbu, scale)} um (edges {a:.0f} and {b:.0f} nm, "
                              f"needs {need} nm)" for box, gap, need, (a, b) in narrow[:SHOWN])
            print(f"FAIL {name} short-edge gap: {len(narrow)} gaps under the kit's spacing: {shown}")
        else:
            low = "none" if smallest is None else f"{smallest:.1f} nm"
            print(f"ok   {name} short-edge gap: {measured} gaps at short edges measured, smallest {low}")

    print(f"{'PASS' if failures == 0 else 'FAIL'}: GDS rules over the whole die, {failures} rules broken")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
