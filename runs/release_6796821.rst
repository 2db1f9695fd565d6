.. ============================================================================
.. release_6796821.rst  Fourth release run, make signoff with the ECO
.. ============================================================================

======================================================
Fourth release run: make signoff with the timing ECO
======================================================

A clean clone of commit 6796821 ran ``make signoff NUM_CORES=14`` once, from
an empty build folder to the sign-off report and the own checks, without a
stop or a change of commit, from 02:32 UTC on 2026-12-22. It took 2 hours
22 minutes with a peak of 39.3 GB. It is the first release in which the
timing ECO is a stage of ``make signoff`` and sign-off, the own checks and
the views read the ECO copy (variant ``base-eco``). Against release 3
(``release_54dd3e4.rst``) it adds the core's job status held across a core
reset (``reset_after_end.rst``) and ``scan_en`` timed in the shift mode,
with one clock on both clock ports there and the shift budget in the flow
(``scan_enable.rst``). A CI test of the same commit on 2 cores ran beside
it during synthesis and placement, and ``make views`` on 3 threads once the
ECO copy's GDS was written. Two earlier release runs of this session, of
commits 1d58142 and 68798e1, were stopped in their clock tree stages
(``scan_enable.rst``).

Stages
======

The following table gives each stage's figures against release 3's. Setup
is at SS and hold at FF, in ps, from the flow's own reports.

=====================================  ==================  ==================
Figure                                 Release 3           This run
=====================================  ==================  ==================
Synthesized cells                      92,695              92,972
Synthesized cell area                  17,827.4 um2        17,856.6 um2
Starting utilization                   48.88%              48.96%
Synthesis and scan swap                9 min 13 s          6 min 3 s
Placed setup, TNS                      -20.0, -186.0       -45.5, -3,501.9
Placed hold                            -13.2               -12.3
Global placement                       11 min 31 s         5 min 12 s
Setup, hold before the tree's repair   -144.4, -45.0       -245.0, -60.4
Hold buffers of the tree's repair      1,785               1,799
Setup and hold after the tree          -0.0, -0.3          +0.6, +0.3
Tree stage                             13 min 51 s         9 min 36 s
Global route overflow                  0                   0
Global route wire                      825,861 um          821,047 um
Setup and hold before bounded repair   -61.8, -19.3        -34.8, -13.0
Hold buffers of the bounded repair     668                 671
Setup and hold after bounded repair    +0.2, -1.5          +0.2, -11.8
Global route stage                     28 min              13 min 41 s
=====================================  ==================  ==================

The placed setup is worse than release 3's, with 227 failing endpoints
(``top -> u_patch_rf`` and ``top -> u_span_seq`` from ``beat_index``), and
the clock tree stage's repair closed it. The shift mode's placement check
showed no failing setup endpoint (+819.1 ps), so ``scan_en`` no longer ran
through the buffer chain of the stopped run.

Detailed route
==============

Detailed route began at 03:13 UTC on 14 threads and took 36 minutes (7.0
CPU hours, peak 39.2 GB), against 1 hour 46 minutes on 12 threads in
release 3. Its passes left:

=========  ==========  ==========
Pass       This run    Release 3
=========  ==========  ==========
0          26,082      25,983
1          3,088       3,140
2          2,029       2,174
3          20          38
4          5           14
5          5           14
6          0           0
=========  ==========  ==========

Timing ECO
==========

The final stage took 6.8 minutes. The ECO copied the routed database to
``base-eco`` and read the final stage's SPEF for both corners::

    Timing ECO: 0 leaf balancing buffers renamed
    Timing ECO: corner slow reads .../results/asap7/dwp/base/6_final.spef
    worst slack max 1.8
    worst slack min -3.2
    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    Timing ECO: 285 nets to route again

Setup met, so only the hold repair ran, and it ended at +6.0 ps. The repair
session took 4.4 minutes. The route session took up 48 nets with a wire end
on a routing box border and ran to no violation in four passes (1,138, 193,
151, 0) in 20 minutes, and the final report and GDS of the copy took 6
minutes.

Sign-off
========

``signoff run signoff/dwp.toml -D variant=base-eco`` took about 25 minutes
and ended::

    SIGNOFF FAIL dwp (not signed off): 24 passed; failed: crossings; open: rtl, slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The crossings check failed because the reset entries of the sign-off
configuration named the functional mode only, while in shift the reset
inputs now reach their synchronizers from the one shift clock::

    fail unlisted/shift: 8 crossings with no [[crossing]] entry: presetn (asynchronous) to u_power_reset_sync.stage[1]_reg (clk), rst_n (asynchronous) to u_power_reset_sync.stage[1]_reg (clk).

