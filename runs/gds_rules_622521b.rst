.. ============================================================================
.. gds_rules_622521b.rst  Whole-die GDS check on the routed layout of 622521b
.. ============================================================================

==============================================
Whole-die GDS check, routed layout of 622521b
==============================================

Run
===

A clean clone of commit 622521b (the grid-via removal of
``flow/post_pdn.tcl``) went through ``make signoff NUM_CORES=14``. Its
floorplan log names the three V7 arrays that were removed::

    post_pdn: 1 grid via definitions hold a cut outside their metal: via7_8_544_14_1_7_78_78
    post_pdn: removed via7_8_544_14_1_7_78_78 of VDD at (184.126, 76.217) um
    post_pdn: removed via7_8_544_14_1_7_78_78 of VDD at (178.726, 76.217) um
    post_pdn: removed via7_8_544_14_1_7_78_78 of VDD at (173.326, 76.217) um
    post_pdn: 3 grid vias removed, 0 left

Detailed route and the routed GDS (``base/6_final.gds``) were written. The
timing ECO's route was then killed by the kernel for want of memory, with
a CI run and this check running beside it, so the run has no ECO copy and
no sign-off yet. It was restarted from the routed database.

``scripts/check_gds_rules.py`` on the routed GDS took 2 minutes and
printed::

    ok   V7.AUX.1: 204603 V7 cuts inside M7
    ok   V7.AUX.1: 204603 V7 cuts inside M8
    ok   V8.AUX.1: 586800 V8 cuts inside M8
    ok   M2 short-edge gap: 0 gaps at short edges measured, smallest none
    FAIL M3 short-edge gap: 3283 gaps under the kit's spacing: 21.0 nm at (2.405, 8.298) um (edges 34 and 802 nm, needs 25 nm); ...
    FAIL: GDS rules over the whole die, 1 rules broken

Every cut of V1 to V8 lies inside its metal. The first form of the check
merged shapes with their GDS net properties and read one wire as several
touching pieces (0 nm gaps); the properties are now dropped before merging.
A filter meant to count each pair once, keyed by the pair's two edges, did
not change the count, so pairs reported from both sides are still counted
twice; that is not yet fixed.

M3 gaps
=======

The check reported 3,283 gaps; among the first five shown, one place is listed twice, from the two sides of the pair, so the number of places may be about half. Each is 21.0 nm between a 34 nm vertical edge and a
longer one. The 34 nm edges belong to the M3 pads (92 x 34 nm) of the grid's
via stacks from the M2 rails to the M5 straps, at every other row; the long
edge is a signal wire on the next M3 track. The kit's rule M3.S.2 needs
25 nm where one edge is longer than 36 nm. The deck does not report it
(its length-conditioned rules each set such a gap aside), and the technology
LEF does not give the router that spacing. The gap is a miss, listed under
``gds_rules`` in ``signoff/pending``; it was not fixed in this session.
Fix candidates, not tried: an M3 blockage beside each stack's pad before
routing, or stacks whose M3 pad is no wider than the wire.
