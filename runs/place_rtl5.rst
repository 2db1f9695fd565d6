.. ============================================================================
.. place_rtl5.rst       Placement with upright banks and the second RTL fixes
.. ============================================================================

==================================================
Run rtl5: placement with upright banks
==================================================

Run rtl5 placed the RTL of commit 55e0c67 (line list answer registered
before the filling-flag choice, retirement walk without adders, coordinate
sums over one more stage, epoch and stale decision in the read master's beat
register, AR port stage and retimed resets) on the upright-bank floorplan of
the flow then in the work tree, on 6 threads. The outline was unchanged
(88.29 x 441.29 um core). The functional placement check gave::

    worst slack max -139.0
    worst slack min -9.4
    tns max -2412.4
    SLVT share: 547 of 85310 cells (0.6%)
    Placement checks passed in mode func.

The shift check passed with no failing setup endpoint. The following table
gives the path classes that still fail at SS, from the same check.

==========================  =========  ========  ==============================================
Class                       Endpoints  Worst ps  Worst path
==========================  =========  ========  ==============================================
u_coord to u_coord          17         -139.0    projection's last carry resolve into ``projected_y``
u_line_list to top          2          -77.7     ``walk_column`` into ``retire_line``
u_tag_lookup                4          -74.9     ``s3_line_free`` in the lookup loop
u_planner                   5          -72.0     serial corner multiplier into ``product``
u_line_list                 3          -65.2     ``walk_column`` into ``walk_row``
five smaller classes        13         -18.8     span sequencer, ``out_ready``, read address
==========================  =========  ========  ==============================================

The following table compares the runs.

=====================  ==============  ==============
Figure                 rtl4            rtl5
=====================  ==============  ==============
Placed cells           89,485          85,310
Worst setup, SS        -307.9 ps       -139.0 ps
Total negative, SS     -               -2,412 ps
Failing endpoints      about 3,100     48
Worst hold, FF         -4.3 ps         -9.4 ps
SLVT share             1.1%            0.6%
=====================  ==============  ==============

Placement repairs only the design rules, so the SLVT share stays near zero
until timing repair after the clock tree. The hold misses are the data
banks' write data pins (58 ps required), which the repair after the tree
buffers. Synthesis and placement took 22 minutes on 6 threads. The worst
setup class is the RTL's and was the next fix.

Clock tree
==========

The tree of run rtl5 was built by the flow's clock stage (BUFx12 buffers,
clusters of 24 sinks within 30 um, clock wires modelled on M5, the SRAM
clock pins taken off before the tree and hung on the nearest register
leaf after it) on 6 threads in 24 minutes. Timing repair after the tree
gave, with parasitics estimated from placement::

    before repair   worst slack max -213.1   worst slack min -104.7
    after repair    worst slack max  -39.3   worst slack min    4.7
    tns max -916.7
    [INFO RSZ-0032] Inserted 9188 hold buffers.

``scripts/check_clock_tree.py`` on the tree, at SS with placement
parasitics, printed::

    slow  clk   sinks  13646 (8 macro)   insertion 449.9 to 590.0 ps, mean 537.0   skew 140.1 ps (limit 47.2)
    slow  AXI4     191 port sinks on clk,  -18.5 to +30.4 ps from the mean, spread 48.9 ps (limit 47.2 from the mean)
    slow  stream   153 port sinks on clk,  -15.0 to +32.6 ps from the mean, spread 47.5 ps (limit 47.2 from the mean)
    FAIL slow: clk skew 140.1 ps is over 47.2 ps (u_patch_rf.g_slot[1].data[197]_reg/CLK 449.9 to u_patch_rf.g_slot[1].data[447]_reg/CLK 590.0)

The port registers lie within the budget from the mean, but the global
skew of 140 ps, between registers of one register file slot behind its
clock gates, is three times the project's budget and is the cause of most
of the 9,188 hold buffers. The tree is the next physical fix.

Global route
============

Global route of the rtl5 tree took 13 minutes of pin access and about
20 minutes of routing on 6 threads. With M6 over the banks given a
reduction of 0.15 in place of 0.25, it ended with no overflow::

    Total          5454575       1141304           20.92%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 836792 um

The setup repair on global-route parasitics took the worst setup slack
from -112.4 to -35.5 ps (TNS -32.2 ns, 30 endpoints left at the end of the
repair). Hold on the same parasitics started at -113.9 ps with 1,974
failing endpoints, almost all scan and data inputs of the register file
slots, the registers with the latest clock. The hold repair was stopped
by hand after 45 minutes, when it had reached iteration 440 with the worst
hold still at -105.5 ps and TNS at -36.3 ns, because it was not converging
and the cause is the tree's skew. No detailed route was made from this
run. ``scan_en`` reached the router as one net of 14,267 pins, which the
flow must buffer before routing.
