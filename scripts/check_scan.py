#!/usr/bin/env python3
# ============================================================================
# check_scan.py        Scan chain trace and shift simulation of dwp
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ICARUS_VERSION = 13
BENCH = os.path.join(ROOT, "tests", "scan", "dwp_scan_tb.sv")
MODELS = os.path.join(ROOT, "tb", "models")
CLOCK_GATE_MODEL = "ICGx1_ASAP7_75t_L"
CHAINS = 8
SEARCH_DEPTH = 12

# Typical libraries of every Vt, from which the cell models are built
LIBRARY_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBRARY_FLAVOURS = ("LVT", "RVT", "SLVT")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def literal_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if any(c in "xz?" for c in digits):
        return ["constx"] * width
    value = int(digits, base)
    return [f"const{(value >> n) & 1}" for n in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def parse_netlist(path, top):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"expected '{value}' near '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def skip_statement():
        nonlocal position
        while tokens[position] != ";":
            position += 1
        position += 1

    def bits(module):
        """Bits of one expression, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = bits(module)
                expect("}")
                return inner * count
            result = []
            while True:
                result += bits(module)
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return result
        if "'" in token:
            position += 1
            return literal_bits(token)
        if re.fullmatch(r"\d+", token):
            position += 1
            return literal_bits(f"32'd{token}")
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{token}[{n}]" for n in range(high, low + step, step)]
        if token in module.ranges:
            high, low = module.ranges[token]
            step = -1 if high >= low else 1
            return [f"{token}[{n}]" for n in range(high, low + step, step)]
        return [token]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        skip_statement()
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in DECLARATIONS:
                position += 1
                while tokens[position] in ("wire", "reg", "signed"):
                    position += 1
                span = None
                if tokens[position] == "[":
                    span = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                skip_statement()
            elif keyword == "assign":
                position += 1
                while True:
                    left = bits(module)
                    expect("=")
                    right = bits(module)
                    module.assigns.append((left, right))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword in ("parameter", "localparam", "specify", "initial", "always", "function", "task"):
                raise NetlistError(f"'{keyword}' in module {module.name}: not a structural netlist")
            else:
                master = keyword
                position += 1
                if tokens[position] == "#":
                    raise NetlistError(f"parameters on an instance of {master}")
                name = tokens[position]
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] != ".":
                        raise NetlistError(f"instance {name} of {master} is connected by position")
                    pin = tokens[position + 1]
                    position += 2
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else bits(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances[name] = (master, pins)
        position += 1

    if top not in modules:
        raise NetlistError(f"no module {top}")
    if len(modules) > 1:
        others = sorted(name for name in modules if name != top)
        raise NetlistError(f"the netlist is not flat (modules {', '.join(others[:5])})")
    return modules[top]


def port_directions(paths):
    """Pin directions of every module in the model files, by module and pin."""
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            declarations = r"\b(input|output|inout)\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;|\))"
            for declaration in re.finditer(declarations, match.group(2), flags=re.S):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic|signed)\b", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    pins.setdefault(name, declaration.group(1))
            directions[match.group(1)] = pins
    return directions


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(reversed(left), reversed(right)):
                self.union(a, b)
        self.loads = {}
        self.masters = {}
        for name, (master, pins) in module.instances.items():
            self.masters[name] = master
            for pin, net_bits in pins.items():
                if len(net_bits) == 1 and directions[master].get(pin) == "input":
                    self.loads.setdefault(self.find(net_bits[0]), []).append((name, pin))
        self.outputs = {}
        for port, direction in module.ports.items():
            if direction != "output":
                continue
            for bit in self.port_bits(port):
                self.outputs.setdefault(self.find(bit), []).append(bit)

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{n}]" for n in range(high, low + step, step)]
        return [port]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # Constants and ports stay the name of a merged net
            if b.startswith("const") or b in self.module.ports or b.split("[")[0] in self.module.ports:
                a, b = b, a
            self.parent[b] = a

    def pin_net(self, instance, pin):
        net_bits = self.module.instances[instance][1].get(pin, [])
        return self.find(net_bits[0]) if len(net_bits) == 1 else None

    def buffered(self, port):
        """The port's net and every net that buffers alone derive from it."""
        nets = {self.find(port)}
        frontier = list(nets)
        while frontier:
            net = frontier.pop()
            for instance, pin in self.loads.get(net, []):
                if pin == "A" and self.masters[instance].startswith(("BUF", "HB")):
                    output = self.pin_net(instance, "Y")
                    if output and output not in nets:
                        nets.add(output)
                        frontier.append(output)
        return nets


def is_scan_flop(master):
    return master.startswith("SDF")


def next_stages(graph, net, test_mode_nets):
    """Scan inputs and scan_out ports that a net reaches through buffers,
    inverters and the test_mode gate, each with the inversions on the way."""
    found = []
    seen = set()
    frontier = [(net, 0, 0)]
    while frontier:
        current, inversions, depth = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in graph.outputs.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inversions))
        for instance, pin in graph.loads.get(current, []):
            master = graph.masters[instance]
            if is_scan_flop(master):
                if pin == "SI":
                    found.append(("flop", instance, inversions))
                continue
            if depth >= SEARCH_DEPTH:
                continue
            output = graph.pin_net(instance, "Y")
            if output is None:
                continue
            if pin == "A" and master.startswith(("BUF", "HB")):
                frontier.append((output, inversions, depth + 1))
            elif pin == "A" and master.startswith("INV"):
                frontier.append((output, inversions ^ 1, depth + 1))
            elif master.startswith("AND"):
                others = [graph.pin_net(instance, other) for other in graph.module.instances[instance][1]
                          if other not in (pin, "Y")]
                if others and all(other in test_mode_nets for other in others):
                    frontier.append((output, inversions, depth + 1))
    return found


