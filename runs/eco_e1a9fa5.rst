.. ============================================================================
.. eco_e1a9fa5.rst      Timing ECO on the release run's routed database
.. ============================================================================

=================================================
Timing ECO on the routed database of run e1a9fa5
=================================================

The routed database of the release run (``5_route.odb`` of the clean clone
of commit e1a9fa5) was copied into variants of its own and taken through
``make -C flow eco-run`` with the ECO script of commit 428a3c9, on 8
threads, while the next release run placed and built its tree.

Routing changed by the first ECO copy
=====================================

The first ECO copy (variant ``base-eco``, run with the repair off) was
meant to rename the leaf balancing buffers and change nothing else, but its
sign-off run found 18 M2 shapes missing from the GDS and thousands of
corner-spacing markers on M2 to M4. Its final DEF is 64 MB against the
release run's 121 MB, and the first nets show why::

    release   + ROUTED M3 ( 48717 24615 ) ( * 24684 )
              NEW M3 ( 55341 24684 ) ( * 25260 )
              ...
              NEW M2 ( 48717 24615 ) RECT ( -23 -9 0 9 )  ;
    ECO copy  + ROUTED M1 ( 48717 24615 ) VIA12 VIA23 ( * 24684 ) VIA34 ( 55341 * ) VIA34
              ( * 25260 ) VIA34 ( 58257 * ) VIA34 ( * 25497 ) VIA23 ;

The script extracted parasitics in the session that wrote the database.
The extractor rewrites every net's wires in its own order, which drops the
router's patch shapes (the ``RECT`` above) and changes how segment ends are
extended. The stock final report writes ``6_final.odb`` before it extracts,
so the release run's own database was not affected.

The script now reads the routed design's SPEF (the final stage's, or
sign-off's of each corner) and extracts nothing, and it leaves the filler
cells alone unless it repairs. Run again with the repair off (variant
``rel0``, 4 minutes to ``6_1_fill.odb``), its final DEF equals the release
run's line for line once the renamed buffers are mapped back::

    sed 's/clkbal_buf_clk_\([0-9]*\)/clkbal_clk\1/g' rel0-eco/6_final.def | diff release/6_final.def -
    (no output)

No sign-off run was made on this copy.

Repair
======

Variant ``rel1`` read sign-off's SS and FF parasitics of the first ECO copy,
whose wires are those of the release run. The session's own timing equalled
sign-off's, and the repair then closed both checks on those parasitics
before routing:

===============================  ==============  ==============
Figure                           Before          After repair
===============================  ==============  ==============
Setup at SS                      -12.0 ps, 7     +2.7 ps
Hold at FF                       -61.8 ps        +6.0 ps
Cells resized                    -               7 (6 to SLVT)
Hold buffers added               -               409
===============================  ==============  ==============

Unchanged cells were locked for the detailed placement, which legalized
1,674 cells (1,003 um of movement in all, at most 20.3 um). No cell of the
routed database changed its place, so the 1,674 are the new buffers and
cells with a new master; the repair reported 416 of them, and the other
changes of master were not traced. 3,319 nets lost their wires. The
router computed access for the 3,937 pins of those cells in 12 minutes,
then worked on the whole design in its first pass (34 GB at 8 threads) and
stopped 26 minutes in::

    [ERROR DRT-1231] Pin u_patch_rf.g_slot\[0\].data\[25\]_reg/SE does not have access point

A second attempt also took the signal nets of every cell within 1 um of a
moved cell (16,863 more nets) out of the routing, and stopped at the same
pin 23 minutes into the first pass, so that change was dropped. In the
routed database the register's SE pin has one preferred access point. A
third session repeated the repair and the detailed placement and stopped
before routing: every cell within 1 um of the register kept its master and
place, and no new cell lies there, so a new neighbour does not explain the
missing access point. The only change beside it is a decap filler cell that
the ECO removes before the repair. Whether the router drops stored access
points of unchanged cells, or the removed filler matters, has not been
found. The flow's global route stage runs ``pin_access`` on the whole
design before it routes (11 minutes in the next release run), and the ECO
does not, so that is the next thing to try. A further first pass would
have overlapped the next release run's
detailed route, and the two together need more memory than the machine
has.

The ECO stage therefore remains open: its database step is exact, its
repair closes the routed timing on sign-off's parasitics, and its detailed
route does not yet finish.
