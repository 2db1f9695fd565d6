#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py   Floorplan and scan targets of the placed dwp
# ============================================================================
"""Hold the placed dwp and the flow's settings to the floorplan and scan targets.

Run with python3. The databases are read by a second copy of this script
under `openroad -python`, which writes their facts to a JSON file.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 5.0
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT = 14.0
KEEP_OUT = 0.5
ROUTING_LAYERS = ("M2", "M7")
# A FinFET macro keeps its gates in the kit's one direction, so it may be
# mirrored or flipped but never given a quarter turn.
MACRO_ORIENTATIONS = ("R0", "R180", "MX", "MY")
PINS_EAST = ("MY", "R180")
CHAINS = {index: ("clk" if index < 7 else "pclk") for index in range(8)}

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
def gather(synth_path, placed_path, output_path):
    import odb

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db, db.getChip().getBlock()

    def microns(block, value):
        return value / block.getDbUnitsPerMicron()

    facts = {}

    db, block = load(synth_path)
    area = 0.0
    scan_twin = db.findMaster("SDFHx1_ASAP7_75t_L")
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("DFFHQN"):
            master = scan_twin
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    facts["synth_area"] = area

    db, block = load(placed_path)
    core = block.getCoreArea()
    facts["core"] = [microns(block, v) for v in (core.xMin(), core.yMin(), core.xMax(), core.yMax())]
    die = block.getDieArea()
    facts["die"] = [microns(block, v) for v in (die.xMin(), die.yMin(), die.xMax(), die.yMax())]

    def box_of(box):
        return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]

    macros = []
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(),
                 "box": box_of(inst.getBBox()), "orient": inst.getOrient(),
                 "status": inst.getPlacementStatus()}
        if master.getType() == "BLOCK":
            macros.append(entry)
        elif master.getType() == "CORE":
            cells.append(entry["box"])
    facts["macros"] = macros
    facts["cells"] = cells
    facts["blockages"] = [box_of(blockage.getBBox()) for blockage in block.getBlockages()
                          if not blockage.isSoft()]

    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        bpins = bterm.getBPins()
        boxes = [box for bpin in bpins for box in bpin.getBoxes()]
        if not boxes:
            pins.append({"name": bterm.getName(), "box": None, "layer": None})
            continue
        pins.append({"name": bterm.getName(), "box": box_of(boxes[0]),
                     "layer": boxes[0].getTechLayer().getName()})
    facts["pins"] = pins

    # Scan chains, followed from scan_in through SI and QN to scan_out
    def driver_inst(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm.getInst()
        return None

    def clock_root(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(16):
            if net is None:
                return None
            for bterm in net.getBTerms():
                if bterm.getIoType() == "INPUT":
                    return bterm.getName()
            driver = driver_inst(net)
            if driver is None:
                return None
            name = driver.getMaster().getName()
            if name.startswith("ICG"):
                net = driver.findITerm("CLK").getNet()
            elif name.startswith(("BUF", "INV", "HB")):
                net = driver.findITerm("A").getNet()
            else:
                return None
        return None

    def loads(net):
        return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]

    def follow(net):
        """The next scan flop, or the scan_out port, through buffers and the scan_out gate."""
        frontier = [net]
        for _ in range(16):
            following = []
            for current in frontier:
                if current is None:
                    continue
                ports = [b.getName() for b in current.getBTerms() if b.getIoType() == "OUTPUT"]
                if ports and ports[0].startswith("scan_out"):
                    return None, ports[0]
                for iterm in loads(current):
                    inst = iterm.getInst()
                    if iterm.getMTerm().getName() == "SI":
                        return inst, None
                    if inst.getMaster().getName().startswith("BUF") or inst.getName().startswith("scan_out_gate"):
                        following.append(inst.findITerm("Y").getNet())
            frontier = following
        return None, None

    chains = {}
    scan_flops = [inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")]
    for index in range(8):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        order = []
        seen = set()
        roots = set()
        end = None
        while net is not None and len(order) <= len(scan_flops):
            following, end = follow(net)
            if following is None or following.getName() in seen:
                break
            seen.add(following.getName())
            order.append(following.getName())
            roots.add(clock_root(following))
            net = following.findITerm("QN").getNet()
        chains[index] = {"flops": order, "roots": sorted(r or "none" for r in roots), "end": end}

    facts["chains"] = chains
    facts["scan_flops"] = len(scan_flops)
    facts["first_stages"] = sorted(name for name in scan_flops
                                   if re.search(r"(^|\.)stage\\?\[0\\?\]", name))

    with open(output_path, "w") as handle:
        json.dump(facts, handle)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def side_of(box, die):
    x0, y0, x1, y1 = box
    distances = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.01 else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(region, blockages):
    """True if the blockages cover the region, checked on a 0.1 um grid."""
    x0, y0, x1, y1 = region
    steps_x = max(1, int((x1 - x0) / 0.1))
    steps_y = max(1, int((y1 - y0) / 0.1))
    for i in range(steps_x):
        for j in range(steps_y):
            x = x0 + (i + 0.5) * (x1 - x0) / steps_x
            y = y0 + (j + 0.5) * (y1 - y0) / steps_y
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def narrow_channels(macros, core):
    """Gaps under the channel limit between a macro and its nearest neighbour or the core edge."""
    boxes = [m["box"] for m in macros]
    channels = []
    for box in boxes:
        x0, y0, x1, y1 = box
        reach = {"west": x0 - core[0], "east": core[2] - x1, "south": y0 - core[1], "north": core[3] - y1}
        for other in boxes:
            if other is box:
                continue
            ox0, oy0, ox1, oy1 = other
            across_y = oy0 < y1 and oy1 > y0
            across_x = ox0 < x1 and ox1 > x0
            if across_y and ox1 <= x0:
                reach["west"] = min(reach["west"], x0 - ox1)
            if across_y and ox0 >= x1:
                reach["east"] = min(reach["east"], ox0 - x1)
            if across_x and oy1 <= y0:
                reach["south"] = min(reach["south"], y0 - oy1)
            if across_x and oy0 >= y1:
                reach["north"] = min(reach["north"], oy0 - y1)
        for side, gap in reach.items():
            if gap <= 1e-6 or gap >= CHANNEL_LIMIT:
                continue
            channels.append({
                "west": [x0 - gap, y0, x0, y1],
                "east": [x1, y0, x1 + gap, y1],
                "south": [x0, y0 - gap, x1, y0],
                "north": [x0, y1, x1, y1 + gap],
            }[side])
    return channels


def check(facts, settings):
    failures = []
    notes = []

    # Outline
    core = facts["core"]
    width = core[2] - core[0]
    height = core[3] - core[1]
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    utilization = 100.0 * facts["synth_area"] / (width * height)
    notes.append(f"core {width:.3f} x {height:.3f} um, aspect {width / height:.3f}")
    notes.append(f"starting utilization {utilization:.2f}% (cells with scan flops {facts['synth_area'] - macro_area:.0f} um2, macros {macro_area:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {utilization:.2f}% is not {UTILIZATION}% within {UTILIZATION_TOLERANCE} point")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"core aspect {width / height:.3f} is not {ASPECT}:1")

    # Macros
    banks = [m for m in facts["macros"] if m["master"] == "fakeram_256x128"]
    tags = [m for m in facts["macros"] if m["master"] == "fakeram7_64x28"]
    if len(banks) != 4 or len(tags) != 4:
        failures.append(f"found {len(banks)} data banks and {len(tags)} tag arrays, not 4 and 4")
    for macro in facts["macros"]:
        if macro["orient"] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {macro['name']} is {macro['orient']}, a quarter turn")
    if len(banks) == 4:
        edges = sorted((bank["box"][0] + bank["box"][2]) / 2 for bank in banks)
        channel_x = (edges[1] + edges[2]) / 2
        for bank in banks:
            facing_east = bank["orient"] in PINS_EAST
            west_of_channel = bank["box"][2] <= channel_x
            if facing_east != west_of_channel:
                failures.append(f"bank {bank['name']} ({bank['orient']}) has its pins turned away from the register file channel")
    for macro in facts["macros"]:
        if macro["status"] not in ("FIRM", "LOCKED"):
            failures.append(f"macro {macro['name']} is {macro['status']}, not fixed")

    # Keep-outs
    for macro in facts["macros"]:
        x0, y0, x1, y1 = macro["box"]
        halo = [x0 - KEEP_OUT, y0 - KEEP_OUT, x1 + KEEP_OUT, y1 + KEEP_OUT]
        intruders = sum(1 for cell in facts["cells"] if overlaps(cell, halo))
        if intruders:
            failures.append(f"{intruders} cells within {KEEP_OUT} um of macro {macro['name']}")
    channels = narrow_channels(facts["macros"], core)
    for channel in channels:
        if not covered(channel, facts["blockages"]):
            failures.append("channel {:.2f},{:.2f} to {:.2f},{:.2f} is under {} um and not blocked".format(*channel, CHANNEL_LIMIT))
        intruders = sum(1 for cell in facts["cells"] if overlaps(cell, channel))
        if intruders:
            failures.append(f"{intruders} cells in the narrow channel {channel}")
    notes.append(f"{len(channels)} narrow channels beside macros, all checked")

    # Pins
    bank_x0 = min((b["box"][0] for b in banks), default=0)
    bank_x1 = max((b["box"][2] for b in banks), default=0)
    for pin in facts["pins"]:
        name = pin["name"]
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        if pin["box"] is None:
            failures.append(f"port {name} has no pin")
            continue
        side = side_of(pin["box"], facts["die"])
        if wanted is None:
            failures.append(f"port {name} belongs to no interface")
        elif side != wanted:
            failures.append(f"port {name} is on the {side} edge, not the {wanted}")
        if name.startswith("m_axi_rdata") and not bank_x0 <= pin["box"][0] <= bank_x1:
            failures.append(f"read data pin {name} lies outside the bank group span")
        if pin["layer"] not in [f"M{n}" for n in range(2, 8)]:
            failures.append(f"port {name} is on {pin['layer']}, outside M2 to M7")

    # Routing layers
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    if layers != ROUTING_LAYERS:
        failures.append(f"routing layers are {layers[0]} to {layers[1]}, not {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")

    # Scan chains
    chained = 0
    first_stages = set(facts["first_stages"])
    for index, clock in CHAINS.items():
        chain = facts["chains"].get(str(index))
        if not chain or not chain["flops"]:
            failures.append(f"scan chain {index} is missing")
            continue
        chained += len(chain["flops"])
        if chain["roots"] != [clock]:
            failures.append(f"scan chain {index} is clocked by {chain['roots']}, not {clock} alone")
        if chain["end"] != f"scan_out[{index}]":
            failures.append(f"scan chain {index} ends at {chain['end']}, not scan_out[{index}]")
        if chain["flops"][-1] in first_stages:
            failures.append(f"scan chain {index} ends on synchronizer stage {chain['flops'][-1]}")
        notes.append(f"scan chain {index} on {clock}: {len(chain['flops'])} flops")
    if chained != facts["scan_flops"]:
        failures.append(f"{chained} of {facts['scan_flops']} scan flops are on a chain")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", required=True, help="ORFS results folder of dwp")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--placed", default="3_place.odb", help="placed database in the results folder")
    arguments = parser.parse_args()

    synth = os.path.join(arguments.results, "1_synth.odb")
    placed = os.path.join(arguments.results, arguments.placed)
    for path in (synth, placed, arguments.config):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1

    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__),
                   "--gather", synth, placed, output]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.isfile(output):
            print(result.stdout[-4000:], result.stderr[-4000:])
            print("FAIL the databases could not be read")
            return 1
        with open(output) as handle:
            facts = json.load(handle)

    failures, notes = check(facts, read_settings(arguments.config))
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures) == 0 and 'PASS' or 'FAIL'}: floorplan and scan targets, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "--gather":
        gather(*sys.argv[2:])
    else:
        sys.exit(main())
