#!/usr/bin/env python3
# ============================================================================
# check_layout.py      Outline, pins, macros and layers of the routed dwp
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
SCAN_TWIN = "SDFHx1_ASAP7_75t_L"
MACRO_ORIENTATIONS = ("R0", "R180", "MX", "MY")
SIGNAL_TOP_LEVEL = 7
SUPPLY_LEVELS = (8, 9)

PIN_SIDES = [
    ("m_axi_*", "north"),
    ("out_*", "south"),
    ("apb_*", "west"),
    ("irq", "west"),
    ("clk", "west"),
    ("pclk", "west"),
    ("rst_n", "west"),
    ("presetn", "west"),
    ("scan_en", "west"),
    ("test_mode", "west"),
    ("scan_in*", "west"),
    ("scan_out*", "west"),
]


# ----------------------------------------------------------------------------
# Database facts, gathered inside openroad
# ----------------------------------------------------------------------------
def gather(synth_path, final_path, output_path):
    import odb

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            raise SystemExit(f"ERROR {path} holds no block")
        return db, chip.getBlock()

    facts = {}

    # Synthesized area, every plain flop counted as its scan twin
    db, block = load(synth_path)
    units = block.getDbUnitsPerMicron()
    twin = db.findMaster(SCAN_TWIN)
    if twin is None:
        raise SystemExit(f"ERROR {synth_path} has no master {SCAN_TWIN}")
    area = 0.0
    plain_flops = 0
    synth_macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("DFFHQN"):
            master = twin
            plain_flops += 1
        if master.getType() == "BLOCK":
            synth_macros += 1
        area += master.getWidth() * master.getHeight() / units / units
    facts["synth"] = {"area": area, "plain_flops": plain_flops, "macros": synth_macros,
                      "instances": len(block.getInsts())}

    db, block = load(final_path)
    units = block.getDbUnitsPerMicron()

    def microns(box):
        return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]

    facts["core"] = microns(block.getCoreArea())
    facts["die"] = microns(block.getDieArea())

    facts["macros"] = [{"name": inst.getName(), "master": inst.getMaster().getName(),
                        "orient": inst.getOrient(), "status": inst.getPlacementStatus()}
                       for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]

    pins = []
    for bterm in block.getBTerms():
        boxes = [{"box": microns(box), "layer": box.getTechLayer().getName(),
                  "level": box.getTechLayer().getRoutingLevel()}
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        pins.append({"name": bterm.getName(), "type": bterm.getSigType(), "boxes": boxes})
    facts["pins"] = pins

    # Signal wiring: layers used, and M1 wires away from the net's own pins
    def via_levels(shape):
        via = shape.getTechVia() or shape.getVia()
        return [via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()]

    def touches(box, pin_boxes):
        return any(box.xMin() <= pin.xMax() and pin.xMin() <= box.xMax() and
                   box.yMin() <= pin.yMax() and pin.yMin() <= box.yMax() for pin in pin_boxes)

    levels = {}
    routed_nets = 0
    unrouted = []
    high = []
    stray_m1 = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(net.getName())
            continue
        routed_nets += 1
        m1_pins = None
        net_levels = set()
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            item = odb.dbWirePathShape()
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    net_levels.update(via_levels(shape))
                    continue
                level = shape.getTechLayer().getRoutingLevel()
                net_levels.add(level)
                if level != 1:
                    continue
                if m1_pins is None:
                    m1_pins = [box for iterm in net.getITerms() for layer, box in iterm.getGeometries()
                               if layer.getRoutingLevel() == 1]
                if not touches(shape.getBox(), m1_pins):
                    stray_m1.append(net.getName())
        for level in net_levels:
            levels[level] = levels.get(level, 0) + 1
        if max(net_levels, default=0) > SIGNAL_TOP_LEVEL:
            high.append(net.getName())
    facts["signal"] = {"routed_nets": routed_nets, "unrouted": unrouted[:20], "unrouted_count": len(unrouted),
                       "levels": levels, "high": high[:20], "high_count": len(high),
                       "stray_m1": sorted(set(stray_m1))[:20], "stray_m1_count": len(set(stray_m1))}

    # Supply wiring by layer
    supplies = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        net_levels = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    net_levels.update([via.getBottomLayer().getRoutingLevel(), via.getTopLayer().getRoutingLevel()])
                else:
                    net_levels.add(box.getTechLayer().getRoutingLevel())
        supplies[net.getName()] = sorted(net_levels)
    facts["supplies"] = supplies
    facts["layer_names"] = {layer.getRoutingLevel(): layer.getName()
                            for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}

    with open(output_path, "w") as handle:
        json.dump(facts, handle)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.01 else None


def check(facts):
    failures = []
    notes = []
    names = {int(level): name for level, name in facts["layer_names"].items()}

    # Starting utilization
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    synth = facts["synth"]
    if synth["instances"] == 0 or core_area <= 0:
        failures.append("no synthesized cells or no core area")
    else:
        utilization = 100.0 * synth["area"] / core_area
        notes.append(f"starting utilization {utilization:.2f}% ({synth['area']:.0f} um2 with "
                     f"{synth['plain_flops']} plain flops as {SCAN_TWIN}, core {core_area:.0f} um2)")
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"starting utilization {utilization:.2f}% is not {UTILIZATION}% within "
                            f"{UTILIZATION_TOLERANCE} point")

    # Macro orientation
    macros = facts["macros"]
    if not macros:
        failures.append("the database holds no macro")
    if len(macros) != synth["macros"]:
        failures.append(f"{len(macros)} macros placed, but synthesis has {synth['macros']}")
    for macro in macros:
        if macro["orient"] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {macro['name']} is {macro['orient']}, not one of {', '.join(MACRO_ORIENTATIONS)}")
    orientations = sorted({macro["orient"] for macro in macros})
    notes.append(f"{len(macros)} macros, orientations {', '.join(orientations) or 'none'}")

    # Pin edges and pin layers
    signal_pins = [pin for pin in facts["pins"] if pin["type"] not in ("POWER", "GROUND")]
    if not signal_pins:
        failures.append("the database has no signal port")
    misplaced = []
    for pin in signal_pins:
        name = pin["name"]
        wanted = next((side for pattern, side in PIN_SIDES
                       if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name)), None)
        if not pin["boxes"]:
            failures.append(f"port {name} has no pin shape")
            continue
        if wanted is None:
            failures.append(f"port {name} belongs to no interface of the pin plan")
        sides = sorted({side_of(shape["box"], facts["die"]) or "inside" for shape in pin["boxes"]})
        if wanted and sides != [wanted]:
            misplaced.append(f"{name} on {' and '.join(sides)}, not {wanted}")
        layers = sorted({shape["layer"] for shape in pin["boxes"] if not 1 <= shape["level"] <= SIGNAL_TOP_LEVEL})
        if layers:
            failures.append(f"port {name} has a pin on {', '.join(layers)}, outside M1 to M{SIGNAL_TOP_LEVEL}")
    if misplaced:
        failures.append(f"{len(misplaced)} ports off their edge: {'; '.join(misplaced[:5])}")
    notes.append(f"{len(signal_pins)} signal ports checked against the pin plan")

    # Signal layers
    signal = facts["signal"]
    if signal["routed_nets"] == 0:
        failures.append("no signal net is routed")
    if signal["unrouted_count"]:
        failures.append(f"{signal['unrouted_count']} connected signal nets have no wire "
                        f"(first {', '.join(signal['unrouted'][:3])})")
    used = {int(level): count for level, count in signal["levels"].items()}
    notes.append("signal nets by layer: " + ", ".join(f"{names.get(level, level)} {count}"
                                                     for level, count in sorted(used.items())))
    if signal["high_count"]:
        failures.append(f"{signal['high_count']} signal nets have wires or vias above "
                        f"{names.get(SIGNAL_TOP_LEVEL)} (first {', '.join(signal['high'][:3])})")
    if signal["stray_m1_count"]:
        failures.append(f"{signal['stray_m1_count']} signal nets have M1 wires away from their own pins "
                        f"(first {', '.join(signal['stray_m1'][:3])})")

    # Supply layers
    supplies = facts["supplies"]
    if not supplies:
        failures.append("the database has no supply net")
    supply_pins = [pin for pin in facts["pins"] if pin["type"] in ("POWER", "GROUND")]
    for name, levels in sorted(supplies.items()):
        notes.append(f"supply {name}: " + ", ".join(names.get(level, str(level)) for level in levels))
        missing = [names.get(level, str(level)) for level in SUPPLY_LEVELS if level not in levels]
        if missing:
            failures.append(f"supply {name} has no wire on {' or '.join(missing)}")
    if not supply_pins:
        failures.append("the database has no supply port")
    for pin in supply_pins:
        layers = sorted({shape["layer"] for shape in pin["boxes"] if shape["level"] not in SUPPLY_LEVELS})
        if not pin["boxes"]:
            failures.append(f"supply port {pin['name']} has no pin shape")
        elif layers:
            failures.append(f"supply port {pin['name']} has pins on {', '.join(layers)}, not only on "
                            + " and ".join(names.get(level, str(level)) for level in SUPPLY_LEVELS))
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Hold the routed dwp to its outline, pin, macro and layer targets.")
    parser.add_argument("database", help="routed OpenROAD database (.odb)")
    parser.add_argument("--synth", help="synthesized database (default: 1_synth.odb beside the database)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the openroad session")
    arguments = parser.parse_args()

    synth = arguments.synth or os.path.join(os.path.dirname(arguments.database), "1_synth.odb")
    for path in (arguments.database, synth):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1
    if shutil.which("openroad") is None:
        print("FAIL openroad is not installed")
        return 1

    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__), "--gather",
                   synth, arguments.database, output]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL openroad passed its {arguments.timeout} s limit")
            return 1
        if result.returncode != 0 or not os.path.isfile(output):
            text = result.stdout + result.stderr
            errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line]
            print(text[-3000:])
            print(f"FAIL openroad could not read the databases: {' '.join(errors[:3]) or 'no error message'}")
            return 1
        with open(output) as handle:
            facts = json.load(handle)

    failures, notes = check(facts)
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: outline, pins, macros and layers, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--gather":
        gather(*sys.argv[2:])
    else:
        sys.exit(main())
