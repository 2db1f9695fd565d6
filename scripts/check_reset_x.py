#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py     Four-state reset simulation of the dwp RTL
# ============================================================================

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ICARUS_VERSION = 13
BENCH = "tests/reset_x/dwp_reset_x_tb.sv"
BENCH_TOP = "dwp_reset_x_tb"
MODELS = "tb/models/*.v"


def main():
    parser = argparse.ArgumentParser(description="Run the four-state reset bench of dwp under Icarus.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="compile FILE in place of the design file RTL")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "reset_x"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    arguments = parser.parse_args()

    # Design files are named relative to the project root
    design_path = os.path.abspath(arguments.design)
    build = os.path.abspath(arguments.build)
    replacements = []
    for replacement in arguments.replace:
        original, _, substitute = replacement.partition("=")
        replacements.append((os.path.normpath(original), os.path.abspath(substitute)))
    os.chdir(ROOT)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not installed")
            return 1
    version = re.search(r"version (\d+)", subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout)
    if not version or int(version.group(1)) < ICARUS_VERSION:
        print(f"FAIL Icarus {ICARUS_VERSION} or later is needed, found {version.group(0) if version else 'none'}")
        return 1

    # Sources
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        files = list(design["files"])
        include = list(design.get("inc") or [])
        defines = design.get("defines") or {}
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot read {design_path}: {error}")
        return 1
    for original, substitute in replacements:
        if original not in files or not os.path.isfile(substitute):
            print(f"FAIL cannot replace {original} by {substitute}")
            return 1
        files[files.index(original)] = substitute
        print(f"note: {original} replaced by {substitute}")
    models = sorted(glob.glob(MODELS))
    missing = [path for path in files + models + [BENCH] if not os.path.isfile(path)]
    if missing or not models:
        print(f"FAIL missing sources: {', '.join(missing) or MODELS}")
        return 1

    # Compile
    os.makedirs(build, exist_ok=True)
    simulation = os.path.join(build, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", BENCH_TOP]
    command += [f"-I{path}" for path in include]
    if isinstance(defines, dict):
        command += [f"-D{name}={value}" if value is not None else f"-D{name}" for name, value in defines.items()]
    else:
        command += [f"-D{name}" for name in defines]
    command += [BENCH] + files + models
    compile_log = os.path.join(build, "compile.log")
    try:
        with open(compile_log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL compile passed its {arguments.timeout} s limit")
        return 1
    if result.returncode != 0:
        with open(compile_log) as handle:
            print(handle.read()[-3000:])
        print(f"FAIL compile failed, see {compile_log}")
        return 1

    # Simulate
    simulation_log = os.path.join(build, "simulation.log")
    try:
        with open(simulation_log, "w") as log:
            result = subprocess.run(["vvp", "-n", simulation], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL simulation passed its {arguments.timeout} s limit")
        return 1
    with open(simulation_log) as handle:
        text = handle.read()
    for line in re.findall(r"^(?:idle|job):.*$", text, flags=re.M):
        print(line)
    if result.returncode != 0:
        print(text[-3000:])
        print(f"FAIL simulation exited with {result.returncode}")
        return 1
    summary = re.findall(r"^RESET_X (PASS|FAIL)\b(.*)$", text, flags=re.M)
    if not summary:
        print(text[-3000:])
        print("FAIL the simulation printed no summary line")
        return 1
    verdict, detail = summary[-1]
    if verdict != "PASS":
        print(f"FAIL{detail}")
        print("FAIL: four-state reset simulation")
        return 1
    print(f"PASS: four-state reset simulation,{detail}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
