.. ============================================================================
.. route_upright1.rst   Upright banks in two pairs around the channel
.. ============================================================================

======================================================
Run upright1: upright banks, placement to global route
======================================================

The turned banks of the earlier floorplan had no pin access (DRT-0073), and
ASAP7 allows no quarter turn of a macro in any case. Run ``upright1`` placed
the banks upright in two mirrored pairs with the register file channel
between them, the control units west of the group and the coordinate unit,
lanes and output row east of it (Physical Design, section 3). It used the
RTL of commit 17295fd (90,483 cells, the synthesis of run ``rtl4``) and the
outline of 441.288 x 88.29 um. The commands were, with ``SNAP`` a folder
holding that commit's ``rtl/``, ``design.json`` and crossing constraints
beside links to ``flow/``, ``scripts/`` and the other constraints::

    make -C flow ROOT=$SNAP WORK_HOME=build/flow FLOW_VARIANT=upright1 NUM_CORES=8 synth
    make -C flow ROOT=$SNAP WORK_HOME=build/flow FLOW_VARIANT=upright1 NUM_CORES=8 floorplan
    make -C flow ROOT=$SNAP WORK_HOME=build/flow FLOW_VARIANT=upright1 NUM_CORES=8 place
    (cd $SNAP && make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=$SNAP/flow/config.mk \
      WORK_HOME=build/flow DESIGN_JSON=$SNAP/design.json FLOW_VARIANT=upright1 \
      NUM_CORES=8 DONT_USE_CELLS="..." TARGET)

with ``TARGET`` each of ``run RUN_SCRIPT=flow/groute.tcl`` (on four threads),
``cts`` and ``results/asap7/dwp/upright1/5_1_grt.odb`` in turn. The copy kept
RTL edits made meanwhile from starting a new synthesis.

Placement and bank access
=========================

The functional placement check passed::

    worst slack max -263.7
    worst slack min -9.4
    SLVT share: 993 of 88252 cells (1.1%)
    Placement checks passed in mode func.

The remaining classes are the RTL's, as in run ``rtl4``: the line list query
into the span sequencer (-263.7 ps), the retirement walk (-196.9 ps) and the
projection's last add (-125.1 ps). The epoch compare into the register file
fell from -286.3 to -51.6 ps, since the file now sits beside the fill path.
A global route of the placed design with ideal clocks ended without
overflow after 18 extra iterations (766,772 um of wire, worst setup
-451.4 ps and hold -7.9 ps with its parasitics, the clock net routed as a
signal), and the router's pin access analysis found an access point on
every one of the 1,064 connected bank pins::

    Bank pin access: every one of 1064 connected bank pins has an access point.

Clock tree
==========

The tree was built with BUFx12, a hold margin of 10 ps and the SRAM clock
pins hung on the register tree. After repair the worst setup slack was
-189.9 ps (TNS -52.1 ns) and the worst hold slack +3.4 ps. Hold repair
inserted 12,983 buffers (946.5 um2, 6.72% of the cell area, under the 8%
cap) and took 26 of the stage's 30 minutes, most of them on scan links
(``QN`` to ``SI`` with no logic). The tree itself misses its targets, as
``scripts/check_clock_tree.py`` read on ``4_cts.odb``::

    slow  clk   sinks  13319 (8 macro)   insertion   465.5 to   626.3 ps, mean   527.2   skew  160.8 ps
    fast  clk   sinks  13319 (8 macro)   insertion   329.3 to   450.7 ps, mean   373.7   skew  121.4 ps

TritonCTS splits ``clk`` into a tree for the 120 clock gates (5 levels,
423 um of average sink wire) and one for the registers (5 to 6 levels), and
balances the second to the first with 69 delay buffers, so every register
sits behind the gates' tree depth. The latest sinks are registers behind the
line list's entry gates. Two variants of the tree alone, measured the same
way, did not help: ``-balance_levels`` gave the same tree, and clustering
the gates by 8 within 60 um raised the mean insertion to 560.2 ps and the
skew to 168.2 ps. The tree remains open.

Global route
============

Global route with the tree ended after 30 extra iterations with an overflow
of 3 (one on M4, two on M6) and stopped the stage::

    M4              939673        209438           22.29%             1 /  0 /  1
    M6              670188        134463           20.06%             1 /  0 /  2
    Total          5369434       1151506           21.45%             2 /  0 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflow of the intermediate reports was horizontal and over the east
pair (x 300 to 350 um): 562 gcells after 5 iterations, 66 after 10, 12 after
20. The nets named there are the outer east bank's read data and the span
sequencer's gated clocks and data, which cross both east banks. Over a bank
M6 is the only horizontal layer. The placer had spread the span sequencer on
both sides of the east pair, because the coordinate unit east of it feeds
it, so the pair carried that traffic as well as the outer bank's own 267
nets. The west pair, which carries only the outer bank's nets and the
control units' traffic, had 32 overflowing gcells after 5 iterations and
none later.

Two changes followed. ``flow/pre_groute.tcl`` gives M6 a capacity
reduction of 0.15 in place of the platform's 0.25, because no cell pins
compete for M6 over a bank. Global route of the same database then ended
without overflow after 18 extra iterations and 832,896 um of wire (18.4
minutes, with 8.2 minutes of pin access before it)::

    M6              767843        146116           19.03%             0 /  0 /  0
    Total          5467089       1130652           20.68%             0 /  0 /  0

The coordinate unit, the lanes and the output row also moved into the
channel and the east pair moved flush with the east edge (run
``upright2``), so that nothing but the outer bank's own nets crosses the
east pair.

=====================================  ================  ================
Figure                                 rtl4 (R90)        upright1
=====================================  ================  ================
Bank pin access                        none (DRT-0073)   all 1,064 pins
Worst setup, SS, placed                -307.9 ps         -263.7 ps
Worst hold, FF, placed                 -4.3 ps           -9.4 ps
Worst setup, SS, after the tree        not built         -189.9 ps
Worst hold, FF, after the tree         not built         +3.4 ps
Hold buffers                           not built         12,983, 6.72%
Clock skew, SS                         not built         160.8 ps
Global route overflow, tree built      not run           3, then 0 with M6
                                                         at 0.15
=====================================  ================  ================

The following table gives the time of each stage on eight threads.

====================================  ==========  ===========
Stage                                 Wall min    Peak GB
====================================  ==========  ===========
Synthesis                             7.5         0.7
Floorplan                             17.9        1.3
Placement with both checks            21.8        2.6
Global route trial, four threads      30.5        2.5
Clock tree and repair                 30.2        2.2
Global route, M6 at 0.25              24.8        2.7
Global route, M6 at 0.15, stopped     107         3.3
====================================  ==========  ===========

The second global route spent 8.2 minutes in pin access, 18.4 in the route
and over an hour in the incremental repair, most of it on 2,486 hold
endpoints that global-route parasitics opened again (worst -71.7 ps, on scan
links, down to -51.9 ps and TNS -0.25 ns). It was stopped in the antenna
repair that follows, after 107 minutes, so no repaired database was
written.

The floorplan's 17.9 minutes were mostly the region area search of
``flow/macros.tcl``, which read the driver list of the scan enable once for
every flop. It now reads each net once, and the same stage took 3.5 minutes
in run ``upright2``.
