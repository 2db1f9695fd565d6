.. ============================================================================
.. release_6190ef9.rst  Second release run, one make signoff
.. ============================================================================

=====================================================
Second release run: one make signoff from a clean clone
=====================================================

A clean clone of commit 6190ef9 (RTL of commit 75f94ab) ran ``make signoff
NUM_CORES=12`` once, from an empty build folder to the sign-off report and
the own checks, without a stop or a change of commit. ``make views`` joined
it once the final stage had written the GDS. Against the first release run
(``release_e1a9fa5.rst``) its flow has the global-route reductions of
commit 27818dd from the start, each bank's own clock buffer after the tree,
and leaf balancing buffers named apart from their nets. Side runs of the
ECO and of synthesis shared the machine during placement, the tree and
global route, so stage times are a few minutes longer than alone.

Stages
======

The following table gives each stage's figures against the first release
run's. Setup is at SS and hold at FF, in ps.

=====================================  ==================  ==================
Figure                                 First release       This run
=====================================  ==================  ==================
Synthesized cells                      92,807              92,807
Placed setup, TNS                      -14.8, -43.0 ps     -14.8, -43.0 ps
Placed hold                            -11.7               -11.7
Hold before the tree's repair          -107.5              -57.7
Hold buffers of the tree's repair      11,788              10,029
Setup and hold after the tree          -1.1, -1.7          -1.1, -1.7
Tree stage                             39 min              33 min
Global route overflow                  0                   0
Setup and hold before bounded repair   -78.9, -81.4        -78.3, -43.7
Hold buffers of the bounded repair     3,188 (at bound)    294
Setup and hold after bounded repair    +0.1, -61.1         -10.5, -22.2
Global route stage                     51 min repair       45 min in all
=====================================  ==================  ==================

Placement is the same as the first run's, since nothing before the tree
changed. With each bank on its own clock buffer the tree left about half
the hold miss of the first run, and its repair needed 1,759 fewer buffers.
The cause was not traced further. The bounded hold pass after global route
then stopped on its own (RSZ-0064) at 294 buffers, with its worst endpoint
``u_line_list.g_slot[6].way_bits[57]_reg/SI``, a shift path. The setup pass
left two endpoints, the worst at ``u_span_seq.u_load_gate.u_icg/ENA``.

The leaf balancing read::

    Leaf balance clk before: 13966 registers on 992 leaves, arrival 478.4 to 585.0 ps (p1 481.4, p99 566.4)
    Leaf balance clk after: 1127 buffers added, arrival 541.2 to 602.8 ps (p1 543.1, p99 582.8)

Detailed route
==============

Detailed route began at 00:00 UTC on 12 threads. Its passes left:

=========  ==========  ==========================
Pass       This run    First release run
=========  ==========  ==========================
0          27,185      27,163
1          3,269       3,122
2          2,199       2,107
3          38          34
4          13          7
5          13          1
6          (working)   0
=========  ==========  ==========================

The first pass took 46 minutes (37 in the first run, which had the machine
to itself), and the peak so far is 38.6 GB. After the fifth pass the 13
violations were six M2 end-of-line keep-outs, one M2 end-of-line, four
metal spacings on M3 and M4 and two rechecks. The sixth pass, the first on
stubborn tiles, took about 11 minutes.
