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

The picture is the routed ECO copy of the fourth release run (cells and M1
to M3, filler cells left out). The four data banks stand upright in two facing
pairs, the east pair flush with the east edge, and the register file,
coordinate unit, lanes and output row sit in the channel between them. It
is made by `scripts/layout_picture.py`.

## Targets and results

The following table gives each target against its measured figure and the
run that gave it. Physical and sign-off figures come from the fourth release
run (release 4, `runs/release_6796821.rst`): one uninterrupted `make
signoff NUM_CORES=14` from a clean clone of commit 6796821, the timing ECO
included, with `make views` beside it (2 h 22 min in all). Sign-off read the
ECO copy. Its verdict was SIGNOFF FAIL on the crossings check, whose reset
entries named the functional mode only. With them listing both modes,
sign-off was run again on the same database and gave SIGNOFF OPEN, 25
checks passed, open: rtl, slack, record (`runs/signoff_rerun_6796821.rst`).
The block is not signed off: hold in the shift mode, the RTL comparison
and the record stay open.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Sustained workload | at most 320 lane-cycles a tile | 259.5 (129.77 cycles at 2 lanes) | bench `workload`, release 4 | met |
| Peak rate | 256 / LANES cycles a tile | 128.00 | bench `peak`, release 4 | met |
| Fill latency | at most 12 cycles | 12 | bench `fill_latency`, release 4 | met, no margin |
| Core clock at SS, placed | within about 5% (-47 ps) before the tree | WNS -45.5 ps, TNS -3,501.9 ps | release 4 | met, by 1.7 ps |
| Setup, func, SS | slack >= 0 | +1.9 ps | sign-off, release 4 | met |
| Hold, func, FF | slack >= 0 | +2.1 ps (+17.6 at SS, +11.4 at TT) | sign-off, release 4 | met |
| Setup, shift, SS | slack >= 0 | +836.1 ps; `scan_en` +3,563.8 ps | sign-off, release 4; `scan_en` by an own OpenSTA query | met |
| Hold, shift, FF and SS | slack >= 0 | -221.8 ps at SS, -170.3 ps at FF on 395 paths from the APB side into the core; APB outputs -144.5 ps at SS; `scan_en` +33.7 ps at FF | sign-off, release 4 | open |
| Slew and capacitance | 0.32 ns | no pin over at SS, TT or FF (worst 0.287 ns at SS) | sign-off, release 4 | met |
| SLVT share | at most 28% of cells | 0.83% | release 4, own cell check | met |
| Hold buffers | under 8% of cell area | 1.41% (2,613) | release 4, own cell check | met |
| Port-register skew | 47.2 ps from the mean | 21.5 ps at SS | sign-off, release 4 | met |
| Clock slew | 60 ps at TT | no pin over (worst 36.7 ps) | sign-off, release 4 | met |
| Clock skew, own script | project budget 47.2 ps, insertion 377.2 ps | 68.9 ps skew, 406.9 ps insertion at SS; 52.2 ps skew at FF | `check_clock_tree.py`, release 4 | open |
| Static IR drop | at most 3% per rail, at the 18 feed points of each net | 2.08% VDD, 2.41% VSS (tag array 0) | sign-off, release 4 | met |
| Block's own drop goal | at most 2.5% | 2.41% | sign-off goals, release 4 | met |
| Starting utilization | 48% | 48.96% | release 4 | met |
| Die area (frozen outline) | 41,260 to 41,275 um2 | 41,268 um2 | sign-off goals, release 4 | met |
| Core aspect ratio (frozen outline) | 4.95 to 5.05 | 4.998 | sign-off goals, release 4 | met |
| Macro orientation | R0, R180, MX or MY | R0 and MY | release 4 | met |
| Cell count | about 50,000 (estimate); synthesis at most 1.5 x 100,000 | 92,972 synthesized, 92,978 standard cells final (own cell check) | release 4 | over the estimate, size check passed |
| Global route | no overflow | 0 (821 mm of wire) | release 4 | met |
| Detailed route | no violation | 0 after seven passes (36 min on 14 threads); ECO route 0 after four | release 4 | met |
| DRC | no class beyond a stock block's | passed | sign-off, release 4 | met |
| LVS | clean | passed | sign-off, release 4 | met |
| Routing check | no router rule broken | passed | sign-off, release 4 | met |
| Equivalence | final netlist equals RTL | passed | sign-off, release 4 | met |
| Crossings | every crossing listed | passed after the reset entries named both modes | sign-off rerun, release 4 | met |
| RTL comparison | final netlist's next states equal the RTL's | outputs and macro inputs equal; 1,003 of 14,514 registers differ (962 unmatched, 41 different), with 180 RTL registers that synthesis merged with copies left without a partner (`runs/rtl_compare.rst`) | sign-off, release 4 | open |
| Gate-level runs | every run passes | 12 of 12 on the synthesized and 12 of 12 on the final netlist | sign-off, release 4 | met |
| Scan shift | every chain shifts | 8 chains (14,445 flops) shift from scan_in to scan_out | `check_scan.py`, release 4 | met |
| Testbench | every run passes, under 40 s | 12 of 12; 22.1 s in the sign-off run | sign-off, release 4 | met |
| Coverage | 90% lines and branches | 100.0% lines, 99.7% branches | sign-off, release 4 | met |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 18 of 20; survivors 12, 29, 91, 104 listed | sign-off, release 4 | met, survivors listed |
| Power at TT | estimate | 57.7 mW on the workload | sign-off, release 4 | reported |

