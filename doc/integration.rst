.. ============================================================================
.. integration.rst      Notes for integrating dwp into the SoC
.. ============================================================================

================================
Conesus-DWP Integration Notes
================================

1 Block
=======

``dwp`` is one flat hard block in ASAP7 with two clocks, ``clk`` at 943 ps
and ``pclk`` at 10 ns, asynchronous to each other. The SoC holds two copies,
one for each ISP pipeline. The NoC strip abuts the block's north edge, which
carries the AXI4 read master, and the vision accelerator abuts its south
edge, which carries the output stream. APB, the interrupt, the clocks, the
resets and scan enter on the west short edge. The ports and their behaviour
are given in the Conesus-DWP Interface document.

Every figure below comes from the fourth release run (release 4, commit
6796821), either from its sign-off run or from the hand-off views that
``make views`` built from the timing ECO's copy of its routed database. Figures that include an
SRAM arc or SRAM power rest on the abstract SRAM models and are estimates.
The block is not signed off (section 7).

2 Hand-off views
================

``make views`` writes the views into ``build/views`` from the final
database. Each corner and each mode is written in an OpenROAD session of its
own. The following table lists the files.

======================  ================================================  ======
File                    Content                                           Corner
======================  ================================================  ======
``dwp.gds``             Layout, with empty cells for the SRAM macros      all
``dwp.lef``             Abstract with pins, supply pins, obstructions     all
``dwp.v``               Final netlist of kit cells and eight SRAM macros  all
``dwp_SS.lib``          Timing model of the functional mode               SS
``dwp_TT.lib``          Timing model of the functional mode               TT
``dwp_FF.lib``          Timing model of the functional mode               FF
``dwp_SS.spef``         Parasitics of the routed block                    SS
``dwp_TT.spef``         Parasitics of the routed block                    TT
``dwp_FF.spef``         Parasitics of the routed block                    FF
``dwp_SS_latency.txt``  Mean clock arrival at the registers               SS
``dwp_TT_latency.txt``  Mean clock arrival at the registers               TT
``dwp_FF_latency.txt``  Mean clock arrival at the registers               FF
``dwp_func.sdc``        Constraints of the functional mode                SS
``dwp_shift.sdc``       Constraints of scan shift                         SS
======================  ================================================  ======

The SS, TT and FF corners are ASAP7's slow (0.63 V, 100 C), typical
(0.70 V, 25 C) and fast (0.77 V, 0 C) libraries of the LVT and SLVT
flavours. ASAP7 has one set of extraction rules, so the three SPEF files
hold the same parasitics. The SRAM macros have no layout in the kit, so their
cells in the GDS are empty and the parent must merge the SRAM layout before
its own DRC and LVS.

The timing models are written without drivers on the block's inputs, so
every arc starts at the block's pin and the parent's own drivers apply. The
SDC files are the constraints as sign-off read them, with each port budget
counted from the register nearest the mean clock arrival (``-reference_pin``).
Both files of release 4 equal sign-off's reading command by command (1,623
constraints in the functional mode and 1,622 in shift). ``make
views-check`` reads every view back as section 8 describes.

3 Outline and pins
==================

3.1 Outline
-----------

The outline was frozen with the RTL. The following table gives the die and
the core, which is the 5:1 rectangle of the specification.

==========  =====================  ======================  =============
Box         Origin (um)            Size (um)               Area (um2)
==========  =====================  ======================  =============
Die         0, 0                   445.608 x 92.61         41,267.8
Core        2.16, 2.16             441.288 x 88.29         38,961.3
==========  =====================  ======================  =============

The core is 327 rows of 0.27 um and 8,172 sites of 0.054 um, with a margin
of 2.16 um to the die on every side.

3.2 Signal pins
---------------

Every signal pin is a 0.024 x 0.2 um rectangle on a routing track, touching
its edge. Within each group the pins run in dictionary order of their names
(``m_axi_araddr[0]`` to ``m_axi_araddr[39]``, then ``m_axi_arburst[0]``),
from west to east on the north and south edges and from south to north on
the west edge. The following table gives the groups as the release-3
abstract holds them.

