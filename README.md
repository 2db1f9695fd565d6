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

PLACEHOLDER_FIGURE_NOTE

## Targets and results

PLACEHOLDER_TABLE

## Status

PLACEHOLDER_STATUS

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
