.. ============================================================================
.. ci_time.rst          CI time of make check and the bench
.. ============================================================================

==================================
CI time of make check (666dcf4)
==================================

CI ran ``make check`` target by target and took 3,381 s at the last landing,
against the 20 minutes that CI aims at. Two clean clones of commit 666dcf4
were measured: the old sequential ``make check``, and ``.ci/run`` with the
changes below, each with an empty ``HOME``. The machine was shared with
other runs, which kept a load of 13 to 31 on its 15 CPUs. Each measurement
was therefore pinned to 4 CPUs (``taskset -c 11-14``) with ``NUM_CORES=4``,
and sign-off, which takes one job a CPU, saw 4 CPUs. The figures compare
targets with each other. They are not CI's times on a quiet machine, which
the next CI run will give.

Where the time goes
===================

The following table gives each target's start and length in seconds, from
timestamped output lines, before and after the change.

===============================  ============  ============  ============  ============
Target                           Start before  Time before   Start after   Time after
===============================  ============  ============  ============  ============
model-test                                  0             5             1             4
bench (sign-off design, bench)              5           322             1           307
coverage                                  328           302           309           670
mutants                                   631         1,226           309         2,348
place (synthesis to checks)             1,859         2,308             1         2,136
floorplan-check                         4,167            14         2,137            14
early                                   4,181           245         2,151           276
Whole run                                   0         4,427             0         2,659
===============================  ============  ============  ============  ============

The flow's own steps are given in the next table, in seconds, from each
step's elapsed time in its log. The placement checks are the two
``check_place.tcl`` sessions.

=====================================  ============  ============
Step                                   Before        After
=====================================  ============  ============
Synthesis (Yosys and ABC)                       578           539
Database, scan swap, floorplan, grid            155           140
I/O placement passes                             45            44
Global placement                                752           694
Resizing, detailed placement                    246           222
Placement check, func                           247           231
Placement check, shift                          245           231
=====================================  ============  ============

Synthesis runs on one thread, and global placement used 1.3 to 1.5 threads
on average (``CPU time ... (145%)``). Global placement took 510 s on 4
threads, 607 s on 8 and 660 s on 12 in earlier runs, so more threads do not
shorten it. In each placement check, ``check_power_grid`` takes about 90 s a
net, most of the session, and gives the same answer in both modes. The
early run spends about 2 minutes in six STA sessions side by side and then
130 s in a single-threaded audit of the func constraints at SS, which no
setting of the project changes.

Changes
=======

``.ci/run`` runs ``make -j4 check NUM_CORES="$(nproc)"``. In the top
Makefile, ``check`` now starts the flow, the floorplan check and the early
run as one chain (``physical-checks``) beside the model tests and the three
sign-off simulation checks. Each sign-off run has its own ``--out``, so they
run side by side. The simulation checks run under ``nice -n 10``, so that
the flow, the longest chain, keeps its CPU. In a ``make check`` run the
bench goes ahead of coverage and mutants, so that its runs are timed without
the other simulation checks beside them.

The first parallel run synthesized twice at once into the same netlist::

    bash /opt/orfs/flow/scripts/synth.sh .../flow/synth.tcl .../logs/asap7/dwp/base/1_2_yosys.log
    bash /opt/orfs/flow/scripts/synth.sh .../flow/synth.tcl .../logs/asap7/dwp/base/1_2_yosys.log

The stock flow's rule for ``1_2_yosys.v`` and ``1_2_yosys.sdc`` names the
two files as separate targets, so under ``-j`` its recipe runs once for
each. ``physical-checks`` therefore makes the flow with ``-j1``, and the
run was restarted. No target of ``make check`` repeats a synthesis now.

Placement gives the same database on any thread count, so CI gives it every
core. The placed database (``3_place.odb``) has one SHA-1 in every run of
this flow:

===============================  ============  ============================
Run                              Threads       SHA-1 of 3_place.odb
===============================  ============  ============================
Before                           4             ``24fd27b915c1f23ce2b8e058``
After                            4             ``24fd27b915c1f23ce2b8e058``
Release run of 6190ef9           12            ``24fd27b915c1f23ce2b8e058``
Release run of e1a9fa5           8             ``24fd27b915c1f23ce2b8e058``
===============================  ============  ============================