================================  =====  =====  =====  ====================  ==================================
Group                             Pins   Edge   Layer  Span (um)             First and last pin
================================  =====  =====  =====  ====================  ==================================
AXI4 address and read control     80     north  M5     x 106.476 to 165.708  ``m_axi_araddr[0]``, ``m_axi_rvalid``
AXI4 read data                    128    north  M5     x 228.252 to 401.004  ``m_axi_rdata[0]``, ``m_axi_rdata[127]``
Output stream                     151    south  M5     x 228.156 to 401.100  ``out_data[0]``, ``out_valid``
Scan                              18     west   M4     y 4.044 to 39.276     ``scan_en``, ``test_mode``
Core reset                        1      west   M4     y 44.796              ``rst_n``
Core clock                        1      west   M4     y 46.284              ``clk``
APB clock and reset               2      west   M4     y 49.068 to 50.556    ``pclk``, ``presetn``
APB and interrupt                 89     west   M4     y 52.524 to 89.388    ``apb_paddr[0]``, ``irq``
================================  =====  =====  =====  ====================  ==================================

The read data and the stream both lie over the channel between the two
bank pairs, so the NoC bridge and the accelerator each meet the block over
the same 172 um. The east edge carries no pin.

3.3 Supply pins and obstructions
--------------------------------

The supply pins are the straps of the block's M8 and M9 mesh. The following
table gives them as the release-3 abstract holds them. Release 2 had
1.6 um straps at 10.8 um, 41 of each net on M9 and 8 on M8.

=====  ======  ==========  =========  ========  ========================
Pin    Layer   Direction   Width um   Straps    Extent (um)
=====  ======  ==========  =========  ========  ========================
VDD    M9      vertical    1.7        81        y 2.151 to 90.459
VSS    M9      vertical    1.7        82        y 2.151 to 90.459
VDD    M8      horizontal  1.7        16        x 2.16 to 443.448
VSS    M8      horizontal  1.7        16        x 2.16 to 443.448
=====  ======  ==========  =========  ========  ========================

