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
The four data banks stand upright across the core in two mirrored pairs,
with every bank's pins facing the channel between the pairs. The channel
holds the units that the banks feed, from the fill path and the patch
register file to the output row, and the control units lie west of the bank
group. The four tag arrays stand in a column against the west pair. AXI4 pins are on the north edge, the tile
stream on the south edge, and APB, the interrupt, clocks, resets and scan
on the west short edge.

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
plan's estimate and for the synthesis of run ``rtl4`` (section 9).

==================================  ==============  ==============
Term                                Plan (um2)      rtl4 (um2)
==================================  ==============  ==============
Data banks, 4 x 16.72 x 84.0        5,617.9         5,617.9
Tag arrays, 4 x 14.63 x 6.0         351.1           351.1
Cells with scan flops               8,700           12,731
Total                               14,669          18,700
Core at 48%                         30,560          38,958
==================================  ==============  ==============

The plan's estimate counts 57,000 cells, 11,300 of them flops, with logic at
0.10 um2 a cell. Synthesis of ``rtl4`` gave 90,483 cells, 13,798 of them
flops. A 5:1 core of 38,958 um2 is 88.3 by 441.4 um. Rounded to whole rows
(0.27 um) and sites (0.054 um), the core is 327 rows by 8,172 sites, 88.29
by 441.288 um (38,961 um2, 48.0%). The die adds 2.16 um (8 rows) on every
side and is 445.608 by 92.61 um. ``CORE_AREA`` and ``DIE_AREA`` in
``flow/config.mk`` hold these figures. They follow each synthesis of a
changed RTL until the outline is frozen with the RTL.

3 Floorplan
===========

3.1 Macros
----------

ASAP7 is a FinFET kit with one gate direction, so a macro may be mirrored
or flipped (R0, R180, MX, MY) but never turned by a quarter. A data bank is
16.72 x 84.0 um, with all 267 signal pins on one long edge, on M4, and M4
supply rails across its width. In the 88.29 um core it therefore stands
upright and spans all but 4.29 um of the height. The macros are found by
master name and placed by ``flow/macros.tcl``. The stock macro placer is not
run, because with its halo a bank does not fit the core (MPL-0006). The
following table gives the placement.

==============  ===============  ======  ==========================================
Macros          Master           Orient  Place
==============  ===============  ======  ==========================================
West pair       fakeram_256x128  MY      pins east, flush with the south edge
East pair       fakeram_256x128  R0      pins west, flush with the south and
                                         east edges
Tag arrays      fakeram7_64x28   R0      one column against the west pair, pins
                                         west, flush with the north edge
==============  ===============  ======  ==========================================

The data flow sets the order along the long axis. The fill path writes the
same gathered block into all four banks, and a block read takes 128 bits
from each bank into the span sequencer's write path and the patch register
file. Both transfers use every pin of every bank, so all four banks face one
channel, which holds the fill path, the write path and the register file.
Only two banks can face a channel directly, so each side has a pair: the
inner bank faces the channel, and the outer bank faces the back of the inner
one across a 4.32 um routing gap. The outer bank's nets climb to M6 in the
gap and cross the inner bank, whose obstructions stop at M4. Over a bank M6
is the only horizontal layer, so the east pair stands flush with the east
edge, and no other net crosses it. The coordinate unit, the lanes and the
output row share the channel with the register file, over the stream pins,
since the coordinate unit feeds the span sequencer every cycle and the lanes
take the file's taps. The tag arrays, the tag lookup, the line list, the
planner and the read master lie west of the group, under the AXI4 address
pins, with APB and job control at the west end. Run ``upright1`` placed the
coordinate unit, the lanes and the output row east of the group, and global
route overflowed over the east pair (section 9).

3.2 Sizes
---------

The following table gives the sizes that ``flow/macros.tcl`` derives for the
present RTL.

==============================  ===========  ================================================
Size                            Value        Derivation
==============================  ===========  ================================================
Bank origin, y                  2.16 um      flush with the core's south edge, 8 rows and
                                             45 M4 tracks from the die edge, so every pin
                                             (0.288 um pitch) is on an M4 track