An older version of the flow also gave one database on 4 threads (run rtl6)
and on 8 threads (the earlier CI run), ``a57c3de2`` after detailed
placement. The placement checks of both runs above printed the same figures
(func WNS -14.8 ps, TNS -43.0 ps, hold -11.7 ps, 7 failing endpoints; shift
WNS +729.8 ps), and so did the early runs (``timed_endpoints=59809
exceptions=15 excepted_endpoints=1754``).

After the change the run took 2,659 s against 4,427 s on the same 4 CPUs.
Every check passed with the same figures as before: the bench's, coverage
at 100.0% of lines and 99.7% of branches, and mutants at 28 of 30 and 18 of
20 with the same four survivors (12, 29, 91, 104). The flow chain ended at
2,427 s and mutants at 2,657 s, since on 4 CPUs the simulation checks need
nearly as much CPU as the flow. On 15 cores the simulation checks (bench
232 s, then mutants 636 s, in the earlier CI log) end well inside the flow
chain, which then sets CI's time. From the step times of the earlier CI log
and the check and early times above, that chain is about 2,200 s (37
minutes), an estimate that the next CI run will replace.

The bench
=========

The bench's 40 s budget counts the CPU seconds that Verilator reports for
its runs (``rtl_simulation_s``), added over the 12 runs. It does not count
the build, which is most of the bench target's time. The following table
gives the parts of the bench target in each run.

===============================  ============  ============
Part                             Before        After
===============================  ============  ============
Design check                     14 s          13 s
Verilator                        49 s          42 s
C++ build, 4 jobs at -O1         228 s         221 s
12 runs, 4 side by side (wall)   20 s          22 s
CPU seconds of the runs          44.9 s        41.9 s
===============================  ============  ============

The runs' CPU seconds follow the machine's load and not the order of the
runs. The same program gave the following sums:

===============================  ============  ============  ============
Time (UTC)                       Load          1 at a time   4 at a time
===============================  ============  ============  ============
05:35                            12            30.9 s        -
05:56                            30            42.2 s        44.2, 43.5 s
07:40                            22            39.6 s        39.3 s
===============================  ============  ============  ============

Running the cases side by side shortens the bench's wall time but adds no
margin to the figure, and sign-off already runs them side by side. The
workload run takes 38% of the sum, the cache run 22% and the core reset run
10%. A profile of the workload run (``perf record``, 15,000 samples) puts
51% of the time in the coordinate unit, 45% in the code that evaluates its
``prefix_sum`` adder function, 16% in the span sequencer, 12% in
Verilator's own library and 7% in the testbench. The build's flags
(``-O1``) are sign-off's, and the RTL is frozen, so neither the build nor
the runs could be made faster within CI's files. The bench stays at 39 to
45 s on a loaded machine, and came to 30.9 s once at load 12. This miss is
not closed here.

Flow changes not made
=====================

Three changes to flow files would shorten the chain after placement without
changing a result. They were tried on the placed database of the after run,
with a copy of ``check_place.tcl`` and the early run side by side on the
same 4 CPUs:

- ``check_power_grid`` in the func session only, since the grid is the same
  in both modes.
- The two mode sessions as separate make targets, so that they run side by
  side.
- A ``placed`` target that makes ``3_place.odb`` alone, so that the
  floorplan check and the early run read it beside the two sessions.

The three sessions ended together after 285 s (func 281 s, shift 107 s,
early 285 s) against 760 s one after another in the after run, with the
same figures. That takes about 8 minutes off the chain, to about 30 minutes
on 15 cores by the same estimate. ``flow/Makefile`` would then also make
the stock flow with ``-j1`` itself, and the serial make in
``physical-checks`` would no longer be needed.

Whole run with the flow changes
===============================

