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
RTL of commit 75f94ab (mutants from commit 88c8f93, coverage from commit
56b511f). Physical figures come from the release run, a clean clone of
commit e1a9fa5 built by `make views` and `make signoff` on 12 threads
(`runs/release_e1a9fa5.rst`), which took the global-route settings of
commit 27818dd before its global route. It routed with no violation; its
sign-off run had not ended when this table was written, so nothing is
signed off yet.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained workload | at most 320 lane-cycles a tile | 259.5 (129.77 cycles at 2 lanes) | bench `workload` | met |
| Peak rate | 256 / LANES cycles a tile | 128.00 | bench `peak` | met |
| Fill latency | at most 12 cycles | 12 | bench `fill_latency` | met, no margin |
| Core clock at SS, placed | within about 5% (-47 ps) before the tree | WNS -14.8 ps, 7 endpoints | release | met |
| Core clock at SS | 943 ps, slack >= 0 | -15.7 ps routed (flow's final report, TNS -85.8 ps); -1.1 ps after the tree | release | open |
| Hold at FF | slack >= 0 | -42.4 ps routed (flow's final report, a shift path); -61.1 ps at global route after its bounded repair | release | open |
| SLVT share | at most 28% of cells | 1.75% at global route | release | met so far |
| Hold buffers | under 8% of cell area | 7.52% (14,976) at global route | release | met so far, little margin |
| Clock skew | project budget 47.2 ps | registers within 39 ps (p1 to p99) after leaf balancing, flow's wire model | release | open until extracted |
| Starting utilization | 48% | 48.0% | rtl6 | met |
| Outline | 5:1 | 441.29 x 88.29 um core | release | met |
| Macro orientation | R0, R180, MX or MY | R0 and MY | release | met |
| Cell count | about 50,000 (estimate) | 88,816 placed, 107,114 at global route | release | over the estimate |
| Global route | no overflow | 0 (831 mm of wire) | release | met |
| Detailed route | no violation | 0 after eight passes (2 h 36 min on 12 threads) | release | met |
| Static IR drop | at most 3% per rail | not yet run | | open |
| Testbench | every run passes | 12 of 12, 38.95 s under load | bench | met |
| Gate-level runs | every run passes | 12 of 12 on the synthesized netlist, three random starts and all ones | release netlist | met on synthesis |
| Coverage | 90% lines and branches | 100.0% lines, 99.7% branches | commit 56b511f | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20; survivors 12, 29, 91, 104 listed | mutants, commit 88c8f93 | met, survivors listed |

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
balancing, and global route without overflow. The RTL is frozen.

Open: the release run routed with no violation and wrote its GDS, but its
sign-off run had not ended when this was written, and every check that needs
the final database stands in `signoff/pending`. The flow's final report
reads -15.7 ps setup and -42.4 ps hold. Hold after global route's bounded
repair was -61.1 ps;
`make eco` repairs a routed database in place but has not been run. Hold
buffers take 7.52% of the cell area against 8%. The banks' own clock
buffers (commit 5833742) came after the release run's tree. The cell count
is about 2.1 times the estimate after the tree and repairs.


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