Band above the banks            4.29 um      88.29 - 84.0, under 14 um, so blocked
Routing gap in a pair           4.32 um      90 M5 tracks for the outer bank's 267 pins
M6 tracks over a bank           1,312        84.0 um at 0.064 um
M6 tracks left over a bank      about 1,170  the core grid's M6 straps take 0.576 um in 5.4
Nets crossing an inner bank     267          23% of the M6 tracks left, east pair
Free width                      350.1 um     441.288 less 4 banks, 2 gaps, the tag column
                                             (14.63) and its 1.08 um gap
West region                     167.5 um     free width x 6,095 / 12,745 um2
Channel                         182.6 um     the rest, east pair flush with the east edge
==============================  ===========  ================================================

The west region gets the free width in proportion to the cell area of its
units, and the channel the rest. Flat synthesis names only the registers
after their unit, so every other cell is counted with the nearest register
or macro that it feeds, found by a search backward from the register inputs.
The channel holds ``u_patch_rf``, ``u_span_seq``, ``u_fill``, ``u_banks``,
``u_coord``, the lanes and ``u_out_row`` (6,650 um2), and the west region the
rest (6,095 um2). The local utilization is then about 41% in each region,
before the tree and repair.

3.3 Keep-outs
-------------

Rows are cut 1 um around every macro (``MACRO_ROWS_HALO_X`` and ``_Y``). A
channel narrower than 14 um between a macro and another macro or the core
edge gets a hard placement blockage and loses its rows, because such short
rows get no tap and their cells could not be repaired. The channels are found
by searching outward from each side of each macro: the band above each bank,
the routing gap in each pair, the gaps between the tag arrays and the gap
between the tag column and the west pair. The band blockage of a pair spans
its routing gap too, so that no short row is left in the corner between two
blockages. The rows are cut at each blockage before the taps are inserted,
so that no endcap lands inside it.

4 Pins
======

Pins are placed by ``flow/pins.tcl`` from port-name queries, evenly over a
span of their edge, in bus order, each on a track of its layer. The
following table gives the pin plan.

======================================  =====  =====  ================================
Ports                                   Edge   Layer  Span
======================================  =====  =====  ================================
``m_axi_ar*``, ``m_axi_r*`` but data    north  M5     60 um west of the tag arrays
``m_axi_rdata``                         north  M5     over the register file channel
``out_*``                               south  M5     under the channel between the bank pairs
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
M8     horizontal  1.7       5.4       mesh with the block supply pins
M9     vertical    1.7       5.4       mesh with the block supply pins
=====  ==========  ========  ========  ===================================

A bank's M4 supply rails run across its width, 0.768 um apart, so its
macro grid crosses them with M5 straps (0.12 um at 5.4 um) that join the
core grid's M6 straps, which pass over the bank. The bank grid adds no M6,
because M6 is the only layer on which signals cross a bank. The M7 pitch of
10.8 um puts a pair of M7 straps over every tag array, which is 14.63 um
wide. At 21.6 um some tag arrays were left without one. The tag arrays keep
their own macro grid, which crosses their M4 pins with M5 straps and adds
M6 straps, both at 2.7 um. Over each tag array and its 1 um halo it also
replaces the core's M7 pair with three M7 straps of each net at 5.4 um,
which are tied to M8 as well as to the array's M6 straps.