The straps of each net repeat at 5.4 um on both layers, and VDD and VSS
alternate, 1.0 um apart. The first VSS strap on M9 spans x 3.31 to 5.01 um
and the first VDD strap x 6.01 to 7.71 um. The abstract obstructs the whole
die on M1 to M7, so the parent routes no signal through the block below M8.
M8 and M9 carry no obstruction, but no parent wire fits in the 1.0 um
between two straps, since a wire beside a strap wider than 1 um needs
1.0 um of space (M8.S.8 and M9.S.8 of the kit's rules). The parent must
therefore not cross the block on M8 or M9.

The block's static drop was judged with each net fed only at the points
below, which stand for the parent grid at a 50 um pitch. The parent must
feed each net at least at these points, through V9 from its own layer above
M9, so the block must be placed with the parent's 50 um lattice on these
columns and rows. At another alignment the drop is higher: with the rows
25 um lower the same estimate gave 4.12% on VDD (third review, T6). The
following table gives the rule.

==================  ===================================================
Item                Rule
==================  ===================================================
Pitch               50 um along x and along y
Columns             9, at x = 22.804 um and every 50 um to 422.804 um
Rows                2, at y = 21.305 and 71.305 um
Point of a net      centre of the net's M9 strap nearest to the column,
                    at the row's y
Points of a net     18, each fed over a 1.7 um square
==================  ===================================================

4 Clocks and timing
===================

4.1 Clock pins
--------------

``clk`` enters at the middle of the west edge and drives a buffered tree
over 13,968 sinks, the eight SRAM clock pins among them. ``pclk`` drives the
489 registers of the APB side. The following table gives the clock pins as
the timing models hold them. Insertion is the shortest and longest path from
the pin to a register or macro clock pin, and the mean is the mean arrival
at the registers, against which the port budgets count.

=====  ======  ==============  ====================  =============
Clock  Corner  Capacitance fF  Insertion (ps)        Mean (ps)
=====  ======  ==============  ====================  =============
clk    SS      12.50           319.3 to 470.4        377.3
clk    TT      12.68           254.0 to 371.4        299.6
clk    FF      12.96           217.0 to 317.7        255.5
pclk   SS      17.76           92.2 to 212.9         166.4
pclk   TT      17.94           73.3 to 160.1         128.8
pclk   FF      18.22           62.8 to 132.3         107.9
=====  ======  ==============  ====================  =============

The timing models carry the insertion as the clock pins' clock tree paths.
The mean is written beside each model (``dwp_SS_latency.txt``), with the
models' 5% derates.

4.2 Clock latency at the port registers
---------------------------------------

The parent must balance its own tree against these figures, so that its
registers on the AXI4, stream and APB paths are clocked with the block's
registers. Sign-off's port-skew item, with the budget's BUFx4 driver at the
clock port, gave a mean arrival at the port registers of 400.2 ps at SS,
313.0 ps at TT and 263.1 ps at FF for ``clk``, and 205.7, 153.6 and
124.2 ps for ``pclk``. The following table gives the spread of the
registers on each interface's paths around their mean, and the whole tree's
arrival, in the sign-off parasitics of release 4 without derates, as
``scripts/check_clock_tree.py`` read them.

=========  =====  ======  =========  ==============================
Interface  Clock  Corner  Registers  Arrival (ps)
=========  =====  ======  =========  ==============================
AXI4       clk    SS      191        mean -22.1 to +10.5
Stream     clk    SS      153        mean -11.6 to +19.6
APB        pclk   SS      437        mean -76.1 to +23.9
All        clk    SS      13,970     337.9 to 406.9, mean 376.6
All        pclk   SS      489        94.9 to 195.4, mean 171.5
AXI4       clk    FF      191        mean -15.5 to +9.8
Stream     clk    FF      153        mean -5.8 to +22.3
APB        pclk   FF      437        mean -46.0 to +15.6
All        clk    FF      13,970     228.9 to 281.1, mean 253.9
All        pclk   FF      489        63.7 to 125.7, mean 110.1
=========  =====  ======  =========  ==============================

In scan shift the tester drives both clock ports in step, while the
``pclk`` tree reaches its registers about 205 ps before the ``clk`` tree
at SS. Paths from the APB side into the core then miss hold in shift
(section 7), so a capture must not pulse both clocks together.

4.3 Port budgets
----------------

The block was closed to the port budgets of the specification. Each delay
counts from the mean clock arrival at the block's registers, so a parent
register clocked at that arrival sees the whole budget. Minimum delays are
0. The following table gives the budgets of the functional mode.

==================  =====  ===========  ============  =========  =========
Interface           Clock  Input (ps)   Output (ps)   Load (fF)  Driver
==================  =====  ===========  ============  =========  =========
AXI4 (``m_axi_*``)  clk    380          380           5          BUFx2
Stream (``out_*``)  clk    470          470           10         BUFx2
APB and ``irq``     pclk   5,000        5,000         10         BUFx2
==================  =====  ===========  ============  =========  =========

In scan shift ``clk`` and ``pclk`` are timed as one 10 ns clock, and every
port, ``scan_en`` among them, has 5,000 ps in and out against it. ``clk`` and ``pclk`` are driven by a BUFx4 in the budgets. The
setup uncertainty is 28 ps and the hold uncertainty 8 ps on both clocks.

4.4 Budgets timed on the views
------------------------------

The block was timed as a cell in a parent that holds it alone. OpenROAD
read the LEF abstract and the timing model of each corner, and the parent's
registers were clocked by a virtual clock delayed by the block's mean
register arrival (section 4.1), with the budgets of section 4.3, the BUFx2
drivers and the budget loads. The block's own clocks were propagated from
its pins, because with an ideal clock OpenSTA takes the model's clock tree
path off every arc. The following table gives the worst slack of each
interface.

=========  ======  =================  =================
Interface  Corner  Setup slack (ps)   Hold slack (ps)
=========  ======  =================  =================
AXI4       SS      121.6              83.1
AXI4       TT      246.4              54.9
AXI4       FF      315.5              35.6
Stream     SS      71.6               132.0
Stream     TT      167.3              88.2
Stream     FF      221.3              62.5
APB        SS      4,195.6            62.5
APB        TT      4,419.6            38.8
APB        FF      4,535.2            24.3
=========  ======  =================  =================

The worst paths are ``m_axi_arready`` and ``out_valid`` for setup and
``m_axi_rdata[66]``, ``m_axi_rdata[47]`` and ``apb_prdata[30]`` for
hold. The 26 inputs and
outputs that the sign-off configuration lists as unread or constant
(``m_axi_rid[3:1]``, ``m_axi_rresp[0]``, ``apb_paddr[1:0]``,
``apb_pprot``, ``m_axi_arsize``, ``m_axi_arburst``, ``m_axi_arlock``, the
six low bits of ``m_axi_araddr`` and five bits of ``m_axi_arlen``) have no
arc.

5 Resets and modes
==================

``rst_n`` and ``presetn`` are asserted asynchronously at two-stage
synchronizers inside the block, and each internal reset then asserts and
releases on a clock edge of its own domain. Either can be asserted alone, at
any time and any number of times. The effect of each is given in the
Conesus-DWP Interface document, section 4.3.

The power-on reset is both ports low together. It must last at least 4
``clk`` cycles with ``clk`` running, and it must be applied only together
with the NoC's own reset, because it clears the AXI4 address stage and its
count of outstanding bursts. Outside power-on the SoC must never hold both
resets low together, and must not assert one within a ``clk`` period of
releasing the other, or the overlap is taken as a power-on reset.

In functional mode ``scan_en`` and ``test_mode`` must be tied low. In scan
shift both clocks run at 100 MHz in step, and ``test_mode`` is high. ``scan_en`` is
high while the eight chains shift from ``scan_in[n]`` to ``scan_out[n]`` and
low for each capture, and its transitions are timed against the budget of
section 4.3. Chains 0 to
6 are clocked by ``clk`` and chain 7 by ``pclk``.

6 Power
=======

The sign-off power run of release 4 gave 57.7 mW at TT, with the activity
of sign-off's own workload run on the final netlist, of which 39.1 mW is in
the SRAM macros. The macro figure includes
the specification's estimates of 3.0 mW for each 256x128 data bank and
0.8 mW for each 64x28 tag array, added to the abstract models' own power, so
it is an estimate.

Sign-off holds the block's static drop to 3% of the supply at its feed
points, the specification's limit. The drop is judged with each net fed
only at the points of section 3.3, 50 um apart on the M9 straps, as the
parent grid is assumed to feed them until the SoC states its own pitch. On
that feed release 2's grid gave 5.93% on VDD and 7.63% on VSS in sign-off's
check, worst at tag array 0 (``u_tag_lookup.tag_0.u_ram``). The grid was
then strengthened (section 3.3), and on release 4 sign-off's check gave
2.08% on VDD (14.6 mV) and 2.41% on VSS (16.9 mV), still worst at tag array
0. In a hierarchy the two levels' drops add. The grid was sized for about
2.5% so that the parent's grid up to the feed points may take about 0.5%,
and the sign-off configuration holds the block to that 2.5% as a goal of
its own (third review, T7), which release 4 met. Only this phase of the
parent's lattice was judged (section 3.3).

7 Not signed off
================

Release 4 did not sign off. The following table gives its open items as
the project keeps them in ``signoff/pending``.

=====================  ==============================================================
Item                   Release 4 figure
=====================  ==============================================================
Hold, shift            -221.8 ps at SS and -170.3 ps at FF on 395 paths from the APB
                       side's registers into the core's synchronizers and job copy, and
                       -144.5 ps at SS on 36 APB outputs, from the two trees' different
                       insertion under the one shift clock (section 4.2)
RTL comparison         1,003 of 14,514 registers' next states differ from the RTL, with
                       180 RTL registers that synthesis merged with copies left unpaired,
                       while equivalence passed and every output and macro input is equal
Clock skew             68.9 ps at SS and 52.2 ps at FF against the project's 47.2 ps
                       (own script; no sign-off limit)
=====================  ==============================================================

Setup and hold in the functional mode passed after the timing ECO (+1.9 ps
at SS, +2.1 ps at FF), and so did shift setup, with ``scan_en`` timed. The
port-register skew passed at 21.5 ps, so the port timing of section 4
holds although the skew over the whole tree does not.

8 Checks of the views
=====================

``make views-check`` reads the views of ``build/views`` as a parent would
and fails on any of the following. The LEF must have the frozen die as its
size, every netlist port on its edge, layer and span of section 3.2 in
dictionary order, VDD and VSS on M8 and M9 only, and obstructions that
cover the die on M1 to M7 and no supply pin. Each timing model must hold
every port, a clock tree path on both clocks, setup and hold arcs on every
read input and clock-to-output arcs on every output that is not constant,
with each arc within the port budget. The budgets are then timed as in
section 4.4. The netlist must link against the kit's Liberty with the
eight SRAM macros. Each mode's SDC must hold the same constraints as
sign-off's reading of that mode at SS, command by command, with units and
collections normalized, and each corner's SPEF must equal sign-off's
extraction. The GDS must hold the one top cell ``dwp``, bounded by the die,
with the eight macro instances. The check is then run once on an abstract
with ``clk`` moved to the north edge and the die cut by four sites, and must
fail on both.
