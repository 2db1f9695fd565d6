.. ============================================================================
.. route_rtl6.rst       First detailed route, and the balanced tree
.. ============================================================================

===================================================
Run rtl6: first detailed route, and run rtl6b's tree
===================================================

Detailed route of rtl6
======================

The globally routed database of run rtl6 (``5_1_grt.odb``, no repair after
global route, setup -109.6 ps and hold -40.8 ps) went into the stock
detailed route on 8 threads, with the flow of commit d1e0324. The first
pass took 88 minutes (10.6 CPU hours) and a peak of 34 GB, and left::

    [INFO DRT-0199]   Number of violations = 36527.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0      0   2034      0    343      0    184      0     10
    Metal Spacing       87      0    862      0   1731      0    407      0     55
    Recheck             20      0   6928      0   4464      0    918      0     96
    Short                0      1   3236    102    682     28    318     12     42
    eolKeepOut           0      0  11367      0   1134      0    816      0     48

Three quarters of the violations were on M2, where cell pin access meets
the global route's wires. The second pass had reached 10% after 14 minutes
and the run was stopped, because it would not have ended within the
session and it held the memory that the release run needed. Global route
had used 37.5% of M2 and only 5.4% of M5 and 0.4% of M7, so
``flow/pre_groute.tcl`` now reduces M2 by 0.55 and M3 by 0.45 in place of
the platform's 0.25. The release run's global route with these settings
used 45.6% of the smaller M2 capacity and 12.0% of M5, with no overflow.

Leaf balancing
==============

Tree experiments ran on run rtl6's placement with the tree builder alone
(85 s each) and arrivals from placement parasitics at SS. Neither
``-balance_levels`` nor a macro cluster size of one changed the spread, and
automatic clustering changed it by 6 ps. The following table gives the
core clock's register arrivals.

=====================================  =========  =========  ===========
Tree                                   Earliest   Latest     p1 to p99
=====================================  =========  =========  ===========
stock settings of the flow             451.0 ps   591.3 ps   122.6 ps
leaf balancing to the 85th percentile  496.6 ps   591.3 ps   61.7 ps
leaf balancing to the 95th percentile  554.2 ps   597.6 ps   29.1 ps
=====================================  =========  =========  ===========

Balancing to the 95th percentile added 2,209 buffers in four rounds and
became ``flow/clock_balance.tcl``. Run rtl6b built the tree with it, and
with the flow SDC, on the same placement (4 threads, 52 minutes for the
stage)::

    Leaf balance clk after: 2316 buffers added, arrival 558.4 to 669.4 ps (p1 561.5, p99 598.2)
    before repair   worst slack max -330.2   worst slack min -115.0
    after repair    worst slack max   -1.1   worst slack min    0.5
    hold buffers           13207        962.8 um2    6.65 %   limit under 8.0 %

``scripts/check_clock_tree.py`` then read 134.0 ps of skew at SS, but the
registers lie within about 40 ps: the latest sinks are the eight banks'
clock pins (658.8 ps at ``u_banks.bank_3.u_ram/clk``). Each bank hangs on a
register leaf, whose buffer then drives the bank's 25 fF clock pin as well
as its registers, and balancing moves the bank behind the new buffer with
them. The register nearest a bank (``bank_write_data[511]_reg``) sits
+72.0 ps from the mean. A bank of its own leaf buffer would remove both; it
has not been written.

The global route of rtl6b, whose placement predates the flow SDC and so
left ``scan_en`` unbuffered, read -300.1 ps setup and -16.7 ps hold before
repair. It was stopped in design repair once the release run had passed
the same stage.
