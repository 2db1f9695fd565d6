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
