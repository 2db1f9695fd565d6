# Conesus-DWP

Conesus-DWP (`dwp`) is a tile-binned projective warp engine for a
surround-view camera SoC. It reads an 8-bit source plane in 8x8-pixel blocks
over an AXI4 read master, maps every output pixel through a 3x3 homography,
interpolates bilinearly and streams the output as 16x16-pixel tiles, one
128-bit row a transfer. A four-way tile cache of four 256x128 data banks and
four 64x28 tag arrays feeds a patch register file and the bilinear lanes. The
block is one flat ASAP7 level at 943 ps (1.06 GHz at SS, 0.63 V, 100 C), with
an APB slave on an asynchronous 100 MHz clock.

![Routed dwp](doc/figures/dwp_routed.png)

The picture is the routed design of the release run (cells and M1 to M3,
filler cells left out). The four data banks stand upright in two facing
pairs, the east pair flush with the east edge, and the register file,
coordinate unit, lanes and output row sit in the channel between them. It
is made by `scripts/layout_picture.py`.

## Targets and results

The following table gives each target against its measured figure and the
run that gave it. Bench figures come from the bench of commit 56b511f on the
RTL of commit 75f94ab (mutants from the sign-off run). Physical figures come
from the first release run, a clean clone of commit e1a9fa5 built by `make
views` and `make signoff` (`runs/release_e1a9fa5.rst`), which took the
global-route settings of commit 27818dd before its global route, and from
its ECO copy. The release run's leaf balancing buffers shared their nets'
names, so its final netlist could not be read; the ECO copy (variant
`base-eco`) renamed them, and its sign-off run (`signoff run
signoff/dwp.toml -D variant=base-eco`) gives the sign-off figures below.
That copy's database step also rewrote the routed wires, since it
extracted parasitics before writing the database (`runs/eco_e1a9fa5.rst`),
so its layout-check figures stand for the copy alone; its timing, power and
IR figures come from the same wires in another order. The step is fixed in
commit 428a3c9, whose copy's DEF equals the release run's line for line. A
second release run (`runs/release_6190ef9.rst`), one uninterrupted `make
signoff` from a clean clone of commit 6190ef9, is in detailed route, and
its stage figures so far stand in its record. Nothing is signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained workload | at most 320 lane-cycles a tile | 259.5 (129.77 cycles at 2 lanes) | bench `workload` | met |
| Peak rate | 256 / LANES cycles a tile | 128.00 | bench `peak` | met |
| Fill latency | at most 12 cycles | 12 | bench `fill_latency` | met, no margin |
| Core clock at SS, placed | within about 5% (-47 ps) before the tree | WNS -14.8 ps, 7 endpoints | release | met |
| Setup, func, SS | slack >= 0 | -12.0 ps, 7 of 29,653 endpoints | sign-off, ECO copy | open |
| Hold, func and shift, FF | slack >= 0 | -61.8 ps, 525 endpoints (TNS -6.5 ns); -36.1 ps at SS | sign-off, ECO copy | open |
| Slew | 0.32 ns | 42 pins over at SS (worst 0.512 ns) | sign-off, ECO copy | open |
| SLVT share | at most 28% of cells | 1.75% | release, final | met |
| Hold buffers | under 8% of cell area | 7.52% (14,976) | release, final | met, little margin |
| Port-register skew | 47.2 ps from the mean | 51.9 ps (bank_write_data[511]_reg, 12 of 343 over) | sign-off, ECO copy | open |
| Clock slew | 60 ps | 148 clock pins over at TT (worst 158.8 ps) | sign-off, ECO copy | open |
| Clock skew, own script | project budget 47.2 ps, insertion 377.2 ps | 139.9 ps skew, 571.5 ps insertion at SS | `check_clock_tree.py`, ECO copy | open |
| Static IR drop | at most 3% per rail | 3.39% VDD, 4.66% VSS (tag array 0) | sign-off, ECO copy | open |
| Starting utilization | 48% | 48.0% | rtl6 | met |
| Outline | 5:1 | 441.29 x 88.29 um core | release | met |
| Macro orientation | R0, R180, MX or MY | R0 and MY | release | met |
| Cell count | about 50,000 (estimate); synthesis at most 1.5 x 100,000 | 92,799 synthesized, 107,114 final | release | over the estimate, size check passed |
| Global route | no overflow | 0 (831 mm of wire) | release | met |
| Detailed route | no violation | 0 after eight passes (2 h 36 min on 12 threads) | release | met |
| DRC | no class beyond a stock block's | passed (90 of 450 windows) | sign-off, release | met |
| LVS | clean | passed on the release GDS; the ECO copy's GDS lacks 18 M2 wires (its step's fault, fixed) | sign-off | open on the copy |
| Routing check | no router rule broken | passed on the release run; thousands of corner-spacing markers on the ECO copy (its step's fault, fixed) | sign-off | open on the copy |
| Equivalence | final netlist equals RTL | passed | sign-off, ECO copy | met |
| RTL comparison | final netlist's next states equal the RTL's | 2 outputs, 3,835 registers and 36 macro inputs differ: about 1,300 RTL registers that synthesis merged, tied off or renamed have no partner (`runs/synth_keep_registers.rst`) | sign-off, ECO copy | open |
| Gate-level runs, final netlist | every run passes | 12 of 12 from three random starts and all ones | sign-off, ECO copy | met |
| Scan shift | every chain shifts | 8 chains (14,441 flops) shift from scan_in to scan_out | `check_scan.py`, ECO copy | met |
| Testbench | every run passes, under 40 s | 12 of 12; 37.2 s beside a detailed route, 38.2 s and 42.4 s in loaded sign-off runs | `make bench`, sign-off | met, over the 40 s budget when loaded |
| Gate-level runs | every run passes | 12 of 12 on the synthesized netlist | sign-off | met on synthesis |
| Coverage | 90% lines and branches | 100.0% lines, 99.7% branches | sign-off | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20; survivors 12, 29, 91, 104 listed | sign-off | met, survivors listed |

The design is one flat level, so the flat-timing item of the sign-off run is
the level's own timing.

## RTL freeze

The RTL is frozen at commit 75f94ab, the RTL of the release run. Any later
change to `rtl/` or `design.json` needs a reason from a report, a review or
a failing test, written in its commit. The frozen outline, derived from the
first synthesis in Physical Design section 2, is:

| Item | Size |
|---|---|
| Die | 445.608 x 92.61 um |
| Core | 441.288 x 88.29 um (327 rows of 8,172 sites), core offset 2.16 um |
| Starting utilization | 48% with scan flops and macros |

## Status

Closed: the specification and interface, the review table with both
reviews, the two Murphi models, the bit-exact reference model, the whole RTL
at two lanes, the self-checking testbench with twelve runs, coverage and
mutants in CI, the constraints of both modes and of the flow, the
upright-bank floorplan, scan stitching, the clock tree plan with leaf
balancing, and a release run from a clean clone through detailed route
with no violation, GDS, the hand-off views and a full sign-off run of both
modes at SS, TT and FF. The RTL is frozen.

Open: timing (setup -12.0 ps on 7 endpoints, hold -61.8 ps on 525 at FF,
mostly shift paths across the clock tree's late leaves), 42 pins over the
slew limit, port-register skew, clock slew, static IR drop (4.66% on VSS)
and the sign-off run's RTL comparison; every miss stands in
`signoff/pending` with its figure. The comparison fails because stock
synthesis leaves about 1,300 RTL registers without a partner of the same
name, while equivalence with the synthesized netlist passes. Name-keeping
synthesis passes (`DWP_KEEP_REGISTERS=1` in `flow/synth.tcl`, off by
default) gave every flop an RTL name, but raised the starting utilization
to 49.40% against 48% within a point, so they are not in the flow.

The timing ECO (`make eco`) now keeps the routed wires exactly: the first
ECO copy's defects (18 M2 shapes missing, thousands of spacing markers) came
from extracting parasitics in the session that wrote the database, and the
script reads the SPEF instead. Its repair closed setup and hold on
sign-off's parasitics of the release database (7 cells resized, 409 hold
buffers), but its detailed route stopped twice with DRT-1231 on a register
pin that the ECO did not touch, so no repaired database exists yet
(`runs/eco_e1a9fa5.rst`).

The first release run was stopped at global route and continued with the
routing change of commit 27818dd, so it is not a single uninterrupted `make
signoff`, and its leaf balancing buffers carried their nets' names. The
second release run from a clean clone of commit 6190ef9 (naming fix, each
bank on its own clock buffer) ran as one `make signoff`. At global route it
held setup at -10.5 ps and hold at -22.2 ps after 294 hold buffers (first
run: +0.1 and -61.1 ps after 3,188). Its detailed route was left with 13
violations after its fifth pass and was still working when this README was
last written. Hold buffers took 7.52% of the cell area against 8% in the
first run.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `dwp` |
| `tb/` | Self-checking testbench (`dwp_tb`) and the macro and clock-gate simulation models |
| `model/` | Bit-exact reference model (Python) and the two Murphi protocol models |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the Tcl steps of the flow |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, physical design, verification, review and integration notes |
| `runs/` | Run table and a record of each run that decided something |
| `tests/` | Test inputs written by the project (`tests/cases/`) and the benches of the own checks |

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off, and Yosys with `read_slang`, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`, ASAP7 platform), Verilator 5, Icarus
Verilog 13, Python 3 with NumPy and pytest, and rumur for `make model`. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, run by `.ci/run`, is

    make check

It runs the model's tests, `signoff run signoff/dwp.toml --only
lock,design,bench`, the coverage and mutant checks, the flow through
placement with its own checks, `scripts/check_floorplan.py` and `signoff run
--early` on the placed database. A clean clone took about an hour. Other
targets:

| Target | Work |
|---|---|
| `make bench` | Sign-off bench check alone |
| `make mutants`, `make coverage` | Mutant and coverage checks of the bench |
| `make model` | Murphi models of the line protocol and the lookup pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make final` | Flow stages, each saving its database under `build/flow` |
| `make views` | Hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC) in `build/views` |
| `make own-checks` | Reset, cell-mix, layout, clock-tree and scan-shift scripts on the final build |
| `make selftest` | Each own check on its bad input |
| `make signoff` | Rebuild to GDS, the full sign-off run and the own checks |
| `make eco`, `make signoff-eco` | Timing ECO on a copy of the routed database, and its sign-off |
