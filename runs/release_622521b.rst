.. ============================================================================
.. release_622521b.rst  make signoff of 622521b: the grid without bad V7 arrays
.. ============================================================================

==========================================
Release run of 622521b
==========================================

Run
===

A clean clone of commit 622521b (``flow/post_pdn.tcl`` removes the grid's
via arrays whose cuts stick out of their metal) went through ``make
signoff NUM_CORES=14``. Synthesis to detailed route and GDS took 76
minutes. The timing ECO's route was then killed by the kernel for want of
memory (exit 137), with a CI run and the whole-die GDS check running
beside it. ``make signoff NUM_CORES=14`` was started again in the same
clone and went on from the routed database: the ECO, the self-tests of
622521b, the sign-off run of the ECO copy, the flow's check and the own
checks took 59 minutes. The run is therefore not one uninterrupted ``make
signoff``. The bench and the whole-die GDS check of later commits were not
part of it.

The floorplan log names the three V7 arrays that were removed, at
(173.326, 76.217), (178.726, 76.217) and (184.126, 76.217) um.

Sign-off
========

``SIGNOFF OPEN dwp (not signed off): 25 passed; open: rtl, slack, record``.
DRC (0 markers beyond the stock classes, 84,108 stock markers), LVS,
routing, equivalence, crossings, gate-level runs (24 of 24), coverage
(100.0% lines, 99.7% branches), mutants (93.3%, 90%), IR (2.41%) and goals
passed. The following table gives the slack figures, in ps, which equal
release 4's.

=================  ========  ========  ========
Item               SS        TT        FF
=================  ========  ========  ========
Setup, func        +1.9      +136.5    +187.2
Hold, func         +17.6     +11.4     +2.1
Setup, shift       +836.1    +872.9    +889.4
Hold, shift        -221.8    -186.8    -170.3
=================  ========  ========  ========

Power 57.7 mW at TT on the workload, 646.8 mm of wire, 1,012,557 vias.

Own checks
==========

Reset, cells, layout, floorplan and scan passed; the clock script failed
as in release 4 (skew 68.9 ps and insertion 406.9 ps at SS, skew 52.2 ps at
FF). ``scripts/check_gds_rules.py`` of commit 820e490, run by hand on the
ECO copy's GDS, passed every V1 to V8 cut (204,603 V7 cuts inside M7 and
M8) and M2, and failed on M3 with 3,292 reported gaps of 21.0 nm at short
edges, the same cause as in ``gds_rules_622521b.rst``.

DRC at the reported place
=========================

``signoff run signoff/dwp.toml -D variant=base-eco --only drc --seed 6
--out build/signoff/drc_seed6`` on the ECO copy passed (3 of 3 items, 278 s;
the deck ran on 90 of the die's 450 windows, the draw of seed 6, which
covers the first V7 place of the issue).
