.. ============================================================================
.. physical.rst         Floorplan, pins, power grid and clocks of dwp
.. ============================================================================

=============================
Conesus-DWP Physical Design
=============================

1 Design
========

``dwp`` is one flat ASAP7 block with eight SRAM macros, implemented with
OpenROAD-flow-scripts from ``flow/Makefile``. The core is a 5:1 rectangle
between the NoC strip to the north and the vision accelerator to the south.
The four data banks are turned to lie along the long axis and form a 2x2
group at the middle of the north edge, with their pins facing south toward
the patch register file. The four tag arrays stand in a column west of the
banks. AXI4 pins are on the north edge, the tile stream on the south edge,
and APB, the interrupt, clocks, resets and scan on the west short edge.

Signals are routed on M2 to M7, and M8 and M9 carry a supply mesh with the
block's supply pins. Setup is judged at SS (0.63 V, 100 C) and hold at FF,
with 5% OCV, 10% on the SRAMs, and 28 ps of setup and 8 ps of hold
uncertainty. The SRAM views are typical only, so every figure that includes
an SRAM arc is an estimate.

2 Outline
=========

2.1 Derivation
--------------

The core is sized for 48% starting utilization: the synthesized cells, with
every plain flop counted as its scan twin (SDFHx1, 0.3645 um2), and the
macros, over the core area. The following table gives the terms for the
plan's estimate and for the synthesis of run ``rtl2`` (section 9).

==================================  ==============  ==============
Term                                Plan (um2)      rtl2 (um2)
==================================  ==============  ==============
Data banks, 4 x 16.72 x 84.0        5,617.9         5,617.9
Tag arrays, 4 x 14.63 x 6.0         351.1           351.1
Cells with scan flops               8,700           14,653
Total                               14,669          20,622
Core at 48%                         30,560          42,963
==================================  ==============  ==============

The plan's estimate counts 57,000 cells, 11,300 of them flops, with logic at
0.10 um2 a cell. Synthesis of ``rtl2`` gave 106,977 cells, 14,722 of them
flops. A 5:1 core of 42,963 um2 is 92.7 by 463.5 um. Rounded to whole rows
(0.27 um) and sites (0.054 um), the core is 343 rows by 8,583 sites, 92.61
by 463.482 um (42,923 um2, 48.0%). The die adds 2.16 um (8 rows) on every
side and is 467.802 by 96.93 um. ``CORE_AREA`` and ``DIE_AREA`` in
``flow/config.mk`` hold these figures. They follow each synthesis of a
changed RTL until the outline is frozen with the RTL.

3 Floorplan
===========

3.1 Macros
----------

A data bank is 84.0 um tall, which the plan's 78 um core cannot hold upright,
so every bank is turned R90. That puts its M4 pins on its south edge, facing
the patch register file directly south of the group. The macros are found by
master name and placed by ``flow/macros.tcl``. The stock macro placer is not
run, because it rejects a bank taller than the core. The following table
gives the placement.

==============  ===============  =====  ==========================================
Macros          Master           Turn   Place
==============  ===============  =====  ==========================================
Upper banks     fakeram_256x128  R90    flush with the north core edge, centred,
                                        shifted east by 0.144 um
Lower banks     fakeram_256x128  R90    1.08 um below the upper row
Tag arrays      fakeram7_64x28   R0     one column 2.16 um west of the banks,
                                        flush with the north edge, 1.08 um apart
==============  ===============  =====  ==========================================

The turned pins are 0.024 um squares on M4, 0.288 um apart along the south
edge, and each is meant to be reached by a via from M5. Every bank is placed
so that its pins lie on M5 tracks, and the upper row is shifted by half a pin
pitch (three M5 tracks) so that its M5 wires pass between the lower row's
pins, over the lower banks, whose obstructions stop at M4. The tag arrays
keep their pins on the west edge, on M4 tracks, facing the tag lookup.

Note that the router finds no access point on these pins (section 9.4), so
the turned banks cannot be connected as placed.

3.2 Keep-outs
-------------

