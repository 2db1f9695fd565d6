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

The picture is the placed design of run rtl2 (cells and M1 to M3; the data
banks form the 2x2 group at the north edge, the tag arrays stand west of
them). It is made by `scripts/layout_picture.py`.

## Targets and results

The following table gives each target against its measured figure and the run
that gave it. Bench figures come from `signoff run --only bench` on commit
7e8261c, whose RTL is the present one. Placement figures come from run rtl4,
the CI run of a clean clone of commit d999b85 with the same RTL
(`runs/place_rtl4.rst`), and from run rtl2 where so marked
(`runs/place_rtl2.rst`). Nothing is signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained workload | at most 320 lane-cycles a tile | 259.4 (129.69 cycles at 2 lanes) | bench `workload` | met |
| Peak rate | 256 / LANES cycles a tile | 128.00 | bench `peak` | met |
| Fill latency | at most 12 cycles | 12 | bench `fill_latency` | met, no margin |
| Core clock at SS | 943 ps, slack >= 0 | WNS -307.9 ps (placed, ideal clocks; -550.8 in rtl2) | rtl4 | open |
| Hold at FF | slack >= 0 | -4.3 ps (placed, ideal clocks) | rtl4 | open |
| SLVT share | at most 28% of cells | 1.1% | rtl4 | met so far |
| Hold buffers | under 8% of cell area | no clock tree yet | | open |
| Starting utilization | 48% | 47.4% | rtl4 | met, within a point |
| Outline | 5:1 | 444.1 x 88.8 um core | rtl4 | met |
| Cell count | about 50,000 (estimate) | 89,485 placed | rtl4 | over the estimate |
| Global route | no overflow | 0 | rtl2 | met |
| Bank pin access | every pin reachable | none on the turned banks (DRT-0073) | rtl2 | open |
| Static IR drop | at most 3% per rail | not yet run | | open |
| Testbench | every run passes | 12 of 12 | bench | met |
| Coverage | 90% lines and branches | 99.9% lines, 99.5% branches | coverage, commit 7e8261c | met |
| Mutants | 26 of 30, and 14 of 20 in control | 90% and 75% caught, 8 survivors | mutants, commit 7e8261c | met, survivors listed |


## Status

Closed: the specification and interface, the review table, the two Murphi
models, the bit-exact reference model and its sustained-rate estimate, the
whole RTL at two lanes, the self-checking testbench with twelve runs, the
constraints of both modes, the flow through placement with its floorplan,
pin, grid and scan-stitch scripts, and the project's own checks of reset
behaviour, Vt mix, hold buffers and scan chains.

Open: placed timing is 307.9 ps short in run rtl4 (550.8 in rtl2, before
the first RTL fixes). The line list query into the span sequencer and the
epoch compare of the fill-done strobe are the worst classes left. The turned data banks have no pin access for the router, so
the banks must be placed with their pins on a vertical edge, which changes
the floorplan. The cell count is about twice the estimate. No clock tree,
routing, GDS or full sign-off run has been made, and every check that needs
them stands in `signoff/pending`. The RTL is not frozen.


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

It runs the model's tests, `signoff run signoff/dwp.toml --only lock,design,bench`,
the flow through placement with its own checks, `scripts/check_floorplan.py`
and `signoff run --early` on the placed database. Other targets:

| Target | Work |
|---|---|
| `make bench` | Sign-off bench check alone |
| `make mutants`, `make coverage` | Mutant and coverage checks of the bench |
| `make model` | Murphi models of the line protocol and the lookup pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make groute` | Flow stages, each saving its database under `build/flow` |
| `make own-checks` | Reset, cell-mix and scan-shift scripts on the current build |
| `make signoff` | Full sign-off run (not yet reachable, see Status) |
