#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py  Clock insertion delay and skew of dwp
# ============================================================================

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

PERIODS_PS = {"clk": 943.0, "pclk": 10000.0}
SKEW_SHARE = 0.05
INSERTION_SHARE = 0.40
PORT_SHARE = 0.05
PORT_FLOOR_PS = 30.0

INTERFACES = [
    ("AXI4", "clk", ["m_axi_*"]),
    ("stream", "clk", ["out_*"]),
    ("APB", "pclk", ["apb_*", "irq"]),
]

CORNERS = {"slow": "SS", "fast": "FF"}
LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_FLAVOURS = ("LVT", "RVT", "SLVT")
MACRO_LIBRARIES = ("fakeram_256x128.lib", "fakeram7_64x28.lib")


# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
SESSION = r"""
foreach library $libraries {
  read_liberty $library
}
read_db $database

foreach {name period} $periods {
  if {[llength [get_ports -quiet $name]] == 0} {
    puts "ERROR no clock port $name"
    exit 1
  }
  create_clock -name $name -period $period [get_ports $name]
}
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "NOTE parasitics estimated from placement"
}

# Sinks: edge-triggered registers and macro clock pins
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] register
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    dict set sinks [get_full_name $pin] macro
  }
}

dict for {name kind} $sinks {
  set pin [get_pins $name]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set net [get_nets -quiet -of_objects $pin]
  set on_port [expr {[llength $net] && [llength [get_ports -quiet -of_objects $net]]}]
  puts [format "SINK %s %s %s %s %s %d" $name $kind [join [lsort $clocks] ,] \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $on_port]
}

# Registers and macros on each interface's paths. The start points of an
# output can be input ports too, so cells are matched to sinks by name.
foreach {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  set inputs [get_ports -quiet $patterns -filter "direction==input"]
  set outputs [get_ports -quiet $patterns -filter "direction==output"]
  puts "PORTS $interface [llength $ports]"
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -flat -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -flat -to $outputs -startpoints_only -only_cells]
  }
  foreach cell $cells {
    puts "PORT $interface [get_full_name $cell]"
  }
}
puts "DONE"
"""