Rows are cut 1 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``). A
channel narrower than 14 um between a macro and another macro or the core
edge gets a hard placement blockage and loses its rows, because such short
rows get no tap and their cells could not be repaired. The rows are cut at
the blockage before the taps are inserted, so that no endcap lands inside
it. The channels are found by searching outward from each side of each
macro. The area south of the banks stays open, since the SRAM inputs need
room for hold buffers.

4 Pins
======

Pins are placed by ``flow/pins.tcl`` from port-name queries, evenly over a
span of their edge, in bus order, each on a track of its layer. The
following table gives the pin plan.

======================================  =====  =====  ================================
Ports                                   Edge   Layer  Span
======================================  =====  =====  ================================
``m_axi_ar*``, ``m_axi_r*`` but data    north  M5     60 um west of the bank group
``m_axi_rdata``                         north  M5     over the bank group
``out_*``                               south  M5     224 um about the middle
``apb_*``, ``irq``                      west   M4     upper half
``pclk``, ``presetn``                   west   M4     2 to 5 um above the middle
``clk``                                 west   M4     middle
``rst_n``                               west   M4     1 to 2 um below the middle
``scan_en``, ``test_mode``, scan data   west   M4     lower half
======================================  =====  =====  ================================

5 Power grid
============

The grid is built by ``flow/pdn.tcl``. Straps come in VDD and VSS pairs at
the pitch given. The following table gives the core grid.

=====  ==========  ========  ========  ===================================
Layer  Direction   Width um  Pitch um  Use
=====  ==========  ========  ========  ===================================
M1     horizontal  0.018     0.54      rails on the rows
M2     horizontal  0.018     0.54      rails on the rows
M5     vertical    0.12      5.4       straps
M6     horizontal  0.288     5.4       straps
M7     vertical    0.544     10.8      ties M6 to the mesh
M8     horizontal  1.6       10.8      mesh with the block supply pins
M9     vertical    1.6       10.8      mesh with the block supply pins
=====  ==========  ========  ========  ===================================

A turned bank has its M4 supply pins upright, parallel to M5, so its macro
grid crosses them with M6 straps (0.288 um at 5.4 um) that join the core
grid's M7 straps. The tag arrays are unturned, and their macro grid crosses
their M4 pins with M5 straps and adds M6 straps, both at 2.7 um. The M7
pitch of 10.8 um puts a pair of M7 straps over every tag array, which is
14.63 um wide; at 21.6 um some tag arrays were left without one. The via
arrays between M6 and M7 use a cut pitch of 0.078 um, and those between M8
and M9 one of 0.114 um, because the default arrays break the V6 spacing rule
and the M8 to M9 wiring check. The static drop is to be judged with the mesh
fed on its M9 straps at the parent grid's pitch (50 um is assumed until
integration states it).

6 Clocks and constraints
========================

6.1 Modes
---------

The constraints are in ``constraints/``. Both modes read ``dwp_common.sdc``
(uncertainty, drivers, loads, derates) and ``dwp_crossings.sdc`` (reset
inputs and crossings). Times are in ps and loads in fF. The following table
gives the modes.

=====  =============  ========  ==========  =======  =========
Mode   File           clk ps    pclk ps     scan_en  test_mode
=====  =============  ========  ==========  =======  =========
func   dwp_func.sdc   943       10,000      0        0
shift  dwp_shift.sdc  10,000    10,000      1        1
=====  =============  ========  ==========  =======  =========

The flow times the functional mode. The shift mode is checked after
placement, and its hold is to be repaired once the clock tree is built.

6.2 Ports
---------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``), which is the clock edge
until the tree is built. Minimum delays are 0 throughout. The following
table gives the budgets.

=======================  =====  =======  ======  =======  =========
Ports                    Mode   Clock    In ps   Out ps   Load fF
=======================  =====  =======  ======  =======  =========
``m_axi_*``              func   clk      380     380      5
``out_*``                func   clk      470     470      10
``apb_*``, ``irq``       func   pclk     5,000   5,000    10
``scan_out``             func   chain's          5,000    10
every port               shift  own      5,000   5,000    10
=======================  =====  =======  ======  =======  =========