The reset entries list both modes after this run, and sign-off was run
again on the same database (below). The open slack items were all in the
shift mode's hold::

    fail hold/shift/SS: -0.22181 ns (at least 0), epoch_reg/QN to cfg_epoch_reg/D; 395 of 44493 endpoints miss, by 56.96 ns in all
    fail output_hold/shift/SS: -0.14448 ns (at least 0), apb_prdata[20]_reg/QN to apb_prdata[20]; 36 of 247 endpoints miss, by 4.962 ns in all
    fail hold/shift/FF: -0.17027 ns (at least 0), epoch_reg/QN to cfg_epoch_reg/D; 395 of 44493 endpoints miss, by 49.55 ns in all
    fail output_hold/shift/FF: -0.11744 ns (at least 0), apb_prdata[20]_reg/QN to apb_prdata[20]; 36 of 247 endpoints miss, by 4.104 ns in all

The 395 paths run from the APB side's registers into the core's start,
abort and APB reset synchronizers and its job copy (``cfg_*``), which are
crossings with no hold check in the functional mode. In shift both clock
ports carry one clock, and the ``pclk`` tree reaches its registers 171.5 ps
on average at SS against 376.6 ps for ``clk`` (own clock script), so these
paths and the APB outputs, whose budget counts from the one clock's mean,
miss hold. A capture that pulses both clocks together would catch them
wrongly. Balancing the ``pclk`` tree's insertion to ``clk``'s, or a capture
that pulses one clock at a time with these paths excepted, would close
them. Neither is done.

``scan_en`` itself met both checks. A separate OpenSTA session on the ECO
copy with sign-off's SS and FF SPEF and the shift SDC gave its worst setup
slack as +3,563.8 ps at SS (``u_span_seq.load_data[312]_reg/SE``) and its
worst hold slack as +33.7 ps at FF and +68.5 ps at SS
(``u_coord.g_sum[1].anchor_sum[45]_reg/SE``).

The following table gives the sign-off figures against release 3's.

=================================  ==================  ==================
Figure                             Release 3           This run (ECO copy)
=================================  ==================  ==================
Setup at SS, func                  -18.9 ps, 4         +1.9 ps
Hold at FF, func                   -11.3 ps, 125       +2.1 ps
Hold at SS, TT, func               met, -1.6 ps (1)    +17.6, +11.4 ps
Setup at SS, shift                 as func             +836.1 ps
Hold at SS, shift                  as func             -221.8 ps, 395
Output hold at SS, shift           met                 -144.5 ps, 36 ports
Slew over 0.32 ns, SS/TT/FF        none (0.293 ns)     none (0.287 ns)
Clock slew at TT (limit 60 ps)     33.8 ps             36.7 ps
Port-register skew at SS, clk      21.2 ps             21.5 ps
Static drop, VDD                   2.11%               2.08%
Static drop, VSS                   2.42%               2.41%
RTL comparison, registers          999 of 14,512       1,003 of 14,514
Standard cells (own cell check)    92,697, 13,455.7    92,978, 13,473.7 um2
Hold buffers, share of area        2,453, 1.33%        2,613, 1.41%
SLVT share of cells                0.55%               0.83%
Power at TT                        57.9 mW             57.7 mW
Wire length                        652,780 um          646,803 um
Bench, simulation time             40 s                22.1 s
Mutants                            28 of 30, 18 of 20  28 of 30, 18 of 20
=================================  ==================  ==================

DRC, LVS, routing, equivalence, the gate-level runs (24 of 24), coverage
(100% lines, 99.7% branches) and the goals passed. The RTL comparison gave
1,003 of 14,514 registers (962 unmatched, 41 different, 25 points
undecided), with 180 RTL and 20 netlist registers without a partner.

Own checks
==========

``make signoff`` ended with status 2, from the sign-off verdict and the
own checks. The self-tests, the floorplan check (48.96%), the four-state
reset simulation, the cell check (SLVT 0.83%, hold buffers 1.41%), the
layout check and the scan shift of all eight chains (14,445 flops) passed.
The clock script failed, as in release 3, with smaller figures::

    slow  clk   sinks  13970 (8 macro)   insertion   337.9 to   406.9 ps, mean   376.6   skew   68.9 ps (limit 47.2)
    slow  pclk  sinks    489 (0 macro)   insertion    94.9 to   195.4 ps, mean   171.5   skew  100.5 ps (limit 500.0)
    FAIL slow: clk skew 68.9 ps is over 47.2 ps
    FAIL slow: clk insertion delay 406.9 ps at u_span_seq.g_entry[6].fields[53]_reg/CLK is over 377.2 ps
    FAIL fast: clk skew 52.2 ps is over 47.2 ps

Views
=====

``make views NUM_CORES=3`` took 8 minutes beside sign-off, from the ECO
copy, and ``make views-check`` passed against this run's sign-off folder:
both modes' SDC equal sign-off's (1,623 and 1,622 constraints), the SPEF of
each corner equals sign-off's but for the date, the LEF has the frozen die
with 16 M8 and 81 and 82 M9 straps, and the budgets hold in the Liberty
views (worst APB output hold at FF 21.9 ps, stream output setup at SS
52.9 ps).
