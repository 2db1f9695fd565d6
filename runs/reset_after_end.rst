.. ============================================================================
.. reset_after_end.rst  Core reset after a job's end, bench case
.. ============================================================================

=============================================
Core reset after a job's end, bench case
=============================================

REFUSED and WINDOW could read 0 with IRQ_STATUS.DONE set, when ``rst_n``
fell between the APB side's sight of the done toggle and its copy of the
counts two ``pclk`` edges later. The core cleared its job counters on the
core reset, and the copy, taken without a synchronizer, then read the cleared
value while the end itself still passed. The RTL of commit 68798e1 clears
the counters and the ABORTED and AXI_ERROR flags of the last job only when
the next job is accepted, and no reset clears them.

The case added to the ``core_reset`` run (Verification section 3.2) pulses
``rst_n`` for two ``clk`` cycles at each offset from 10 to 50 cycles after
the last row, at three ``pclk`` phases in turn, and requires the job's counts
whenever DONE is set. The bench was built with Verilator as sign-off builds
it, once with the RTL of commit 3136e7c (the counters cleared by ``rst_n``)
and once with that of 737b7d4, which cleared them on a start or the
power-on reset. Before the mend only ``core_reset`` failed,
and the other eleven runs passed::

    90071.9 ns  core_reset 13 cycles after the last row, pclk delayed 3.4 ns: IRQ_STATUS 00000001 and REFUSED 0, expected 6
    BENCH FAIL core_reset 13 cycles after the last row, pclk delayed 3.4 ns: IRQ_STATUS 00000001 and REFUSED 0, expected 6

After it all twelve runs passed, and the sweep printed::

    core_reset after the job end: end reported at 35 of 41 offsets

The end was lost at offsets 10, 11, 12, 14, 15 and 18, and reported at
offset 13 (``pclk`` moved by 3.4 ns) and from 19 on.

The following table gives the CPU time of the run, from the bench builds
above, on a machine loaded by a ``make signoff`` run.

======================  ===============  ===============
Run                     Without case, s  With case, s
======================  ===============  ===============
``core_reset``          1.23 to 1.28     2.81 to 3.32
======================  ===============  ===============

``signoff run signoff/dwp.toml --only lock,design,bench`` on the working
tree with the case passed the bench (16 of 16 items), with 19.75 s of
simulation over the twelve runs, 3.39 s of it in ``core_reset``. Running all
three ``pclk`` phases at every offset (123 passes) took ``core_reset`` to
8.1 s and was not kept, so each offset is run at one phase.

Synthesized area
================

CI's floorplan check failed commit 737b7d4, whose synthesis gave a starting
utilization of 49.05% against 48% within one point::

    FAIL starting utilization 49.05% is not 48.0% within 1.0 point

The mend changes a few gates, while the synthesized cells grew by 600 and
67 um2, spread over every cell type, which is ABC's response to a changed
netlist. Three forms of the mend were synthesized side by side with the
flow's synthesis (one thread each). The following table gives their areas.

==========================================  =======  ==============
Form                                        Cells    Cell area, um2
==========================================  =======  ==============
Before the mend (3136e7c)                   92,695   17,827.4
Counters and flags on power-on or start     93,295   17,894.3
Counters on power-on or start, flags as     92,875   17,860.7
before (core reset or start)
Counters on start, flags as before          93,291   17,901.6
Counters and flags on start only            92,972   17,856.6
==========================================  =======  ==============

The last form was taken in commit 68798e1. CI's run of that commit gave a
starting utilization of 48.96% and passed. Its bench passed every run, the
sweep again reported the end at 35 of 41 offsets, and the bench check gave
21.3 s of simulation. It is the plain rule that a job's status is cleared when the next
job starts, and it also keeps ABORTED and AXI_ERROR from changing between
the done toggle and the APB side's copy, whatever their synchronizers
resolve. The margin to the floorplan check's bound is about 0.05 point, so
a later RTL change can cross it again.