In the functional mode ``scan_en``, ``test_mode`` and ``scan_in`` are held
low by case analysis. ``scan_in`` needs it although ``scan_en`` deselects
the scan data pins, because the flops' timing checks on those pins stay
live. Inputs are driven by BUFx2_ASAP7_75t_L, and ``clk`` and ``pclk`` by
BUFx4_ASAP7_75t_L.

6.3 Resets and crossings
------------------------

``rst_n`` and ``presetn`` assert asynchronously at their reset synchronizers,
and their paths are bounded by ``set_max_delay -ignore_clock_latency`` of
943 ps with no hold check. Each path between ``clk`` and ``pclk`` ends at a
named crossing register and has the same bound. The following table gives
the crossings.

=========  =======================================  ==========================
Direction  Capturing registers                      Kind
=========  =======================================  ==========================
to clk     first stages of ``u_job_ctrl``'s start,  synchronizer
           abort and APB reset synchronizers
to clk     ``cfg_*`` job registers                  copy on the start request
to pclk    first stages of ``u_apb_regs``'s ack,    synchronizer
           done, aborted, AXI error and core
           reset synchronizers
to pclk    ``u_apb_regs.refused_q``, ``window_q``   copy after the job ends
=========  =======================================  ==========================

The placement check fails on any path between the clocks that no such bound
covers, so a new crossing must be added here.

6.4 Clock tree plan
-------------------

``clk`` enters at the middle of the west edge and is to run as a balanced
trunk along the long axis, with the SRAM clock pins on the register tree
rather than on a macro tree of their own. After the tree,
``flow/post_cts.tcl`` sets ``::clock_tree_built``, reads the SDC again so
that the port budgets count from the mean arrival, and repairs timing
(``SKIP_CTS_REPAIR_TIMING`` is set). No clock tree has been built yet.

7 Scan
======

Every plain flop is swapped for SDFHx1 in the synthesized database
(``flow/scan_swap.tcl``), because ``scan_replace`` crashes on this kit. The
swap rebuilds each flop under its own name, so it runs in a session without
the SDC: OpenSTA drops a deleted flop from the exceptions that name it, which
would leave each crossing bound covering every path from its clock. The
four flops of the two reset synchronizers have an asynchronous reset and no
scan twin, and stay out of the chains. After global placement,
``flow/scan_chains.tcl`` stitches eight chains by location. The following
table gives the chains.

=======  =====  ======================================================
Chain    Clock  Flops
=======  =====  ======================================================
0 to 6   clk    horizontal bands of equal flop count, top band first
7        pclk   every ``pclk`` flop
=======  =====  ======================================================

Each chain runs east along the upper half of its band and back west along
the lower half, so that it starts and ends near its pins. No chain crosses a
clock domain, and a synchronizer's first stage is always followed by its own
second stage, so no chain ends on a first stage. SDFHx1 has only QN, which
drives the next scan input, so the data inverts at every flop of a chain.
``scan_in`` enters through a buffer, and ``scan_out`` leaves through an AND2
gated by ``test_mode`` and the port buffer. The order of every chain is
written to ``scan_chains.txt`` in the reports folder.

8 Flow
======

8.1 Targets
-----------

Results are in ``build/flow`` (``results/asap7/dwp/base``), and every stage
saves its database. The following table gives the targets of
``flow/Makefile``.

=========  ================================================================
Target     Work
=========  ================================================================
synth      RTL from ``design.json`` read by ``read_slang``, flat synthesis
floorplan  scan swap, outline, macros, pins, taps, power grid
place      global placement, scan stitch, repair, detailed placement, then
           ``flow/check_place.tcl`` in both modes
groute     global route trial and bank pin access (``flow/groute.tcl``)
check      ``scripts/check_floorplan.py`` on the placed database
clean      removes the variant's build folders
=========  ================================================================

The placement check fails on an SDC object that matches nothing, any
``check_setup`` warning (an unconstrained endpoint, a port without a delay),
a path between the clocks without a bound, a macro that is not fixed, lies
outside the core, is off the manufacturing grid or overlaps another, and a
supply pin or grid that is not connected. In the shift mode OpenSTA passes
no edge through a clock gate whose test enable is held high, so the check
holds the gates' test enable pins low, which lets their clocks pass as they
do in shift.