The via arrays between M6 and M7 use a cut pitch of 0.078 um, and those
between M8 and M9 one of 0.114 um, because the default arrays break the V6
spacing rule and the M8 to M9 wiring check. M8 and M9 pairs use the kit's
wide-metal spacing of 1.0 um, and 1.7 um is the widest strap that keeps
that spacing at a 5.4 um pitch. Neither layer may be wider than 2.0 um
(the technology LEF's MAXWIDTH on M8, rule M9.W.5 of the DRC deck).

Where a tag array's M7 straps end only a few nanometres into a core M8
strap, the grid generator still places a V7 array in the overlap, built
with an M8 box narrower than the 32 nm cut, and the cuts stick out of the
M8 strap (rule V7.AUX.1). ``flow/post_pdn.tcl`` runs after the grid is
built: it finds every via definition whose cuts are not inside its own
metal on both layers, removes the grid's vias of those definitions, names
each in the floorplan log and stops the stage if any is left. On the
present floorplan it removes three arrays at y = 76.2 um, between x = 173
and 184 um, where the tag grid's M7 straps overlap the M8 strap by 23 nm;
each of those straps keeps its full V7 array to the M8 strap at y = 70.8
um.

5.1 Static drop
---------------

The drop is judged with each net fed only at the points of section 5.2,
50 um apart, as the parent grid is expected to feed it. The tag arrays set
the worst drop. In the drop check each one draws 3.78 mW, the abstract
model's 2.98 mW at the workload's activity plus the specification's
estimate of 0.8 mW, which is 5.4 mA on each net. The tag column stands
against the north edge of the core, and the north array lies 13 to 19 um
north of the nearest row of feed points, so its current spreads through
the M8 and M9 mesh from those points and then runs down M7 into the
array's own M6 and M5 straps. The grid was strengthened on that path in
three places: M9 pairs at 5.4 um in place of 10.8 um, M8 and M9 straps
1.7 um wide in place of 1.6 um, and three M7 straps of each net over each
tag array in place of one. M8 and M9 carry no signals. The tag grid's M7
straps cover 2.2 um more of each tag array's width than the core's pair
did, which takes 645 of global route's 677,044 M7 resources (0.1%) and
67 on M6. The widest straps allowed on M8 and M9 alone leave 2.8% on VDD
and 2.9% on VSS.

The following table gives the worst drop, at the north tag array
(``u_tag_lookup.tag_0.u_ram``), fed at the points of section 5.2.

=======================================  ========  ========  ==========================
Grid                                     VDD       VSS       Source
=======================================  ========  ========  ==========================
Release 2 (M8 and M9 at 10.8 um)         5.93%     7.63%     sign-off, routed
M8 at 5.4 um, M9 at 10.8 um              3.32%     3.33%     estimate, placed
Present grid (run ``ir3``)               2.07%     2.41%     estimate, placed
=======================================  ========  ========  ==========================

The estimates use the check's solver with its settings, resistances and
instance powers, and the same feed, in an OpenROAD session on the placed
database, because sign-off's drop check extracts routed wires and does not
run before detailed routing. That session gives exactly sign-off's figures
on the routed release-2 database. On the placed database of release 2 it
gives 1.2% less on VDD and 2.0% less on VSS, because the cells added or
renamed after placement are missing there with their power, so the placed
figures above are scaled up by those ratios. All figures rest on the SRAMs'
estimated power.

5.2 Supply feed
---------------

Until the SoC's integration states its own grid, the parent grid is taken
to feed the block at points 50 um apart. The points form a 50 um lattice
centred on the die, with as many columns and rows as leave no die edge
more than half a pitch from a point. The 445.608 um width takes 9 columns,
at x = 22.804 um and every 50 um after it, and the 92.61 um height takes 2
rows, at y = 21.305 and 71.305 um. Each net is fed at every lattice point,
moved along x to the centre of the net's nearest M9 strap. The VSS straps
are centred at x = 4.16 um plus multiples of 5.4 um and the VDD straps
2.7 um further east, so no point moves by more than 2.7 um, and each net
has 18 points. The check feeds each point over a square as wide as its
strap. ``scripts/ir_sources.py`` prints the points from a database that
holds the grid, as the ``power.sources`` lines of ``signoff/dwp.toml``,
and they must be printed again whenever the M9 straps move.

6 Clocks and constraints
========================

6.1 Modes
---------

The constraints are in ``constraints/``. Both modes read ``dwp_common.sdc``
(uncertainty, drivers, loads, derates), and the functional mode reads
``dwp_crossings.sdc`` (reset inputs and crossings). Times are in ps and
loads in fF. The following table gives the modes.

=====  =============  ========  ==============  =======  =========
Mode   File           clk ps    pclk ps         scan_en  test_mode
=====  =============  ========  ==============  =======  =========
func   dwp_func.sdc   943       10,000          0        0
shift  dwp_shift.sdc  10,000    clock of clk    timed    1
=====  =============  ========  ==============  =======  =========

The tester drives ``clk`` and ``pclk`` in step during scan, so the shift
mode puts one clock on both ports. Paths between the two sides are ordinary
paths there, and only the reset inputs keep a bound. ``scan_en`` is an input
like the others, so the shift paths, the functional data pins and the clock
gates' test enables are all timed against its transitions before and after
each capture. The ``pclk`` tree reaches its registers about 205 ps before
the ``clk`` tree at SS, so the paths from the APB side into the core miss
hold in shift, which is open.

The flow builds against ``dwp_flow.sdc``, which is the functional mode
with ``scan_en`` and ``scan_in`` left free. Neither sign-off mode alone
shows the flow every path. With the enable free, the functional data pins,
the scan data pins and the ``scan_en`` paths of every flop and clock gate
are timed together at the core clock, so all of them get hold repair, and
design repair buffers the ``scan_en`` net, which it skips while the net is
held by case analysis. ``scan_in`` has a minimum delay of 0 and a maximum
of 100 ps from the mean arrival of its chain's clock. ``scan_en`` has a
minimum of 0 and the shift budget moved into the functional periods: in
shift the tree has 10,000 - 5,000 ps after the mean arrival, so its maximum
is 943 - 5,000 = -4,057 ps against ``clk`` and 5,000 ps against ``pclk``.
``test_mode`` stays at 0. The placement check reads
the two mode files.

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
every port               shift  clk      5,000   5,000    10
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
943 ps with no hold check, in both modes. In the functional mode each path
between ``clk`` and ``pclk`` ends at a named crossing register and has the
same bound. The following table gives the crossings.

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

6.4 Clock tree
--------------

``clk`` enters at the middle of the west edge. Every register is clocked
through the same number of cells: a trunk from the pin to the centroid of
the sinks, a balanced top tree, one gate level cell and one leaf buffer.
The gate level cell is either a clock gate or a buffer of plain leaves, so a
clock gate takes the place of a buffer and adds no depth. The following
table gives the levels from the pin down.

===========  ===================================  ========================================  ==================
Level        Cell                                 Drives                                    Built by
===========  ===================================  ========================================  ==================
Root         BUFx16f_ASAP7_75t_L at the pin       the trunk                                 ``pre_cts.tcl``
Top tree     BUFx12, BUFx16f or BUFx24, LVT       H-tree from the sink centroid, clusters   TritonCTS
                                                  of 4 gate level cells within 20 um
Gate level   ICG copy, or BUFx12_ASAP7_75t_L      at most 4 leaves within 45 um             ``clock_tree.tcl``
Leaf         BUFx12_ASAP7_75t_L or larger         at most 24 registers within 30 um         ``clock_tree.tcl``
===========  ===================================  ========================================  ==================

``flow/pre_cts.tcl`` builds the two lower levels before the tree builder
runs. Sinks are split into groups by recursive cuts across the longer side
of their box, each cut at the share of the group count on either side,
until a group meets its count and its span (width plus height). Each group
gets its cell at its centroid. A clock gate whose leaves form more than one
group is copied, and every copy takes the same clock, enable and test
enable and drives one group. The 130 gates of the present netlist have 126
copies. A gate or copy is sized by its number of leaves, ICGx2 for one,
ICGx3 for two, ICGx4 for three and ICGx5 for four. The tree builder then drives only the
gate level (``-no_insertion_delay``, every net below it on its skip list).

The tree builder's own handling of gates is not used, for the following
reasons, all seen on the release placement. It puts every clock gate on a
tree of its own, as a macro sink, and builds each gated net as another tree
of two to four levels under a single ICGx1, rooted at the gated registers'
centroid up to 107 um from the gate. Registers behind a gate therefore came
53 to 152 ps after the gate's output, against about 40 ps for one leaf. The
tree builder then balanced the two trees with delay buffers, five of them in
series ahead of the register tree, and still left the registers between
478 and 585 ps at SS. All of the latest 5% were gated registers, and the
arrival did not grow toward the east end.

Clock drivers are then sized by ``flow/post_cts.tcl`` until every register
and macro clock pin sees at most 45 ps at SS, with the leaf wiring of the
routed release tree (57% on M2 and M3, 33% on M4, about 31 ohm/um and
0.175 fF/um). This leaves margin to the 60 ps clock slew limit at TT. The
sizing runs again after the detailed placement that follows the tree's
repair, which moves the bank clock buffers out of the gaps between the
banks, and the stage log lists every clock pin left over 45 ps. Inputs of
the top tree's own buffers read up to 125 ps on the leaf wire model and
are not sized. The tree itself is built with
the M5 wire model (``set_wire_rc -clock -layer M5``), since its upper levels
were routed on M4 and M5.

The tree builder would give the eight SRAMs a tree of their own, clocked
well ahead of the registers, and their inputs would then need many hold
buffers. ``flow/pre_cts.tcl`` therefore takes the SRAM clock pins off the
clock net, and ``flow/post_cts.tcl`` clocks each one beside the register
leaf whose buffer is nearest to it, found by walking the tree's buffers
down from the original net without passing a clock gate. A buffer of the
leaf's kind, placed at the macro's clock pin and driven from the leaf
buffer's input, drives the macro alone. Hung on the leaf net itself, the
bank's 25 fF clock pin slowed the leaf's registers, and the bank was
clocked about 60 ps after the other registers (run rtl6b).

After the sizing, ``flow/post_cts.tcl`` sets ``::clock_tree_built``, reads
the flow SDC again (its path is in ``DWP_FLOW_SDC``, because ORFS has unset
``SDC_FILE`` by then) so that the port budgets count from the mean arrival,
repairs setup and hold at both corners and legalizes
(``SKIP_CTS_REPAIR_TIMING`` is set). No buffer is added to delay early
leaves. The hold margin at FF is 6 ps (``HOLD_SLACK_MARGIN``) over the 8 ps
uncertainty, since flat timing at the parent reads hold a few ps worse.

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
gated by ``test_mode`` and the port buffer. The tie cell or buffer that drove
``scan_out`` before the stitch is removed with its net once nothing else
hangs on it. The order of every chain is written to ``scan_chains.txt`` in
the reports folder.

Location alone puts neighbours of a chain on different clock leaves, whose
arrivals differ by up to 60 ps after the tree, and most of the hold buffers
then sat on shift paths. Once the leaves are balanced,
``flow/scan_restitch.tcl`` orders each chain again, keeping its flops, its
ports and its length. Each half of a chain is cut into windows of 40 um along
the long axis. Within a window the flops go leaf by leaf, the leaf with the
latest fast-corner arrival first, so a shift hop captures on its own leaf or
on an earlier one. Only the hop into the next window can capture later. The
scan inputs move to their new predecessor before the timing repair, the
buffers that served the old order are removed, and ``scan_chains.txt`` is
written again.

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
cts        clock tree, SRAM clock pins, timing repair (``flow/pre_cts.tcl``,
           ``flow/post_cts.tcl``)
route      global route, bounded repair (``flow/post_groute.tcl``),
           detailed route, filler cells
eco        timing ECO on a copy of the routed database, written as the
           variant ``<variant>-eco`` and finished there (``flow/eco.tcl``)
final      final report at both corners, ``6_final.odb`` and ``6_final.gds``
views      GDS, abstract LEF, Liberty and SPEF per corner, netlist and SDC
           in ``build/views`` (``flow/views.tcl``)
check      ``scripts/check_floorplan.py`` on the placed database
clean      removes the variant's build folders
=========  ================================================================

Each stage's database stays in the results folder, and a stage reruns only
when its input is newer. The stock repair after global route is replaced by
the same repairs in ``flow/post_groute.tcl`` with bounds (five passes of
setup repair, hold buffers up to 3% of the instances), because the stock
hold pass ran for 45 minutes without converging in run rtl5. Design repair
there keeps a margin of 25% on the slew and capacitance limits, because
slews rose by up to 29% from global route to extraction, and it runs again
after the hold repair. The case analysis on ``test_mode`` is lifted for it,
since design repair skips a net held constant and the inverted
``test_mode`` net to the reset gates is long. The ``eco``
target copies the routed database into a variant of its own, where
``flow/eco.tcl`` reads the final stage's SPEF for both corners (or
sign-off's of each corner, given as ``DWP_ECO_SPEF_SLOW`` and
``DWP_ECO_SPEF_FAST``) and, where setup or
hold misses, repairs in place. Unchanged cells are locked so that only new
and resized cells move, every net of a new, resized or moved cell loses its
wires, and the router routes those nets again. Pin access is computed
before the repair on the placement that was routed, so that cells that keep
their wires keep their access points, and the detailed route runs in a
second session on the repaired database (``5_4_eco.odb``) with the stored
points. That session first takes the wires off every net with a wire end
exactly on the border of a routing box, on a pin of the same net, because
the router's first pass on a routed design takes up such a pin in a box
that holds none of its access points and stops (DRT-1231, section 9.5).
The stock final report and GDS steps then finish the copy. The ECO is the
last stage of ``make signoff``, and sign-off, the own checks and ``make
views`` read its copy. The ECO session extracts no parasitics itself, because the extractor rewrites
every net's wires in the database in its own order, and a database written
after it lost the router's patch shapes and line-end extensions (section
9.5). ``make -C flow eco-run`` repeats the ECO on the routed database that is
there, without checking the stages before it. The stock antenna repair is
skipped, because ASAP7 has neither antenna rules nor a diode cell (GRT-0246)
and it ran for over 25 minutes without effect. The placement checks run once for each new
placement (``3_place.checked``). The views are written in one session a
corner with only that corner's Liberty loaded, since a session with both
gives the fast view the slow corner's clock-to-output, and without the SDC's
input drivers, which the timing model would otherwise count into every arc.
ASAP7 has one set of extraction rules, so both corners' SPEF files come from
the same extraction.