def libraries(flow_home, corner):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in LIBRARY_FAMILIES:
        for flavour in LIBRARY_FLAVOURS:
            pattern = re.compile(rf"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_\d+\.lib(\.gz)?$")
            matches = sorted(name for name in os.listdir(folder) if pattern.match(name))
            if not matches:
                raise ValueError(f"no {corner} {family} {flavour} Liberty in {folder}")
            files.append(os.path.join(folder, matches[0]))
    for name in MACRO_LIBRARIES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            raise ValueError(f"no Liberty {path}")
        files.append(path)
    return files


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def measure(database, corner, spef, flow_home, build, timeout):
    """Sink arrivals in ps and the interfaces' clock pins, from one session."""
    script = os.path.join(build, f"clock_tree_{corner}.tcl")
    log_path = os.path.join(build, f"clock_tree_{corner}.log")
    with open(script, "w") as handle:
        handle.write(f"set libraries [list {tcl_list(libraries(flow_home, CORNERS[corner]))}]\n")
        handle.write(f"set database {{{os.path.abspath(database)}}}\n")
        handle.write(f"set spef {{{os.path.abspath(spef) if spef else ''}}}\n")
        handle.write(f"set rc_script {{{os.path.join(flow_home, 'platforms', 'asap7', 'setRC.tcl')}}}\n")
        handle.write(f"set periods [list {tcl_list(v for pair in PERIODS_PS.items() for v in pair)}]\n")
        handle.write("set interfaces [list " + " ".join(
            f"{name} [list {tcl_list(patterns)}]" for name, _, patterns in INTERFACES) + "]\n")
        handle.write(SESSION)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_splash", "-exit", script], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ValueError(f"openroad passed its {timeout} s limit at the {corner} corner, see {log_path}")
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0 or not re.search(r"^DONE$", text, flags=re.M):
        errors = re.findall(r"^.*(?:ERROR|Error).*$", text, flags=re.M)
        raise ValueError(f"openroad failed at the {corner} corner ({'; '.join(errors[:3]) or 'no summary'}), "
                         f"see {log_path}")

    sinks = {}
    for line in re.findall(r"^SINK .*$", text, flags=re.M):
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"unparsed line in {log_path}: {line}")
        _, name, kind, clocks, late, early, on_port = fields
        try:
            sinks[name] = {"kind": kind, "clocks": clocks.split(",") if clocks else [],
                           "late": float(late), "early": float(early), "on_port": on_port == "1"}
        except ValueError:
            raise ValueError(f"sink {name} has no arrival at the {corner} corner: {line}")
    ports = {name: set() for name, _, _ in INTERFACES}
    port_counts = {}
    for interface, count in re.findall(r"^PORTS (\S+) (\d+)$", text, flags=re.M):
        port_counts[interface] = int(count)
    cells = {}
    for name in sinks:
        cells.setdefault(name.rpartition("/")[0], []).append(name)
    for interface, cell in re.findall(r"^PORT (\S+) (\S+)$", text, flags=re.M):
        ports[interface].update(cells.get(cell, []))
    notes = re.findall(r"^NOTE (.*)$", text, flags=re.M)
    return sinks, ports, port_counts, notes


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def judge(corner, sinks, ports, port_counts):
    failures = []
    notes = []
    if not sinks:
        return [f"{corner}: no register or macro clock pin found"], notes

    unclocked = sorted(name for name, sink in sinks.items() if len(sink["clocks"]) != 1)
    if unclocked:
        failures.append(f"{corner}: {len(unclocked)} sinks are reached by no clock or by several "
                        f"(first {', '.join(unclocked[:3])})")

    means = {}
    for clock, period in PERIODS_PS.items():
        members = {name: sink for name, sink in sinks.items() if sink["clocks"] == [clock]}
        if not members:
            failures.append(f"{corner}: {clock} reaches no register")
            continue
        on_port = sorted(name for name, sink in members.items() if sink["on_port"])
        if on_port:
            failures.append(f"{corner}: {len(on_port)} of {len(members)} {clock} sinks hang on the clock port's "
                            f"own net, so no tree is built (first {on_port[0]})")
        late = {name: sink["late"] for name, sink in members.items()}
        registers = [sink["late"] for sink in members.values() if sink["kind"] == "register"]
        means[clock] = sum(registers) / len(registers) if registers else sum(late.values()) / len(late)
        earliest = min(late, key=late.get)
        latest = max(late, key=late.get)
        skew = late[latest] - late[earliest]
        skew_limit = SKEW_SHARE * period
        insertion_limit = INSERTION_SHARE * period
        macros = sum(1 for sink in members.values() if sink["kind"] == "macro")
        notes.append(f"{corner:5s} {clock:5s} sinks {len(members):6d} ({macros} macro)   insertion "
                     f"{late[earliest]:7.1f} to {late[latest]:7.1f} ps, mean {means[clock]:7.1f}   "
                     f"skew {skew:6.1f} ps (limit {skew_limit:.1f})")
        if skew > skew_limit:
            failures.append(f"{corner}: {clock} skew {skew:.1f} ps is over {skew_limit:.1f} ps "
                            f"({earliest} {late[earliest]:.1f} to {latest} {late[latest]:.1f})")
        if late[latest] > insertion_limit:
            failures.append(f"{corner}: {clock} insertion delay {late[latest]:.1f} ps at {latest} is over "
                            f"{insertion_limit:.1f} ps")

    for interface, clock, patterns in INTERFACES:
        if not port_counts.get(interface):
            failures.append(f"{corner}: no port matches {' '.join(patterns)}")
            continue
        if clock not in means:
            continue
        pins = sorted(pin for pin in ports[interface] if pin in sinks and sinks[pin]["clocks"] == [clock])
        if not pins:
            failures.append(f"{corner}: no {clock} register lies on a path of the {interface} ports")
            continue
        limit = max(PORT_SHARE * PERIODS_PS[clock], PORT_FLOOR_PS)
        offsets = {pin: sinks[pin]["late"] - means[clock] for pin in pins}
        worst = max(offsets, key=lambda pin: abs(offsets[pin]))
        spread = max(offsets.values()) - min(offsets.values())
        notes.append(f"{corner:5s} {interface:6s} {len(pins):5d} port sinks on {clock}, "
                     f"{min(offsets.values()):+6.1f} to {max(offsets.values()):+6.1f} ps from the mean, "
                     f"spread {spread:5.1f} ps (limit {limit:.1f} from the mean)")
        if abs(offsets[worst]) > limit:
            failures.append(f"{corner}: {interface} port sink {worst} lies {offsets[worst]:+.1f} ps from the "
                            f"mean {clock} arrival, beyond {limit:.1f} ps")
    return failures, notes


def main():
    parser = argparse.ArgumentParser(description="Measure the clock insertion delay and skew of a dwp database.")
    parser.add_argument("database", help="OpenROAD database after clock tree synthesis (.odb)")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics for slow or fast (default: estimated from placement)")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS),
                        help="corners to measure (default: slow and fast)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "clock_tree"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each openroad session")
    arguments = parser.parse_args()

    corners = arguments.corner or ["slow", "fast"]
    failures = []
    notes = []
    try:
        if shutil.which("openroad") is None:
            raise ValueError("openroad is not installed")
        if not os.path.isfile(arguments.database):
            raise ValueError(f"cannot read {arguments.database}")
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        if not os.path.isdir(os.path.join(flow_home, "platforms", "asap7")):
            raise ValueError(f"no ASAP7 platform under {flow_home}")
        spefs = {}
        for entry in arguments.spef:
            corner, _, path = entry.partition("=")
            if corner not in CORNERS or not os.path.isfile(path):
                raise ValueError(f"cannot use parasitics {entry}")
            spefs[corner] = path
        os.makedirs(arguments.build, exist_ok=True)
        for corner in corners:
            sinks, ports, port_counts, session_notes = measure(arguments.database, corner, spefs.get(corner),
                                                               flow_home, arguments.build, arguments.timeout)
            notes += [f"note: {corner}: {note}" for note in session_notes]
            corner_failures, corner_notes = judge(corner, sinks, ports, port_counts)
            failures += corner_failures
            notes += corner_notes
    except (OSError, ValueError) as error:
        for note in notes:
            print(note)
        print(f"FAIL {error}")
        return 1

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{'FAIL' if failures else 'PASS'}: clock insertion delay and skew, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
