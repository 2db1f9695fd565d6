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
copied. The commands were::

    make -C flow floorplan place FLOW_VARIANT=upright2 NUM_CORES=4
    make -f /opt/orfs/flow/Makefile ... FLOW_VARIANT=upright2 cts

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