``scripts/check_floorplan.py`` holds the placed database and the settings to
the starting utilization (48% within a point), the 5:1 aspect, the keep-outs
and blocked channels, the pin edges by interface, the turned banks, the
routing layers (M2 to M7) and the eight chains with their clocks.

8.2 Settings
------------

The following table gives the settings that depart from the platform's.

==========================  ================================  =================================
Setting                     Value                             Reason
==========================  ================================  =================================
``CORNER``                  WC                                synthesis at the slow corner
``CORNERS``                 slow fast                         repair against both corners
``ASAP7_USE_VT``            LVT SLVT                          LVT base, SLVT by repair only
``SYNTH_ARGS``              -noabc                            no generic ABC pass
``ADDER_MAP_FILE``          empty                             no stock adder cells
``DONT_USE_CELLS``          platform list and DFFHQx4         DFFHQx4 has no scan twin
``MIN_ROUTING_LAYER``       M2                                M1 carries the rails
``MAX_ROUTING_LAYER``       M7                                M8 and M9 carry the mesh
``TNS_END_PERCENT``         5                                 repair run time
``PLACE_DENSITY``           0.62                              cells near their macros and pins
``SKIP_CTS_REPAIR_TIMING``  1                                 repair after the SDC is read again
==========================  ================================  =================================

``DONT_USE_CELLS`` is given on make's command line, because the platform
sets its own list. Synthesis (``flow/synth.tcl``) keeps register names: nets
are split and every flop is named after the net it drives, with ``_reg``
appended, before flops are mapped. Flops map to the LVT sequential cells and
logic to the LVT cells, so SLVT enters only through timing repair.

9 Runs
======

9.1 Runs made
-------------

Each run is named after the RTL it used. ``stub1`` used a throwaway top
level with the fixed ports, the eight macros and about 2,000 flops, written
to bring the flow up before the RTL existed. ``rtl1`` and ``rtl2`` used
copies of ``rtl/`` taken at two points while it was still being written.
No clock tree, detailed route or sign-off run has been made. The following
table gives the runs.

======  ==================  =========  ===========  ==========  ======  ========
Run     Reached             Cells      Core um      WNS ps      Hold    Overflow
======  ==================  =========  ===========  ==========  ======  ========
stub1   global route        36,269     314.6x62.9   stub only   -6.4    0
rtl1    global route        123,240    477.1x95.3   -773.5      -2.0    0
rtl2    global route        112,133    463.5x92.6   -550.8      -10.9   0
======  ==================  =========  ===========  ==========  ======  ========

WNS is the worst setup slack at SS after detailed placement, with placement
parasitics, and hold is the worst hold slack at FF, both in the functional
mode with ideal clocks. Cells are the placed standard cells, taps aside.
``rtl1`` was placed while the flow's own SDC had lost the crossings' end
points (section 9.5), so its placement was steered by false violations.

9.2 Placement of rtl2
---------------------

The following table gives the figures of ``rtl2`` after detailed placement.

=======================================  ===================================
Figure                                   rtl2
=======================================  ===================================
Synthesized cells                        106,977 (14,722 flops, 141 clock gates)
Starting utilization                     48.04%
Floorplan repair, WNS before and after   -529 to -143 ps (no wires)
Worst setup slack, SS                    -550.8 ps
Total negative slack, SS                 -1,287.7 ns, 4,033 endpoints
Worst hold slack, FF                     -10.9 ps (bank write data)
SLVT share                               2.9% (3,208 of 112,133 cells)
Scan chains 0 to 6, 7                    2,033 or 2,034 flops each, 485
Global route overflow                    0, 826,090 um of wire
Worst setup slack after global route     -541.4 ps
=======================================  ===================================

The failing setup endpoints fall into the following classes, by the units
at the two ends of each endpoint's worst path. The worst path of each class
is named.