The three flow changes above were then made (``flow/check_place.tcl``,
``flow/Makefile``, and ``physical-checks`` in the top Makefile making
``placed`` first and then the two placement checks, the floorplan check and
the early run side by side). A clean clone of commit a7e7508, which also
holds the RTL comparison's RTL and synthesis changes, ran ``.ci/run`` with
an empty ``HOME`` and ``NUM_CORES=4``, not pinned to CPUs, while a detailed
route on 10 threads and two flow runs shared the machine (load about 20).
It passed in 1,925 s::

    PASS  bench        16 of 16 items passed, 265 s
    PASS  coverage     3 of 3 items passed, 355 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS: floorplan and scan targets, 0 failures
    PASS  placement    2 of 2 items passed, 30 s
    PASS  sdc          23 of 23 items passed, 213 s
    exit 0 after 1925 s

The bench printed no note on its 40 s budget in that run. The placed
database differs from release 2's, since the RTL and synthesis changed.

A second clean clone, of commit 6ee42bf with the strengthened grid, passed
``.ci/run`` in 2,442 s under the same conditions, beside an ECO detailed
route of 37 GB until the kernel stopped that route for memory. Its
placement read WNS -20.0 ps, TNS -186.0 ps and hold -13.2 ps in the
functional check, at 48.88% starting utilization. The mutant step took
1,013 s there, against 602 s in the first clone, which ran beside less.

A third clean clone, of commit 54dd3e4, ran ``.ci/run`` on 2026-12-21 with
an empty ``HOME`` and ``NUM_CORES=3``, beside the release run of the same
commit (12 threads, in synthesis and placement at the time) and one
2-thread synthesis. It passed in 1,901 s. The flow chain set the time; the
step times, from the timestamped log, were:

=====================================  ============
Step                                   Time
=====================================  ============
Model tests and sign-off design check  12 s
Synthesis (one thread)                 602 s
Scan swap, floorplan, taps, grid       135 s
I/O placement passes                   30 s
Global placement (1.6 threads)         628 s
Resizing, detailed placement           208 s
Placement checks, floorplan, early     255 s
Whole run                              1,901 s
=====================================  ============

The bench (203 s), coverage (281 s) and mutants (584 s) ran beside the
flow and ended at 790 s, 18 minutes before it. The placement checks read
WNS -20.0 ps and hold -13.2 ps in the functional mode, as in the run of
6ee42bf, and the release run of the same commit on 12 threads gave the
same figures.

Not measured
============

No run was made on more than 4 CPUs, so CI's time on 15 cores is an
estimate. ``NUM_CORES=15`` was not run, and the claim that it gives the
same database rests on 4, 8 and 12 threads. The profile and the first two
rows of bench sums ran on the same 4 CPUs during the first measurement's
coverage and mutant steps, for about 3 CPU-minutes. The flow changes above
were tried on one placed database only, not in a whole ``make check``. The
20 minutes that CI aims at were not reached in this run: synthesis (10
minutes on one thread) and global placement (10 to 12 minutes on 1.3 to 1.6
threads) alone took longer, and more threads do not shorten either.

Runs of this record's later commits
===================================

Two clean clones of later commits passed ``.ci/run`` beside a release run
that was in its synthesis and placement stages, and a third, of 607fcba,
on all cores with an empty environment and HOME while two single-thread
probes ran. The following table gives their times.

=============  =========  ===========  ==========  =================
Commit         Cores      Synthesis    Global      Whole run
                                       placement
=============  =========  ===========  ==========  =================
68798e1        3          not kept     not kept    956 s
6796821        2, nice    352 s        325 s       1,031 s
607fcba        15         not kept     not kept    1,038 s
5ece92f        2, nice    not kept     not kept    1,869 s
=============  =========  ===========  ==========  =================

Synthesis took 6 minutes and global placement 5.4 minutes, against 10 and
10.5 minutes in the run above, with no change to either step. Both runs
shared the machine with a release run, and the cause of the difference was
not established. CI is now within the 20
minutes it aims at on 2 or 3 cores. No run on an idle machine was made.

The clone of 5ece92f ran with ``env -i PATH=/usr/local/bin:/usr/bin:/bin
HOME=`` on CPUs 13 and 14 at ``nice -n 10``, beside a release run's
detailed route and timing ECO on 14 threads, and passed in 1,869 s. With
the system Python first on that PATH, the clone of 40fa6bd had stopped at
once: pip refused to install pytest into an externally managed environment.
``.ci/run`` now installs the distribution's ``python3-pytest`` in that
case. The mutant check took 1,692 s of the run on the two CPUs.
