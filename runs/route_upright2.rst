.. ============================================================================
.. route_upright2.rst   Output units in the channel, east pair at the edge
.. ============================================================================

=======================================================
Run upright2: output units in the register file channel
=======================================================

Run ``upright1`` overflowed in global route over the east pair, which
carried the span sequencer's traffic to the coordinate unit east of it as
well as the outer bank's own nets (its record gives the figures). Run
``upright2`` moved the coordinate unit, the lanes and the output row into
the channel, placed the east pair flush with the east edge and put the
stream pins under the channel. The channel grew from 81.4 to 182.6 um, and
the west region kept its 167.5 um. It also used a hold margin of 6 ps in
place of 10 and the M6 routing adjustment of 0.15. The RTL, the outline and
the synthesis were those of ``upright1``, whose synthesized database was
copied. The commands were those of ``upright1`` with
``FLOW_VARIANT=upright2``: ``floorplan`` on four threads, ``place`` on six
and ``cts`` on eight, and the global route target on four with
``SKIP_INCREMENTAL_REPAIR=1``.

Placement
=========

The functional placement check passed::

    worst slack max -334.7
    worst slack min -9.1
    SLVT share: 993 of 87985 cells (1.1%)
    Placement checks passed in mode func.

Placed timing was worse than in ``upright1`` (-263.7 ps, TNS -94.6 ns)
on the same RTL classes: the line list query into the span sequencer
(-334.7 ps), the epoch compare into the tag lookup and the register file
(-144.2 and -100.7 ps) and the synchronized core reset's fan-out (-131.1 ps).
Each of them now runs from the control region across the west pair into a
channel twice as wide, where the placer packed most cells toward the west
pair.

Clock tree
==========

After repair the worst setup slack was -168.3 ps (TNS -37.2 ns) and the
worst hold slack -1.1 ps. Hold repair inserted 9,411 buffers (686.1 um2,
4.97% of the cell area), against 12,983 with the 10 ps margin of
``upright1``. The stage took 36.4 minutes with a peak of 2.2 GB, while other
jobs loaded the machine. The tree itself still misses its targets::

    slow  clk   sinks  13319 (8 macro)   insertion   398.0 to   567.6 ps, mean   478.2   skew  169.6 ps
    slow  AXI4     193 port sinks on clk,  -18.4 to  +35.5 ps from the mean, spread  53.9 ps
    slow  stream   153 port sinks on clk,  -29.1 to  +13.1 ps from the mean, spread  42.2 ps

The port registers now sit closer to the mean arrival than in ``upright1``
(AXI4 spread 120.3 ps there), since the read master's registers are no
longer split around the bank group.

Global route
============

Global route ran without the incremental repair
(``SKIP_INCREMENTAL_REPAIR=1``), to judge the floorplan alone, on four
threads. After 5 extra iterations 58 gcells overflowed, every one of them
horizontal and over the west pair (x 180 to 230 um), against 562 over the
east pair in ``upright1`` at the same point. The east pair had none.

The route ended without overflow after 9 extra iterations, with 789,003 um
of wire, 5.3% less than ``upright1`` with the same M6 setting (832,896 um)::

    M2              900806        324088           35.98%             0 /  0 /  0
    M4              938029        206731           22.04%             0 /  0 /  0
    M6              768115        138585           18.04%             0 /  0 /  0
    M7              677044          2564            0.38%             0 /  0 /  0
    Total          5459803       1067900           19.56%             0 /  0 /  0

Pin access took 19.3 minutes and the route 15.9 on four threads. The flow
keeps this floorplan: it routes in half the iterations of ``upright1`` and
leaves the east pair free. Its placed timing is worse on paths that the RTL
must shorten in any case, and those paths, not the floorplan, set the clock
at present.

=====================================  ================  ================
Figure                                 upright1          upright2
=====================================  ================  ================
Worst setup, SS, placed                -263.7 ps         -334.7 ps
Total negative slack, placed           -94.6 ns          -145.7 ns
Worst setup, SS, after the tree        -189.9 ps         -168.3 ps
Worst hold, FF, after the tree         +3.4 ps           -1.1 ps
Hold buffers                           12,983, 6.72%     9,411, 4.97%
Clock skew at SS                       160.8 ps          169.6 ps
Extra global route iterations          18 (M6 at 0.15)   9
Global route overflow                  0                 0
Wire length at global route            832,896 um        789,003 um
=====================================  ================  ================

No detailed route was started. Setup was 168 ps short after the tree, on the
RTL's own paths, so a detailed route would have decided nothing about
closure. The targets ``route``, ``final`` and ``views`` are therefore not yet
run through, and the clock tree's skew remains open.


The following table gives the time of each stage. The machine carried other
jobs during the clock tree and global route.

================================  ==========  =========  ===========
Stage                             Threads     Wall min   Peak GB
================================  ==========  =========  ===========
Floorplan                         4           3.5        1.3
Placement with both checks        6           17.1       2.6
Clock tree and repair             8           36.4       2.2
Pin access                        4           19.3       2.9
Global route                      4           15.9       2.9
Antenna repair, stopped           4           25         2.9
================================  ==========  =========  ===========

The stock antenna repair after global route found no diode cell
(GRT-0246), since ASAP7 has none and no antenna rules either. It had not
ended after 25 minutes and the run was stopped there, so the timing figures
at global route were not read and no global route database was written.
