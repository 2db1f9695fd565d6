#!/usr/bin/env python3
# ============================================================================
# check_cells.py       SLVT share and hold-buffer area of dwp
# ============================================================================

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

SLVT_LIMIT = 28.0
HOLD_LIMIT = 8.0
SLVT_SUFFIX = "_SL"
HOLD_NAME = re.compile(r"hold\d+")
PHYSICAL_ONLY = re.compile(r"(FILLER|TAPCELL|DECAP)")
PHYSICAL_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")


# ----------------------------------------------------------------------------
# Instances from a database, gathered inside openroad
# ----------------------------------------------------------------------------
def gather(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    instances = []
    for inst in block.getInsts():
        master = inst.getMaster()
        instances.append({"name": inst.getName(), "master": master.getName(), "class": master.getType(),
                          "area": master.getWidth() * master.getHeight() / units / units})
    with open(output, "w") as handle:
        json.dump(instances, handle)


def from_database(path):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "instances.json")
        command = ["openroad", "-python", "-no_splash", os.path.abspath(__file__), "--gather", path, output]
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        if result.returncode != 0 or not os.path.isfile(output):
            errors = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]
            raise ValueError(f"openroad could not read {path}: {' '.join(errors[:3]) or 'no error message'}")
        with open(output) as handle:
            return json.load(handle)


# ----------------------------------------------------------------------------
# Instances from a Verilog netlist, sized by the kit's LEF
# ----------------------------------------------------------------------------
def lef_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, flags=re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), flags=re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), flags=re.M)
            if kind and size:
                masters[match.group(1)] = ("_".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
    return masters


def from_netlist(path, lefs):
    masters = lef_masters(lefs)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if len(re.findall(r"^\s*module\b", text, flags=re.M)) != 1:
        raise ValueError(f"{path} is not a flat netlist of one module")
    instances = []
    unknown = set()
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, flags=re.M):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in keywords:
            continue
        if master not in masters:
            unknown.add(master)
            continue
        kind, area = masters[master]
        instances.append({"name": name, "master": master, "class": kind, "area": area})
    if unknown:
        raise ValueError(f"no LEF size for {', '.join(sorted(unknown)[:5])}")
    return instances


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(instances):
    cells = [inst for inst in instances
             if inst["class"].startswith("CORE") and inst["class"] not in PHYSICAL_CLASSES
             and not PHYSICAL_ONLY.match(inst["master"])]
    if not cells:
        return ["no standard cells found"], []

    slvt = [inst for inst in cells if inst["master"].endswith(SLVT_SUFFIX)]
    hold = [inst for inst in cells if HOLD_NAME.fullmatch(inst["name"])]
    total_area = sum(inst["area"] for inst in cells)
    hold_area = sum(inst["area"] for inst in hold)
    slvt_share = 100.0 * len(slvt) / len(cells)
    hold_share = 100.0 * hold_area / total_area

    failures = []
    notes = [
        f"standard cells      {len(cells):8d}   {total_area:10.1f} um2",
        f"SLVT cells          {len(slvt):8d}   {slvt_share:10.2f} %   limit {SLVT_LIMIT} %",
        f"hold buffers        {len(hold):8d}   {hold_area:10.1f} um2  {hold_share:6.2f} %   limit under {HOLD_LIMIT} %",
    ]
    if slvt_share > SLVT_LIMIT:
        failures.append(f"SLVT share {slvt_share:.2f}% is over {SLVT_LIMIT}% of cells")
    if hold_share >= HOLD_LIMIT:
        failures.append(f"hold buffers take {hold_share:.2f}% of cell area, not under {HOLD_LIMIT}%")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Measure the SLVT share and the hold-buffer area of dwp.")
    parser.add_argument("design", help="OpenROAD database (.odb) or flat Verilog netlist")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF for a netlist (default: the kit's standard-cell LEFs)")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.design):
            raise ValueError(f"cannot read {arguments.design}")
        if arguments.design.endswith(".odb"):
            instances = from_database(arguments.design)
        else:
            lefs = arguments.lef
            if not lefs:
                flow_home = os.environ.get("FLOW_HOME", "")
                lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef")))
                lefs += sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "fakeram*.lef")))
            if not lefs:
                raise ValueError("no LEF found (set FLOW_HOME or give --lef)")
            instances = from_netlist(arguments.design, lefs)
    except (OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        return 1

    failures, notes = check(instances)
    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: SLVT share and hold-buffer area, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--gather":
        gather(sys.argv[2], sys.argv[3])
    else:
        sys.exit(main())
