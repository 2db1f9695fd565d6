# Conesus-DWP

Conesus-DWP (`dwp`) is a tile-binned projective warp engine for a
surround-view camera SoC. It reads an 8-bit source plane in 8x8-pixel blocks
over an AXI4 read master, maps every output pixel through a 3x3 homography,
interpolates bilinearly and streams the output as 16x16-pixel tiles, one
128-bit row a transfer. A four-way tile cache of four 256x128 data banks and
four 64x28 tag arrays feeds a patch register file and the bilinear lanes. The
block is one flat ASAP7 level at 943 ps (1.06 GHz at SS, 0.63 V, 100 C), with
an APB slave on an asynchronous 100 MHz clock.

![Placed dwp](doc/figures/dwp_placed.png)

The picture is the placed design of run rtl6 (cells and M1 to M3). The four
data banks stand upright in two facing pairs, the east pair flush with the
east edge, and the register file, coordinate unit, lanes and output row sit
in the channel between them. It is made by `scripts/layout_picture.py`.

## Targets and results

The following table gives each target against its measured figure and the
run that gave it. Bench, coverage and mutant figures come from the RTL of
commit 75f94ab (the bench of commit c9863f5). Placement figures come from run
rtl6 (`runs/place_rtl6.rst`), the RTL of commit 75f94ab on the flow of
commit 1d8ca0b, whose tree was built by the flow of commit abc6494, and
global-route figures from run rtl5 (`runs/place_rtl5.rst`), the RTL of
commit 55e0c67. No run has reached
detailed route, so nothing is signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained workload | at most 320 lane-cycles a tile | 259.5 (129.77 cycles at 2 lanes) | bench `workload` | met |
| Peak rate | 256 / LANES cycles a tile | 128.00 | bench `peak` | met |
| Fill latency | at most 12 cycles | 12 | bench `fill_latency` | met, no margin |
| Core clock at SS, placed | within about 5% (-47 ps) before the tree | WNS -23.1 ps, 39 endpoints | rtl6 | met |
| Core clock at SS | 943 ps, slack >= 0 | -0.6 ps after the tree (placement parasitics), -109.6 ps at global route before repair | rtl6 | open |
| Hold at FF | slack >= 0 | 5.7 ps after the tree, -40.8 ps at global route before repair; rtl5's repair there stopped at -105.5 ps | rtl6, rtl5 | open |
| SLVT share | at most 28% of cells | 0.79% after the tree | rtl6 | met so far |
| Hold buffers | under 8% of cell area | 6.05% after the tree | rtl6 | met so far |
| Clock skew | project budget 47.2 ps | 130.9 ps at SS | rtl6 | open |
| Starting utilization | 48% | 48.0% | rtl6 | met |
| Outline | 5:1 | 441.29 x 88.29 um core | rtl6 | met |
| Macro orientation | R0, R180, MX or MY | R0 and MY | rtl6 | met |
| Cell count | about 50,000 (estimate) | 88,492 placed | rtl6 | over the estimate |
| Global route | no overflow | 0 (817 mm of wire) | rtl6, rtl5 | met |
| Bank pin access | every pin reachable | every pin has an access point | rtl5 | met |
| Static IR drop | at most 3% per rail | not yet run | | open |
| Testbench | every run passes | 12 of 12, 36.9 s | bench | met |
| Coverage | 90% lines and branches | 100.0% lines, 99.7% branches | CI dry run of commit 1d8ca0b | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 17 of 20; 5 survivors listed | mutants, commit c9863f5 | met, survivors listed |


## Status

Closed: the specification and interface, the review table with both
reviews, the two Murphi models, the bit-exact reference model, the whole RTL
at two lanes, the self-checking testbench with twelve runs, coverage and
mutants in CI, the constraints of both modes, and placement within 2.5% of
the period on the upright-bank floorplan (run rtl6). The second review's six
cases are entered as R1 to R6 in `doc/design_review.rst`: a core reset now
keeps an offered read address, counts bursts across any number of resets,
and every internal reset asserts on a clock edge.

Open: the clock tree has 131 ps of skew at SS, nearly three times the
project's budget, which brings over 11,000 hold buffers and left hold at
-105.5 ps at global route in run rtl5, so no run has reached detailed
route, GDS or a full sign-off run. `scan_en` still reaches the router unbuffered (14,267
pins). Every check that needs a routed database stands in
`signoff/pending`. The cell count is about 1.8 times the estimate. Mutant
survivors 105 and 91 still need tests. The RTL is not frozen.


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
| `make signoff` | Rebuild to GDS, the full sign-off run and the own checks (not yet run, see Status) |
