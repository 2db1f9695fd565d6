.. ============================================================================
.. place_rtl4.rst       Placement on the outline derived again
.. ============================================================================

===========================================
Run rtl4: placement on the derived outline
===========================================

Run rtl3 started at 43.6% utilization, because the smaller planner had
lowered the cell area, so the outline was derived again, from the synthesis
of commit cb02cb2 (88.83 x 444.10 um core, carried by commit d999b85, 47.4%
for the present RTL). Run rtl4 is a clean clone of that
commit taken through ``.ci/run`` with an empty home folder, which ran the
model tests, the bench and mutant checks, the flow through placement with
its checks in both modes, the floorplan check and the early sign-off run.
The functional placement check gave::

    worst slack max -307.9
    worst slack min -4.3
    SLVT share: 993 of 89485 cells (1.1%)
    Placement checks passed in mode func.

The following table gives the worst path classes.

==========================  =========  ========  =======================================
Class                       Endpoints  Worst ps  Cause
==========================  =========  ========  =======================================
top to u_span_seq           506        -307.9    line list query into the filling flags
top to u_patch_rf           1,912      -286.3    epoch compare in the fill-done strobe
u_line_list                 540        -152.1    retirement walk decode
u_span_seq to u_job_ctrl    1          -60.0     window pulse after the clip
u_coord                     117        -51.2     row origin adder and step adder
==========================  =========  ========  =======================================

The denser core shortened the wires of the two worst classes by about
85 ps against run rtl3, but both remain the RTL's and are the next fixes, as
named in the rtl3 record. The retirement walk decode became worse with the
denser placement.
