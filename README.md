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

The picture is the routed design of the third release run (cells and M1
to M3, filler cells left out). The four data banks stand upright in two facing
pairs, the east pair flush with the east edge, and the register file,
coordinate unit, lanes and output row sit in the channel between them. It
is made by `scripts/layout_picture.py`.

## Targets and results

The following table gives each target against its measured figure and the
run that gave it. Physical and sign-off figures come from the third release
run (release 3, `runs/release_54dd3e4.rst`): one uninterrupted `make signoff
NUM_CORES=12` from a clean clone of commit 54dd3e4, with `make views` beside
it once the GDS was written (4 h 26 min in all). Its sign-off run left
setup, hold, the RTL comparison and the record open; four checks failed
only on pending rows that had nothing left under them, and those rows are
removed. The block is not signed off.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained workload | at most 320 lane-cycles a tile | 259.5 (129.77 cycles at 2 lanes) | bench `workload`, release 3 | met |
| Peak rate | 256 / LANES cycles a tile | 128.00 | bench `peak`, release 3 | met |
| Fill latency | at most 12 cycles | 12 | bench `fill_latency`, release 3 | met, no margin |
| Core clock at SS, placed | within about 5% (-47 ps) before the tree | WNS -20.0 ps, TNS -186.0 ps | release 3 | met |
| Setup, func and shift, SS | slack >= 0 | -18.9 ps, 4 of 29,782 endpoints | sign-off, release 3 | open |
| Hold, func and shift, FF | slack >= 0 | -11.3 ps, 125 endpoints (TNS -0.53 ns); -1.6 ps at TT on one path; met at SS | sign-off, release 3 | open |
| Slew and capacitance | 0.32 ns | no pin over at SS, TT or FF (worst 0.293 ns at SS) | sign-off, release 3 | met |
| SLVT share | at most 28% of cells | 0.55% | release 3, final | met |
| Hold buffers | under 8% of cell area | 1.33% (2,453) | release 3, final | met |
| Port-register skew | 47.2 ps from the mean | 21.2 ps at SS | sign-off, release 3 | met |
| Clock slew | 60 ps at TT | no pin over (worst 33.8 ps) | sign-off, release 3 | met |
| Clock skew, own script | project budget 47.2 ps, insertion 377.2 ps | 103.9 ps skew, 435.5 ps insertion at SS; 74.3 ps skew at FF | `check_clock_tree.py`, release 3 | open |
| Static IR drop | at most 3% per rail, at the 18 feed points of each net | 2.11% VDD, 2.42% VSS (tag array 0) | sign-off, release 3 | met |
| Block's own drop goal | at most 2.5% | 2.42% | sign-off goals, release 3 | met |
| Starting utilization | 48% | 48.88% | release 3 | met |
| Die area (frozen outline) | 41,260 to 41,275 um2 | 41,268 um2 | sign-off goals, release 3 | met |
| Core aspect ratio (frozen outline) | 4.95 to 5.05 | 4.998 | sign-off goals, release 3 | met |
| Macro orientation | R0, R180, MX or MY | R0 and MY | release 3 | met |
| Cell count | about 50,000 (estimate); synthesis at most 1.5 x 100,000 | 92,695 synthesized, 92,697 standard cells final (own cell check) | release 3 | over the estimate, size check passed |
| Global route | no overflow | 0 (826 mm of wire) | release 3 | met |
| Detailed route | no violation | 0 after seven passes (1 h 46 min on 12 threads) | release 3 | met |
| DRC | no class beyond a stock block's | passed (90 of 450 windows) | sign-off, release 3 | met |
| LVS | clean | passed | sign-off, release 3 | met |
| Routing check | no router rule broken | passed | sign-off, release 3 | met |
| Equivalence | final netlist equals RTL | passed (with 125 clock gate copies) | sign-off, release 3 | met |
| RTL comparison | final netlist's next states equal the RTL's | outputs and macro inputs equal; 999 of 14,512 registers differ (957 unmatched, 42 different), with 182 RTL registers that synthesis merged with copies left without a partner (`runs/rtl_compare.rst`) | sign-off, release 3 | open |
| Gate-level runs | every run passes | 12 of 12 on the synthesized and 12 of 12 on the final netlist | sign-off, release 3 | met |
| Scan shift | every chain shifts | 8 chains (14,443 flops) shift from scan_in to scan_out | `check_scan.py`, release 3 | met |
| Testbench | every run passes, under 40 s | 12 of 12; 40 s in the sign-off run | sign-off, release 3 | met, at the 40 s budget when loaded |
| Coverage | 90% lines and branches | 100.0% lines, 99.7% branches | sign-off, release 3 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20; survivors 12, 29, 91, 104 listed | sign-off, release 3 | met, survivors listed |
| Power at TT | estimate | 57.9 mW on the workload | sign-off, release 3 | reported |

The design is one flat level, so the flat-timing item of the sign-off run is
the level's own timing.