def trace(graph):
    """Chains from scan_in to scan_out, failures that stop the simulation,
    and failures that don't."""
    failures = []
    warnings = []
    notes = []
    test_mode_nets = graph.buffered("test_mode")
    scan_enable_nets = graph.buffered("scan_en")
    scan_flops = sorted(name for name, master in graph.masters.items() if is_scan_flop(master))
    chains = {}
    chained = set()

    for index in range(CHAINS):
        net = graph.find(f"scan_in[{index}]")
        inversions = 0
        flops = []
        end = None
        while True:
            stages = next_stages(graph, net, test_mode_nets)
            where = f"after {flops[-1]}" if flops else "at scan_in"
            if not stages:
                failures.append(f"chain {index} is broken {where}: the shift path reaches no scan input or scan_out")
                break
            if len(stages) > 1:
                targets = ", ".join(target for _, target, _ in stages[:4])
                failures.append(f"chain {index} forks {where} into {len(stages)} stages ({targets})")
                break
            kind, target, extra = stages[0]
            inversions ^= extra
            if kind == "port":
                end = target
                if target != f"scan_out[{index}]":
                    failures.append(f"chain {index} ends at {target}, not scan_out[{index}]")
                break
            if target in chained:
                failures.append(f"chain {index} reaches {target} a second time")
                break
            chained.add(target)
            flops.append(target)
            pins = graph.module.instances[target][1]
            if "QN" in pins:
                inversions ^= 1
                net = graph.pin_net(target, "QN")
            else:
                net = graph.pin_net(target, "Q")
            if net is None:
                failures.append(f"chain {index} is broken at {target}: its output is not connected")
                break
        chains[index] = {"flops": flops, "invert": inversions, "end": end}
        notes.append(f"chain {index}: {len(flops)} flops, {'inverting' if inversions else 'not inverting'}, ends at {end}")
        if end and not flops:
            failures.append(f"chain {index} holds no flop")

    # Scan flops off every chain, and shift enables
    loose = [name for name in scan_flops if name not in chained]
    if loose:
        warnings.append(f"{len(loose)} of {len(scan_flops)} scan flops are on no chain (first {', '.join(loose[:3])})")
    for kind, names in (("scan flop", scan_flops),
                        ("clock gate", sorted(n for n, m in graph.masters.items() if m.startswith("ICG")))):
        off = [name for name in names if graph.pin_net(name, "SE") not in scan_enable_nets]
        if off:
            warnings.append(f"{len(off)} {kind}s have SE off scan_en (first {', '.join(off[:3])})")
    notes.append(f"{len(scan_flops)} scan flops, {len(chained)} on chains")
    return chains, failures, warnings, notes


# ----------------------------------------------------------------------------
# Simulation models
# ----------------------------------------------------------------------------
def cell_library(build):
    """Verilog of the kit's cells in every Vt, built by yosys from the typical Liberty."""
    output = os.path.join(build, "asap7_cells.v")
    if os.path.isfile(output):
        return output
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the kit's Liberty can't be found")
    library = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in LIBRARY_FAMILIES:
        for flavour in LIBRARY_FLAVOURS:
            pattern = re.compile(rf"asap7sc7p5t_{family}_{flavour}_TT_nldm_\d+\.lib(\.gz)?$")
            matches = sorted(name for name in os.listdir(library) if pattern.match(name))
            if not matches:
                raise NetlistError(f"no typical {family} {flavour} Liberty in {library}")
            files.append(os.path.join(library, matches[0]))
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    script += f" write_verilog -noattr {output}.part"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    if result.returncode != 0:
        raise NetlistError("yosys could not build the cell models: " + result.stderr.strip()[-800:])
    os.replace(f"{output}.part", output)
    return output


