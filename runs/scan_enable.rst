.. ============================================================================
.. scan_enable.rst      Timing of scan_en in the shift mode
.. ============================================================================

=====================================
Timing of scan_en in the shift mode
=====================================

Until commit 737b7d4 both sign-off modes held ``scan_en`` constant by case
analysis (0 in func, 1 in shift), and the flow's SDC made it a false path,
so no path from ``scan_en`` to the SE pins of the 14,443 scan flops or to
the test enables of the clock gates was timed. Three versions of the
constraints were tried on the placed database of CI runs, each judged by
``signoff run --early`` and the flow's placement checks.

Both clocks, paths across them false
====================================

The shift mode gave ``scan_en`` the 0 to 5 ns budget against both clocks
and made the paths from one clock's input delay to the other clock's
registers false. The flow's SDC gave it 0 to 100 ps against both clocks.
CI's run of 737b7d4 failed the early run::

    FAIL  constrained  18 of 19 items passed, 102 s
      fail crossings/shift: clk to pclk: no bound on the paths to abort_request_reg/SE,
      apb_prdata[0]_reg/SE and 501 more; pclk to clk: no bound on the paths to
      _167598_/SE, _167599_/SE and 14084 more

Sign-off takes a path between the two clocks as a crossing, which needs a
``set_max_delay`` of at most 943 ps (the locked ``max_delay_ns``), and a
5 ns input budget cannot meet that bound. The same run also placed worse
than release 3. The probable cause, not traced further, is that
timing-driven global placement weights the nets of the paths it sees as
worst, and with ``scan_en`` timed for setup at 943 ps before the net is
buffered, those included its 14,443 paths. The release run of 1d58142 below placed the same RTL and synthesis with the
setup of ``scan_en`` false in the flow. The following table gives the
placed figures of the functional mode.

==================================  ============  ============  ============
Placed figure                       Release 3     737b7d4 (CI)  1d58142
==================================  ============  ============  ============
WNS at SS, ps                       -20.0         -65.8         -49.6
TNS at SS, ps                       -186.0        -3,063.4      -379.3
Failing setup endpoints             not kept      174           40
==================================  ============  ============  ============

One clock in shift
==================

During scan the tester drives ``clk`` and ``pclk`` in step, so commit
1d58142 puts one 10 ns clock on both ports in the shift mode. Every path
between the two sides is then an ordinary path, every port including
``scan_en`` carries the 0 to 5 ns budget against that clock, and only the
reset inputs keep their 943 ps bound. The synchroniser and qualified
crossings of the sign-off configuration are listed for func only. In the
flow's SDC the setup of ``scan_en`` is a false path, and its hold is timed
for repair. On CI's placed database of 737b7d4 the early run passed
(constrained 19 of 19, exceptions 3 of 3, sdc 23 of 23), and the placement
checks passed in both modes (shift: worst setup +837.4 ps, hold -12.4 ps
before the tree).

A release run of 1d58142 was stopped after its clock tree stage, when the
RTL mend was changed for its synthesized area (``reset_after_end.rst``). Its
clock tree stage ended at +0.3 ps setup and -1.7 ps hold with 3,014 hold
buffers.

Setup of scan_en in the flow
============================

The next release run, of commit 68798e1 with the same constraints, was
stopped in its clock tree stage, because the shift mode's placement check
showed ``scan_en`` failing setup::

    Failing setup endpoints at slow by class: 705
    top -> u_span_seq       256    -370.5  scan_en -> u_span_seq.load_data[502]_reg/SE
    top -> u_patch_rf       339    -283.8  scan_en -> u_patch_rf.g_slot[0].data[487]_reg/SE
    top -> top              110    -283.6  scan_en -> bank_write_data[287]_reg/SE

With its setup false in the flow, design repair had buffered the net only
for slew and capacitance, as a chain of about 45 buffers (BUFx5 and BUFx3,
about 50 loads each), and the worst path reached its SE pin 5,284.9 ps after
the port. The same chain stood in every earlier release, untimed.

Commit 6796821 gives ``scan_en`` in the flow the shift budget moved into the
functional periods: a maximum of 943 - 10,000 + 5,000 = -4,057 ps against
``clk`` and 5,000 ps against ``pclk``. On a copy of that run's placed
database, read with this SDC and placement parasitics, one
``repair_timing -setup -max_passes 5 -skip_gate_cloning`` took 23 s::

    worst slack max -370.5            (before)
    tns max -110857.9
    [INFO RSZ-0094] Found 801 endpoints with setup violations.
    [INFO RSZ-0059] Removed 3 buffers.
    [INFO RSZ-0040] Inserted 1 buffers.
    [INFO RSZ-0051] Resized 19 instances: 3 up, 0 up match, 0 down, 16 VT
    worst slack max 0.4               (after)
    tns max 0.0

The worst ``scan_en`` path then had +12.0 ps at SS. The clock tree stage
of the flow runs the same repair. Sign-off of ``scan_en`` in shift is
recorded with the release run of 6796821.

Probe: delaying the pclk tree
=============================

Release 4's shift hold misses come from the two trees' insertion (section
7 of the Integration Notes). A probe on a copy of release 4's clock tree
database (``4_1_cts.odb``), with placement parasitics and the shift SDC,
inserted a chain of BUFx4 buffers between the ``pclk`` port and the root of
its tree (``clkbuf_0_pclk``) and timed hold again. Nothing of it is in the
flow. The following table gives the results.

=================  ================  ================  =================
Buffers in chain   Worst hold, SS    Worst hold, FF    Hold endpoints
                                                       under 0 at SS
=================  ================  ================  =================
0                  -339.7 ps         not kept          not kept
8                  not kept          -179.1 ps         428
12                 -71.0 ps          -127.9 ps         242
=================  ================  ================  =================

Each buffer adds about 22 ps at SS and less at FF, so a delay chain alone
closes the SS corner first. Closing the shift mode this way would need a
longer or slower chain and hold repair of the remaining paths against the
shift relation, which the flow's SDC does not give. Neither was tried.