==============================  =========  ========  ==========================================================
Class                           Endpoints  Worst ps  Worst path
==============================  =========  ========  ==========================================================
u_axi_read to u_patch_rf        2,052      -550.8    ``u_axi_read.table_head[0]_reg`` to ``u_patch_rf.g_slot[0].data[18]_reg``
top to u_span_seq               80         -489.7    ``query_set[0]_reg`` to ``u_span_seq.context_ready[0]_reg``
u_axi_read to u_span_seq        445        -479.0    ``u_axi_read.table_head[0]_reg`` to ``u_span_seq.g_target[1].same[6]_reg``
u_axi_read to top               1          -380.2    ``u_axi_read.table_head[0]_reg`` to ``_195165_``
u_span_seq to u_job_ctrl        1          -216.8    ``u_span_seq.stage3_clip_x0[0]_reg`` to ``u_job_ctrl.window_pulse_reg``
u_coord to u_coord              288        -209.2    ``u_coord.u_project.stage6_sv[5]_reg`` to ``u_coord.u_project.stage7_y[0][30]_reg``
lanes                           34         -205.1    ``g_lane[0].u_lane.tap_inside[2]_reg`` to ``g_lane[0].u_lane.blend_change[13]_reg``
u_planner to u_planner          334        -195.0    ``u_planner.walk_corner_two_reg`` to ``u_planner.g_sum[0].tile_origin[39]_reg``
u_axi_read to u_banks           36         -190.3    ``u_axi_read.table_head[0]_reg`` to bank address pins
u_coord to top                  124        -176.2    ``u_coord.step_y[5]_reg`` to ``span_y32[73]_reg``
u_line_list to u_line_list      519        -55.5     ``u_line_list.walk_x[0]_reg`` to ``u_line_list.g_slot[3].valid_bits[16]_reg``
==============================  =========  ========  ==========================================================

These paths are in the RTL's pipelining. The same classes fail on the
synthesized netlist with gate delays alone, so placement and repair cannot
close them.

9.3 Global route
----------------

The global route trial of ``rtl2`` routed the placed design with ideal
clocks and no overflow. The following table gives the use of each layer.

=====  =======
Layer  Use
=====  =======
M2     35.6%
M3     26.3%
M4     21.5%
M5     5.1%
M6     12.5%
M7     1.9%
=====  =======

9.4 Bank pin access
-------------------

The router's pin access analysis (``pin_access``) finds no access point on
the turned banks' pins, in ``rtl1`` and ``rtl2`` alike (DRT-0073 on
``rd_out[0]`` of the first bank of each row, where it stops). A single
bank placed alone gave the same answer for R90 and MXR90 on every pin
tried, and an access point on every pin for R0. The bank's M4 obstruction
covers the whole macro, so a via to a 0.024 um square pin cannot be
enclosed without touching it, and M4 cannot leave the pin across its
tracks. The global route does not see this, so its result above does not
show that the banks can be connected. A bank can only be reached with its
pins on a vertical edge (R0, MY, MX or R180), which the plan's 78 um core
cannot hold and the ``rtl2`` core (92.6 um) can.

9.5 Faults found while bringing the flow up
-------------------------------------------

The following table gives the faults that the runs showed and what was
changed.

=================================================  ==========================================================
Fault                                              Change
=================================================  ==========================================================
The stock macro placer rejects a bank taller       macros placed by script, stock step skipped
than the core (MPL-0006)
Endcaps at cut rows inside channel blockages       rows cut at each blockage before the taps
fail the placement check (DPL-0033)
Buffers added in placement have no supply          ``global_connect`` after detailed placement
connection until the final report
Scan data pins stay timed while ``scan_en`` is     ``scan_in`` held low by case analysis in the
low, so ``scan_in`` needs a constraint             functional mode
The scan swap deleted the crossing registers,      swap made in a session without the SDC,
leaving each crossing bound on every path from     before the floorplan reads it
its clock in the flow's SDC
Tag arrays between two M7 straps had no supply     M7 strap pitch 21.6 to 10.8 um
(PSM-0069)
``m_axi_*`` loads of 5 fF in shift are below the   the 5 fF load set in the functional mode only
10 fF limit
=================================================  ==========================================================