def extra_models(module, directions, path):
    """Clock gates of other sizes and flavours take the project's model, and
    physical-only cells become empty modules."""
    lines = []
    for master in sorted({master for master, _ in module.instances.values()} - set(directions)):
        connected = any(pins for name, (m, pins) in module.instances.items() if m == master)
        if master.startswith("ICG"):
            lines += [f"module {master} (input CLK, input ENA, input SE, output GCLK);",
                      f"  {CLOCK_GATE_MODEL} u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule"]
        elif not connected:
            lines += [f"module {master};", "endmodule"]
        else:
            raise NetlistError(f"no simulation model for {master}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
def netlist_from_database(database, build):
    output = os.path.join(build, "dwp_from_db.v")
    script = os.path.join(build, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\nwrite_verilog {{{output}}}\nexit\n")
    result = subprocess.run(["openroad", "-no_splash", "-exit", script], capture_output=True, text=True,
                            timeout=1800)
    if result.returncode != 0 or not os.path.isfile(output):
        raise NetlistError("openroad could not write the netlist: " + (result.stdout + result.stderr)[-800:])
    return output


def simulate(netlist, models, chains, build, timeout):
    simulation = os.path.join(build, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-s", "dwp_scan_tb", BENCH, netlist] + models
    try:
        with open(os.path.join(build, "compile.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"compile passed its {timeout} s limit"
    if result.returncode != 0:
        return None, f"compile failed, see {os.path.join(build, 'compile.log')}"

    arguments = []
    for index, chain in chains.items():
        arguments += [f"+length{index}={len(chain['flops'])}", f"+invert{index}={chain['invert']}"]
    log_path = os.path.join(build, "simulation.log")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["vvp", "-n", simulation] + arguments, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"simulation passed its {timeout} s limit"
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode != 0:
        return None, f"simulation exited with {result.returncode}, see {log_path}"
    return text, None


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a dwp netlist and shift a pattern through them.")
    parser.add_argument("netlist", help="flat Verilog netlist, or an OpenROAD database (.odb) to write one from")
    parser.add_argument("--top", default="dwp")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    arguments = parser.parse_args()

    os.makedirs(arguments.build, exist_ok=True)
    for tool in ("iverilog", "vvp", "yosys"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not installed")
            return 1
    version = re.search(r"version (\d+)", subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout)
    if not version or int(version.group(1)) < ICARUS_VERSION:
        print(f"FAIL Icarus {ICARUS_VERSION} or later is needed, found {version.group(0) if version else 'none'}")
        return 1
    if not os.path.isfile(arguments.netlist):
        print(f"FAIL cannot read {arguments.netlist}")
        return 1

    try:
        netlist = arguments.netlist
        if netlist.endswith(".odb"):
            netlist = netlist_from_database(netlist, arguments.build)
        cells = cell_library(arguments.build)
        project_models = sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS) if name.endswith(".v"))
        directions = port_directions([cells] + project_models)
        module = parse_netlist(netlist, arguments.top)
        if not module.instances:
            raise NetlistError("the netlist holds no cells")
        extra = extra_models(module, directions, os.path.join(arguments.build, "extra_cells.v"))
        directions.update(port_directions([extra]))
        graph = Graph(module, directions)
    except (NetlistError, OSError, IndexError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        return 1

    chains, failures, warnings, notes = trace(graph)
    for note in notes:
        print(note)
    for failure in failures + warnings:
        print(f"FAIL {failure}")
    if failures:
        print(f"FAIL: scan chains, {len(failures + warnings)} failures in the trace, not simulated")
        return 1

    text, error = simulate(netlist, [cells, extra] + project_models, chains, arguments.build, arguments.timeout)
    if error:
        print(f"FAIL {error}")
        return 1
    for line in re.findall(r"^CHAIN .*$", text, flags=re.M):
        print(line)
    results = re.findall(r"^CHAIN (\d+) .*$", text, flags=re.M)
    summary = re.findall(r"^SCAN (PASS|FAIL)\b.*$", text, flags=re.M)
    if not summary:
        print("FAIL the simulation printed no summary line")
        return 1
    if summary[-1] != "PASS" or sorted(map(int, results)) != list(range(CHAINS)):
        print(f"FAIL: scan shift simulation, see {os.path.join(arguments.build, 'simulation.log')}")
        return 1
    if warnings:
        print(f"FAIL: scan chains shift, but {len(warnings)} failures in the trace")
        return 1
    lengths = ", ".join(str(len(chains[index]["flops"])) for index in range(CHAINS))
    print(f"PASS: scan chains of {lengths} flops shift from scan_in to scan_out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