The placement check fails on an SDC object that matches nothing, any
``check_setup`` warning (an unconstrained endpoint, a port without a delay),
a path between the clocks without a bound, a macro that is not fixed, lies
outside the core, is off the manufacturing grid or overlaps another, and a
supply pin or grid that is not connected.

``scripts/check_gds_rules.py`` reads every shape of the final GDS. It
holds each V1 to V8 cut inside the metal below and above it, the macros'
pins from their abstracts counted as metal (the macros have no layout in
the GDS), and on M2 and M3 it measures each gap between facing edges of
which at least one is 36 nm long or less, against 25 nm when the other
edge is longer, 27 nm when both are 24 to 36 nm long and 31 nm otherwise.
It stands in for two things that sign-off's DRC leaves out: sign-off runs
the kit's deck on a draw of 10 um windows, on a die of this size a fifth
of them, and the deck's four length-conditioned M2 and M3 spacing rules
each set aside a gap between a short and a long edge, so that no rule
reports it. ``tests/cases/gds_rules/make_gds_case.py`` writes a small GDS
with a V7 array 9 nm out of its M8 strap and an M2 line end 20 nm from a
wider shape; the check fails on both, and the deck, run on that GDS,
reports the V7 cuts and no M2 gap.

``scripts/check_floorplan.py`` holds the placed database and the settings to
the starting utilization (48% within a point), the 5:1 aspect, the keep-outs
and blocked channels, the pin edges by interface, the macro orientations (no
quarter turn, and every bank's pins toward the register file channel), the
routing layers (M2 to M7) and the eight chains with their clocks.
``tests/cases/floorplan/turn_bank.tcl`` turns one bank of a placed database
R90, and the check fails on the result.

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
``CTS_BUF_LIST``            BUFx12, BUFx16f, BUFx24 (LVT)     section 6.4
``CTS_CLUSTER_SIZE``        4                                 section 6.4
``CTS_CLUSTER_DIAMETER``    20                                section 6.4
``CTS_ARGS``                ``-no_insertion_delay`` added     section 6.4
``HOLD_SLACK_MARGIN``       6                                 section 6.4
M6 routing adjustment       0.15 (``flow/pre_groute.tcl``)    M6 is the only horizontal layer
                                                              over a bank
``GDS_ALLOW_EMPTY``         fakeram.*                         the SRAMs have no layout
M8, M9 resistance           8.4e-3, 8.9e-3 (final report)     the platform gives none (PSM-0021)
==========================  ================================  =================================

``DONT_USE_CELLS`` is given on make's command line, because the platform
sets its own list. Synthesis (``flow/synth.tcl``) keeps register names: nets
are split and every flop is named after the net it drives, with ``_reg``
appended, before flops are mapped. Five arrays that the stock memory
passes would widen (``u_tag_lookup.line_count`` and the span sequencer's
``context_line``, ``read_beats``, ``delay_side`` and ``after_age_reg``) are
first mapped to flops word by word, so that every word keeps its RTL name.
Flops map to the LVT sequential cells and
logic to the LVT cells, so SLVT enters only through timing repair.

9 Runs
======

9.1 Runs made
-------------

Each run is named after the RTL it used. ``stub1`` used a throwaway top
level with the fixed ports, the eight macros and about 2,000 flops, written
to bring the flow up before the RTL existed. ``rtl1`` and ``rtl2`` used
copies of ``rtl/`` taken while it was still being written, ``rtl2b`` the RTL
of commit cb02cb2 and ``rtl4`` that of commit d2422e6, both with two lanes.
``upright1`` and ``upright2`` used the RTL of commit 17295fd with the
upright banks. No detailed route or sign-off run has been made. The
following table gives the runs.

========  ==============  =========  ===========  ========  ======  ========
Run       Reached         Cells      Core um      WNS ps    Hold    Overflow
========  ==============  =========  ===========  ========  ======  ========
stub1     global route    36,269     314.6x62.9   stub      -6.4    0
rtl1      global route    123,240    477.1x95.3   -773.5    -2.0    0
rtl2      global route    112,133    463.5x92.6   -550.8    -10.9   0
rtl2b     global route    96,757     444.1x88.8   -558.0    -11.2   0
rtl4      placement       89,524     441.3x88.3   -393.9    -2.7
upright1  global route    88,252     441.3x88.3   -263.7    -9.4    0
upright2  global route    87,985     441.3x88.3   -334.7    -9.1    0
========  ==============  =========  ===========  ========  ======  ========

WNS is the worst setup slack at SS after detailed placement, with placement
parasitics, and hold the worst hold slack at FF in ps, both in the
functional mode with ideal clocks. Cells are the placed standard cells,
taps aside. ``rtl1`` was placed while the flow's own SDC had lost the
crossings' end points (section 9.5), so its placement was steered by false
violations. The overflow of ``upright1`` and ``upright2`` is that of global
route after the clock tree (section 9.6).

9.2 Placement of rtl4
---------------------

The following table gives the figures of ``rtl4``.

========================================  ===================================
Figure                                    rtl4
========================================  ===================================
Synthesized cells                         90,483 (13,798 flops, 136 clock gates)
Starting utilization                      48.00%
Repair after synthesis, WNS               -182 to +0.5 ps (no wires)
Worst setup slack, SS, func               -393.9 ps
Total negative slack, SS, func            -303.1 ns, 3,244 endpoints
Worst hold slack, FF, func and shift      -2.7 ps
Worst setup slack, SS, shift              +723.9 ps
SLVT share                                1.1% (993 of 89,524 cells)
Scan chains 0 to 6, chain 7               1,901 or 1,902 flops each, 485
========================================  ===================================

The failing setup endpoints fall into the following classes, by the units
at the two ends of each endpoint's worst path. The worst path of each class
is named with its data arrival.

==========================  =========  ========  =======  ==============================================================
Class                       Endpoints  Worst ps  Arr. ps  Worst path
==========================  =========  ========  =======  ==============================================================
top to u_span_seq           511        -393.9    1,272    ``query_set[0]_reg`` to ``u_span_seq.context_ready[2]_reg``
top to u_patch_rf           1,965      -161.0    1,034    ``cfg_epoch_reg`` to ``u_patch_rf.g_slot[3].data[354]_reg``
u_line_list                 531        -122.7    1,001    ``u_line_list.walk_bx_low[2]_reg`` to ``u_line_list.g_slot[5].valid_bits[25]_reg``
u_span_seq to top           7          -84.9              ``u_span_seq.g_target[0].needed[0]_reg`` to ``query_set[1]_reg``
u_coord to top              41         -66.7     946      ``u_coord.step_y[6]_reg`` to ``span_y32[66]_reg``
u_coord to u_coord          94         -61.5     937      ``u_coord.u_project.stage7_x_carry[12]_reg`` to ``u_coord.projected_x[20]_reg``
u_span_seq to u_banks       10         -58.6     924      ``u_span_seq.context_lead[7]_reg`` to bank 3 address
u_span_seq to u_job_ctrl    1          -52.5              ``u_span_seq.stage3_clip_y0[1]_reg`` to ``u_job_ctrl.window_pulse_reg``
u_planner                   16         -44.6              ``u_planner.u_corner_project.operand[4]_reg`` to ``u_planner.u_corner_project.product[35]_reg``
==========================  =========  ========  =======  ==============================================================

Repair after synthesis met the clock with gate delays alone, so the
remaining misses come from wires, and the first two classes cross the
block: ``query_set`` drives 511 span sequencer flops and ``cfg_epoch``
1,965 register file flops.

9.3 Global route
----------------

The global route trial was made on ``rtl2b``. It routed the placed design
with ideal clocks and no overflow, in 775,475 um of wire, after two extra
iterations. With global-route parasitics the worst setup slack is -539.1 ps
and the worst hold slack -9.9 ps. The following table gives the use of each
layer.

=====  =======
Layer  Use
=====  =======
M2     35.4%
M3     26.8%
M4     23.6%
M5     5.4%
M6     16.0%
M7     1.5%
=====  =======

9.4 Bank pin access
-------------------

The router's pin access analysis (``pin_access``) finds no access point on
the turned banks' pins, in ``rtl1``, ``rtl2`` and ``rtl2b`` alike (DRT-0073 on
``rd_out[0]`` of the first bank of each row, where it stops). A single
bank placed alone gave the same answer for R90 and MXR90 on every pin
tried, and an access point on every pin for R0. The bank's M4 obstruction
covers the whole macro, so a via to a 0.024 um square pin cannot be
enclosed without touching it, and M4 cannot leave the pin across its
tracks. The global route does not see this, so its result above does not
show that the banks can be connected. A bank can only be reached with its
pins on a vertical edge (R0, MY, MX or R180), which needs a core at least
84 um tall, as the ``rtl4`` core (88.3 um) is and the plan's 78 um core is
not. With the banks upright (section 3), the analysis found an access point
on every one of the 1,064 connected bank pins in ``upright1``.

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
The turned banks have no pin access (DRT-0073),    banks upright in mirrored pairs (section 3)
and the kit allows no quarter turn
The stitch left the tie cell that had driven       the tie cell or buffer removed with its net
each ``scan_out`` with a net and no load
Reading the SDC again after the tree stopped       ``set_load`` on input and output ports only
OpenSTA (signal 11) at ``set_load`` on the
supply ports, which the grid adds
Global route overflowed over the east pair         output units into the channel, east pair at
(``upright1``)                                     the east edge, M6 adjustment 0.15
Leaf balancing buffers named like their nets       buffers and nets given distinct prefixes
stopped every reader of the final netlist
The ECO session's extraction rewrote the routed    no extraction in the ECO session, which
wires, and its database lost 18 M2 patch shapes    reads the SPEF instead
and gained thousands of spacing markers
The sign-off RTL comparison could not pair about   name-keeping synthesis passes behind
1,300 registers that synthesis had merged, tied    ``DWP_KEEP_REGISTERS``, off in the flow:
off, narrowed or renamed in widened arrays         placed in variant ``h9`` only, where the
                                                   starting utilization rose to 49.40%
                                                   against 48% within one point