## RTL freeze

The RTL is frozen at commit 75f94ab. The changes after the freeze name
their failing report in the commit: commit a7e7508 drives `m_axi_arlen[1:0]`
as constants, keeps lane 1's valid flops as an intentional duplicate and
reads `u_coord`'s base registers in place of copies, for the RTL comparison
(`runs/rtl_compare.rst`). The frozen outline, derived from the first
synthesis in Physical Design section 2, is:

| Item | Size |
|---|---|
| Die | 445.608 x 92.61 um |
| Core | 441.288 x 88.29 um (327 rows of 8,172 sites), core offset 2.16 um |
| Starting utilization | 48% with scan flops and macros |

## Status

Nothing is signed off. The last full run is release 3 (commit 54dd3e4),
whose figures fill the table above; commits after it change records,
documents and `signoff/pending` only.

Closed: the specification and interface, the review table with three
reviews, the two Murphi models, the bit-exact reference model, the whole RTL
at two lanes, the self-checking testbench with twelve runs, coverage and
mutants in CI, the constraints of both modes and of the flow, the
upright-bank floorplan, scan stitching and the scan order by clock leaf,
the designed clock tree (gate level of clock gate copies and buffers under
a TritonCTS top tree), the strengthened grid, three uninterrupted
`make signoff` runs from clean clones with detailed routes free of
violations, GDS, sign-off of both modes at SS, TT and FF, the own checks
but the clock script, and the hand-off views read back by
`make views-check`. Since release 2 these items closed at sign-off: slew
and capacitance, clock slew, the static drop at the plan's feed points and
the block's 2.5% drop goal, with hold buffers down from 11,605 to 2,453.

Open, each in `signoff/pending` with its figure:

- Setup (-18.9 ps, 4 endpoints) and hold (-11.3 ps at FF, 125 endpoints).
  The timing ECO on release 3's routed database, with sign-off's SPEF,
  repaired them to +0.9 and +6.0 ps (one cell moved to another Vt, 134
  hold buffers) and then routed the copy in a session of its own (51 nets
  on routing-box borders taken up first) to no violation in five passes
  (`runs/eco_54dd3e4.rst`). On that copy sign-off's slack check passed
  every setup and hold item (setup +1.0 ps at SS, hold +1.2 ps at FF); its
  other checks were still running when the session ended. The ECO is not
  yet a stage of `make signoff`, and its copy is not the one that the
  figures above describe.
- The RTL comparison: 999 registers differ, and 182 RTL registers that
  synthesis merged with copies have no partner (`runs/rtl_compare.rst`;
  variant rc4 with `-nordff` gave 842). How many of the 999 differ only
  through those registers was not established.
- The own clock script: skew 103.9 ps and insertion 435.5 ps at SS against
  the project's 47.2 and 377.2 ps. Run ta1 (`runs/clock_ss_54dd3e4.rst`)
  traced the skew to gate level cells that the tree builder hangs one level
  high and to clock gate copies slower than the group buffers, and the
  insertion to ten cells and a 142 ps trunk between port and registers.
- The record row (`runs/signoff.csv`), written once a run passes every
  check it can.

The bench's runs take about 40 s of CPU on a loaded machine, at their
budget.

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

    make -j4 check NUM_CORES=$(nproc)

It runs the model's tests, `signoff run signoff/dwp.toml --only
lock,design,bench`, the coverage and mutant checks, the flow through
placement with its own checks, `scripts/check_floorplan.py` and `signoff run
--early` on the placed database. The flow is one chain, after which the
placement checks of both modes, the floorplan check and the early run read
the placed database side by side. The simulation checks run beside the
flow at a lower priority, the bench ahead of coverage and mutants. A clean
clone of commit 54dd3e4 took 1,901 s (32 minutes) on 3 cores beside a
release run (`runs/ci_time.rst`). The flow chain sets that time: synthesis
takes 10 minutes on one thread and global placement 10 to 12 minutes on
less than two, and more threads do not shorten either, so CI does not reach
the 20 minutes it aims at without changing or dropping the placement that
its checks judge.
Other targets:

| Target | Work |
|---|---|
| `make bench` | Sign-off bench check alone |
| `make mutants`, `make coverage` | Mutant and coverage checks of the bench |
| `make model` | Murphi models of the line protocol and the lookup pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make final` | Flow stages, each saving its database under `build/flow` |
| `make views` | Hand-off views (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) in `build/views` |
| `make views-check` | The views read back as a parent reads them, against sign-off's folder (`scripts/check_views.py`) |
| `make own-checks` | Reset, cell-mix, layout, clock-tree and scan-shift scripts on the final build |
| `make selftest` | Each own check on its bad input |
| `make eco` | Timing ECO on a copy of the routed database (`build/flow/results/asap7/dwp/base-eco`) |
| `make signoff` | Rebuild to GDS with the timing ECO, the full sign-off run of the ECO copy and the own checks |