The design is one flat level, so the flat-timing item of the sign-off run is
the level's own timing.

## RTL freeze

The RTL is frozen at commit 75f94ab. The changes after the freeze name
their failing report in the commit: commit a7e7508 drives `m_axi_arlen[1:0]`
as constants, keeps lane 1's valid flops as an intentional duplicate and
reads `u_coord`'s base registers in place of copies, for the RTL comparison
(`runs/rtl_compare.rst`). Commits 737b7d4 and 68798e1 clear the last job's
counts and flags only when the next job starts, for the `core_reset` bench
case in which REFUSED and WINDOW read 0 after a reported end
(`runs/reset_after_end.rst`). The frozen outline, derived from the first
synthesis in Physical Design section 2, is:

| Item | Size |
|---|---|
| Die | 445.608 x 92.61 um |
| Core | 441.288 x 88.29 um (327 rows of 8,172 sites), core offset 2.16 um |
| Starting utilization | 48% with scan flops and macros |

## Status

Nothing is signed off. The last full run is release 4 (commit 6796821),
whose figures fill the table above; commits after it change records,
documents, `signoff/pending` and the reset entries of the sign-off
configuration only.

Closed: the specification and interface, the review table with three
reviews, the two Murphi models, the bit-exact reference model, the whole RTL
at two lanes, the self-checking testbench with twelve runs, coverage and
mutants in CI, the constraints of both modes and of the flow, the
upright-bank floorplan, scan stitching and the scan order by clock leaf,
the designed clock tree (gate level of clock gate copies and buffers under
a TritonCTS top tree), the strengthened grid, four uninterrupted
`make signoff` runs from clean clones with detailed routes free of
violations, the timing ECO as the last stage of `make signoff`, GDS,
sign-off of both modes at SS, TT and FF, the own checks but the clock
script, and the hand-off views read back by `make views-check`. Release 4
closed setup and hold in the functional mode (+1.9 ps at SS, +2.1 ps at
FF, after the ECO's 32 hold buffers), the job status across a core reset
(the `core_reset` case of Verification section 3.2) and the timing of
`scan_en` in shift, which had run through a 5.3 ns chain of buffers while
it was untimed (`runs/scan_enable.rst`).

After release 4, commit 622521b removes the grid's V7 arrays whose cuts
stuck out of an M8 strap (rule V7.AUX.1, three places at y = 76.2 um that
sign-off's DRC, which reads a draw of 10 um windows, a fifth of this die,
did not reach), and `scripts/check_gds_rules.py` now reads the whole GDS in
`make own-checks`: every V1 to V8 cut inside its metal, and M2 and M3 gaps
at short edges, which the kit's deck does not report. It stands in for
those two parts of the DRC, which sign-off's command cannot cover on this
die; the check is not part of sign-off. The bench's `apb_reset` run gained
a START withdrawn by `presetn` while the core ends an abort
(`runs/presetn_start.rst`). A `make signoff` from a clean clone of 622521b, whose
timing ECO was killed for want of memory and restarted from the routed
database (`runs/release_622521b.rst`), gave SIGNOFF OPEN with 25 checks
passed and rtl, slack and record open, and every slack figure of the table
above unchanged; DRC passed, also with `--only drc --seed 6`, and the
whole-die check passed every cut. The table's other figures are release
4's.

Open, each in `signoff/pending` with its figure:

- M3 gaps at short edges: 3,283 reported gaps of 21.0 nm between the 34 nm
  M3 pads of the grid's M2 to M5 via stacks and signal wires on the next
  track, where the kit needs 25 nm (`gds_rules`; pairs seen from both
  sides are counted twice by the check).

- Hold in the shift mode. In shift both clock ports carry one clock, as the
  tester drives them in step, and the `pclk` tree reaches its registers
  171.5 ps on average at SS against 376.6 ps for `clk`. The 395 paths
  from the APB side's registers into the core's synchronizers and job copy,
  crossings without a hold check in the functional mode, then miss hold by
  up to 221.8 ps at SS, and the APB outputs by 144.5 ps against the one
  clock's mean. A capture that pulses both clocks together would catch
  those paths wrongly. Balancing the `pclk` tree's insertion to `clk`'s,
  or a capture that pulses one clock at a time with these paths excepted,
  would close them; neither is done. `scan_en` itself meets setup and hold.
- The RTL comparison: 1,003 registers differ, and 180 RTL registers that
  synthesis merged with copies have no partner (`runs/rtl_compare.rst`;
  variant rc4 with `-nordff` gave 842 on release 3). How many differ only
  through those registers was not established.
- The own clock script: skew 68.9 ps and insertion 406.9 ps at SS against
  the project's 47.2 and 377.2 ps. Run ta1 (`runs/clock_ss_54dd3e4.rst`)
  traced the skew to gate level cells that the tree builder hangs one level
  high and to clock gate copies slower than the group buffers, and the
  insertion to ten cells and a 142 ps trunk between port and registers.
- The record row (`runs/signoff.csv`), written once a run passes every
  check it can.

The starting utilization is 48.96%, 0.04 point inside the floorplan
check's bound, and an RTL change can move it across (`runs/reset_after_end.rst`).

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
clone of commit 607fcba passed in 1,038 s (17 minutes) on all cores with
an empty environment, one of 6796821 in 1,031 s on 2 cores at low priority
beside a release run, and one of 68798e1 in 956 s on 3 cores
(`runs/ci_time.rst`), within the 20 minutes that CI aims at. Release 3's
clone had taken 1,901 s, when synthesis alone took 10 minutes on a loaded
machine.
Other targets:

| Target | Work |
|---|---|
| `make bench` | Sign-off bench check alone |
| `make mutants`, `make coverage` | Mutant and coverage checks of the bench |
| `make model` | Murphi models of the line protocol and the lookup pipeline (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make groute`, `make cts`, `make route`, `make final` | Flow stages, each saving its database under `build/flow` |
| `make views` | Hand-off views (GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of each mode) in `build/views` |
| `make views-check` | The views read back as a parent reads them, against sign-off's folder (`scripts/check_views.py`) |
| `make own-checks` | Reset, cell-mix, layout, clock-tree, scan-shift and whole-die GDS scripts on the final build |
| `make selftest` | Each own check on its bad input |
| `make eco` | Timing ECO on a copy of the routed database (`build/flow/results/asap7/dwp/base-eco`) |
| `make signoff` | Rebuild to GDS with the timing ECO, the full sign-off run of the ECO copy and the own checks |