The ECO's detailed route stopped with DRT-1231     nets with such a wire end routed again
on a pin whose routed wire ended on a routing      (section 8.1): the first pass then ran through,
box border away from the pin's access points       the whole route not yet run to the end
=================================================  ==========================================================

9.6 Upright banks
-----------------

Runs ``upright1`` and ``upright2`` placed the banks upright (section 3), took
the design through the clock tree and judged it at global route. They differ
in where the coordinate unit, the lanes and the output row lie: east of the
bank group in ``upright1``, in the channel in ``upright2``. The following
table gives their figures. Setup is at SS and hold at FF in ps, both in the
functional mode, and hold buffers are a share of the standard-cell area.

======================================  ================  ================
Figure                                  upright1          upright2
======================================  ================  ================
Channel width                           81.4 um           182.6 um
Hold margin                             10 ps             6 ps
Worst setup, placed                     -263.7            -334.7
Total negative slack, placed            -94.6 ns          -145.7 ns
Worst setup after the tree              -189.9            -168.3
Worst hold after the tree               +3.4              -1.1
Hold buffers after the tree             12,983, 6.72%     9,411, 4.97%
SLVT share after the tree               2.68%             2.66%
Clock insertion at SS, mean             527.2             478.2
Clock skew at SS                        160.8             169.6
Global route overflow                   3, then 0         0
======================================  ================  ================

In ``upright1`` every overflowing gcell lay over the east pair, where the
span sequencer's traffic to the coordinate unit crossed both banks on M6,
the only horizontal layer over a bank. With M6's routing adjustment at 0.15
the same database routed without overflow after 18 extra iterations. In
``upright2`` the east pair carries only its outer bank's nets, and the
overflow of the first iterations moved to the west pair, which carries the
outer west bank's nets and the control units' traffic into the channel.
Placed timing is worse in ``upright2``, on the RTL's own paths from the
control region into the channel: the line list query into the span
sequencer, the epoch compare and the synchronized reset's fan-out. The flow
keeps the ``upright2`` floorplan. The clock tree misses its skew target in
both runs, because TritonCTS builds the clock gates a tree of their own and
delays the registers' tree to match it. The tree remains open, with the
runs' records giving the detail.

