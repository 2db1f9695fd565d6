.. ============================================================================
.. verification.rst     Top-level testbench of dwp and its runs
.. ============================================================================

==========================
Conesus-DWP Verification
==========================

1 Testbench
===========

The top-level testbench ``dwp_tb`` is self-checking and written from the
Conesus-DWP Specification and the Conesus-DWP Interface alone. It holds one
``dwp`` instance, ``dut``, with default parameters, and it sees the design
only at its ports. It uses no DPI, writes no file and overrides no parameter.
A run is chosen with ``+test=NAME`` and ``+seed=N``. The clock ``clk`` takes
its period from ``+period_ns`` (0.943 ns in sign-off), and ``pclk`` runs at
10 ns from an unrelated phase. Every run has a watchdog, prints ``BENCH FAIL``
with the reason at the first fault, and ends with ``BENCH PASS`` otherwise.
``+verbose`` lists every APB transfer, address and stream row.

The bench is split into the files of the following table.

=========================  ===================================================
File                       Contents
=========================  ===================================================
``tb/dwp_tb.sv``           Ports, clocks, reset checks, watchdog, run choice
``tb/dwp_tb_golden.svh``   Pixel function, source plane content, homographies
``tb/dwp_tb_apb.svh``      APB master and the idle checks of the APB side
``tb/dwp_tb_axi.svh``      AXI4 read responder and address checks
``tb/dwp_tb_stream.svh``   Stream sink with back-pressure and row checker
``tb/dwp_tb_jobs.svh``     Job programming, expectations, end-of-job checks
``tb/dwp_tb_runs.svh``     The runs
=========================  ===================================================

APB transfers and job steps are carried out by one process each and requested
by the runs. Verilator inlines every task at every call, so this keeps the
built bench small enough to compile in about two minutes.

1.1 Golden model
----------------

The golden model computes Specification section 2 with exact integer
arithmetic: the projection with its seed table, Newton step and rounded
product, anchors and linear steps, the source box, the three refusal rules in
order, taps against the box, the window rule and round-half-up
interpolation. For every job it predicts each stream row in order (tile
column, tile row, row, ``out_last`` and data) together with REFUSED and
WINDOW. The ``vectors`` run plays the reference model's vector files of
``tests/cases`` through the design. The golden model was also compared once
with those files and gave the same projections, rows and counts.

1.2 Source plane and read responder
-----------------------------------

The memory behind the responder is a function of the 40-bit byte address, so
any base, stride and wrap at 2^40 is served without an array. It holds hashed
bytes, so a block or beat delivered to the wrong place shows in the pixels.
The workload run uses an image-like texture over its plane instead, to give
representative switching activity.

The responder raises ``arready`` only in a cycle after it has seen
``m_axi_arvalid`` high, at a chosen rate, and lowers it after each
handshake, so an address always waits at least one cycle. A run can also
hold ``arready`` low. Each burst returns after a fixed latency plus optional
jitter, or after a long chosen latency for the next few bursts. Bursts of
one ID are returned in order, so later bursts of that ID wait behind a slow
one. Other IDs may be interleaved beat by beat. It can insert gaps in
``rvalid``, pause inside a burst, hold all data, and answer beats with
SLVERR, DECERR or EXOKAY. A run can also arm one pause before a chosen beat
of a chosen block.

A burst whose address was offered before the core last entered reset is
stale. The responder answers it like any other, checks only its format, and
takes no job's plane or attributes to check it against. Its beats must be
accepted once the core is out of reset, and the design drops them.

1.3 Stream sink
---------------

The sink drives ``out_ready`` high, at a random rate, with random stalls, or
low until released. Every transfer is compared with the next expected row.

In a netlist the registers start at random values, and the outputs mean
nothing until the power-on reset reaches its entry edge. The stream sink and
the AR monitor therefore start at the edge after that one. On the
synthesized netlist of the release run the sink otherwise took a random
``out_valid`` at the first clock edge as an unexpected row, and every run
failed at 0.5 ns. With the monitors held until then, ``signoff run --only
gatesim`` passed all twelve runs on that netlist from three random starts
and from all ones.

2 Checks
========

The checks of the following table run in every run, besides the row
comparison and the end-of-job checks of section 2.1.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Check
     - Source
   * - ``arsize`` 4, ``arburst`` INCR and ``arlock`` 0
     - Interface 2.2
   * - ``arlen`` of 3, 7 up to 31, and an address aligned to 64 bytes
     - Interface 4.2
   * - No burst crosses a 4 KB boundary
     - Interface 4.2
   * - Every block of a burst lies inside the source plane
     - Interface 4.2
   * - At the end of a job, no block outside its boxes was read, and each
       block of a set that holds at most four blocks of the job was read once
     - Interface 4.2, Specification 3.2
   * - ``arcache``, ``arprot``, ``arqos`` and ``arid[3:1]`` equal AXI_ATTR
     - Interface 2.2
   * - ``arid[0]`` is fixed within a job and flips with each core reset
     - Interface 4.3
   * - No address is issued while no job runs, other than a stale one
     - Interface 4.1
   * - ``arvalid`` and its payload hold until accepted, across resets too
     - Interface 4.2
   * - No address rises at or after the entry edge E2 while ``rst_n`` is low
     - Interface 4.3
   * - No address is offered while a stale burst has not returned its last beat
     - Interface 4.3
   * - ``rready`` is high from edge R5 on
     - Interface 4.2, 4.3
   * - ``out_valid`` and its payload hold until accepted, except across E2
     - Interface 4.1, 4.3
   * - Rows come in raster tile order, rows 0 to 15, with ``out_last`` on row 15
     - Interface 4.1
   * - ``rready`` and ``out_valid`` are low from E2 while ``rst_n`` is low
     - Interface 4.3
   * - AXI and stream outputs change only at a rising ``clk`` edge, and APB
       outputs, ``irq`` and ``scan_out`` only at a rising ``pclk`` edge
     - Interface 4.3
   * - ``apb_pready`` and ``irq`` are low during ``presetn``
     - Interface 4.3
   * - ``apb_prdata`` is zero on an error or a write
     - Interface 2.4
   * - ``scan_out`` is low while ``test_mode`` is low
     - Interface 2.1

The edges E2 and R5 are those of the reset table in Interface section 4.3.
The bench counts rising ``clk`` edges from the fall and the rise of
``rst_n``, and each check at an edge judges the port values set at the edge
before. A row or address transferred at E1 or E2 belongs to the job that the
reset cuts short and is checked against it. Output timing is checked on
every change of an output, not by sampling, so a change at any time other
than a rising edge of the output's clock fails the run, a glitch included.

2.1 End of a job
----------------

A job is taken as ended when ``irq`` rises with IRQ_ENABLE.DONE set. Every
expected row must then have arrived and the responder must have no burst
outstanding. STATUS must read zero, or AXI_ERROR alone when an error beat was
returned. IRQ_STATUS must hold DONE, and ERROR with AXI_ERROR. REFUSED and
WINDOW must equal the golden counts. IRQ_STATUS is then cleared and read back.
STATUS.BUSY is also read once after each CTRL.START.

3 Runs
======

The sign-off tool adds ``+period_ns=0.943`` to each entry of the following
table. The last column gives the design review findings that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 22 66 12

   * - Plusargs
     - Content
     - Review
   * - ``+test=workload``
     - Sustained workload of Specification section 5: rotations of 0, 5, 10 and 15 degrees at scales 0.5, 0.75 and 1.0, 16x8 tiles each over a 48x32-block plane, behind a 100-cycle fixed latency at full bandwidth with ``out_ready`` high
     - O1
   * - ``+test=peak``
     - Two jobs of 16x4 tiles whose tiles share a few blocks (scale 1/16, and every pixel on one point). The rate after the first tile must be at most 256 / LANES + 1 cycles a tile, and each distinct block is read once
     - O2
   * - ``+test=fill_latency``
     - Three one-tile jobs whose every pixel maps to one point, so that the box is one block read in one 4-beat burst, with a 200-cycle latency and ``out_ready`` high
     - 
   * - ``+test=random +seed=1`` and ``+test=random +seed=2``
     - 25 random jobs each: rotation, scale from 0.3 to 2.8, perspective, planes that wrap at 2^40, random AXI_ATTR and border, latency from 10 to 150 cycles with jitter, gaps in ``arready`` and ``rvalid``, pauses inside bursts, EXOKAY beats, and random ``out_ready`` with stalls
     - L3
   * - ``+test=border``
     - Turned views larger than their plane on every side, a one-block plane, empty boxes, the top row of a 1920x1080 view turned 15 degrees, with back-pressure, and the extrapolated last group of section 3.3 on planes of 8 and 5 blocks
     - O3, R1
   * - ``+test=errors``
     - SLVERR and DECERR beats (AXI_ERROR, ERROR and ``irq`` under each enable), EXOKAY taken as OKAY, START clearing AXI_ERROR, a scale-2.5 job wholly refused, a bird's-eye job with 42 of 64 tiles refused, and a perspective job with 33 groups under the window rule
     - L3
   * - ``+test=core_reset``
     - ``rst_n`` with 16 bursts outstanding and one half returned, the registers during core reset, old beats returned slowly and interleaved after release, START repeated from the first ``pclk`` cycle after release until taken, a new epoch and every pixel checked. Then ``rst_n`` between jobs, and the cases of section 3.2: two resets with a burst held, ``rst_n`` swept over the start handshake, ``rst_n`` with an address waiting for ``arready``, ``rst_n`` just after ``arready`` rises with more bursts queued, ``rst_n`` in mid-row, ``rst_n`` with every way of a set referenced, ``rst_n`` through a job in test mode and ``rst_n`` 10 to 50 cycles after a job's end
     - L1, L2, R3 to R6
   * - ``+test=apb_reset``
     - ``presetn`` in mid-job held until the core has drained, an ID read from the first cycle after release, every register cleared and no activity. Then ``presetn`` between jobs with a write in the first cycle after it, and a short ``presetn`` in mid-job and right after START, each followed by a checked job, a START written while the core is held in an abort by a row waiting for ``out_ready`` and withdrawn by a second ``presetn`` (no address and no row after the core is idle, with the job registers written again), and ``presetn`` through a job in test mode
     - L2
   * - ``+test=apb``
     - Address bits 1:0 ignored, read-back masks, byte strobes, every error response of Interface section 3.2, the limits of section 3.3, START without its strobe, START with ABORT, ABORT while idle, job registers frozen while BUSY, ABORT with a row held by the stream, W1C and the enable mask
     - 
   * - ``+test=cache``
     - Eight tiles outstanding with the stream stalled, an eviction followed at once by a lookup of the evicted block, the same after an ABORT with every way of the set referenced, a burst paused on an unused padded block across the last retirement and the job end, lookups that hit filling lines (300-cycle latency), evictions under back-pressure and jitter, five blocks of a set in each of three tile rows, four jobs whose tile rows share one source band, every line of the cache under eviction pressure with its reads counted, every set met by a miss while all four of its ways are referenced, and evictions in every set
     - L4, L5
   * - ``+test=vectors``
     - The four jobs of the reference model's vector files, including a plane that wraps at 2^40 and the extrapolated last group of section 3.3
     - R1

3.1 Constructed cache cases
---------------------------

The eviction case of the ``cache`` run maps x to 2.33x + 2 and y to 0.5y + 3
over 7x2 tiles. Tiles 0 to 6 of the first tile row put blocks 0, 8, 16 and 24
of block row 1 into the four ways of set {1, 0}, and tile 6 ends with block
32 of that row. With the stream stalled from the start, block 32 finds no way
at zero and waits. When tile 0 retires, block 0 is the only way at zero, so
block 32 takes it, and the next lookup is block 0 itself, the first block of
tile (0, 1). The tiles of row 1 then find each block of the set evicted in
turn by the one looked up before it, so the run requires every pixel and
exactly two reads of each of blocks 0, 8, 16, 24 and 32 of block row 1.

The paused-burst case maps x to x + 7 and y to y + 7 over 2x2 tiles, so the
last block of the last box (5, 5) is padding that no tap uses, and it is the
last block read. Its burst is paused for 2,500 cycles after its first beat.
All rows arrive during the pause, STATUS.BUSY must stay set and no interrupt
may rise until the beats are returned, and the next job starts at once.

The eight-tile case stalls the stream from the start of a 12x1-tile job and
counts the tiles whose own blocks have been read after 3,000 cycles. More
than eight fails the run.

The eviction case is run again after an ABORT, in the ``cache`` run, and
after ``rst_n``, in the ``core_reset`` run, each taken while the stream has
been stalled for 3,000 cycles, so that all four ways of set {1, 0} hold a
reference. Block 32 can only find a way if the abort or the reset returned
every count to zero, so a count left over shows as a hang or as a changed
number of reads in the set.

The five-block case runs the x mapping of the eviction case over 7x3 tiles
with y fixed at 6, so every tile row has the boxes of the first. Sets {0, 0}
and {1, 0} then take blocks 0, 8, 16, 24 and 32 of block rows 0 and 1 in
each tile row. The planner stays eight tiles ahead, so every lookup of those
blocks finds the four ways held by the other four blocks and waits for the
oldest of their tiles to retire. Every such lookup misses, and each of the
ten blocks must be read exactly three times. A line whose count stays up
after its tile retires keeps its block, which is then read fewer times.

The shared-band jobs set h10 and h11 to zero, so every output row samples
the same source rows and tile (tx, 1) needs exactly the blocks of tile
(tx, 0). With 6 to 9 tiles a row, x scales of 2.2 to 2.29 and random
back-pressure, the lookups of one tile row hit lines whose references the
row above is giving up, and every box row holds more than four blocks of
some sets, so a count that is one too low lets a referenced line be evicted
and a count one too high holds a line for ever. The last job of the run
steps 5x5-block boxes over a 36x36-block plane (x and y scaled by 2.3) and
evicts in all 64 sets.

The every-line case puts each of the 256 lines under pressure with the
reads of every block known. Four jobs of 10x2 tiles map x to 2.3x + 2 over
a 44x8-block plane and hold y at 6 + 16k for band k, so both tile rows of
job k use block rows 2k and 2k + 1. A tile row steps 4.6 block columns a
tile over 44 columns, so each of the 16 sets of the band takes five or six
blocks a row, and the second tile row needs them all again. The stream is
ready 6% of the time, so tiles retire about 300 cycles apart and every
lookup is made long before the next retirement. The bench then follows the
line rules of Specification section 3.2 tile by tile: a hit adds the tile
to its line, and a miss takes the lowest invalid way, else the lowest way
whose tiles have all retired, and waits for one more retirement when there
is none. The outcome of a miss depends on timing only when the tile that
retired last holds a lower way than another free way, and the set-up fails
if any miss of a job is of that kind, or if the misses that wait do not take
all four ways of all 16 sets. The four jobs read 704 blocks, and each block
must be read exactly as often as the rules give. A line whose count stays
up keeps its block and saves a read, and a line that loses its count early
is evicted while referenced, which changes the reads and, while its tile
still needs the block, the pixels.

The every-set case makes a lookup miss in each of the 64 sets while all four
ways of the set are referenced. Two jobs of 12x9 tiles over a 67x12-block
plane map x to 2.28x + 0.5y + c and y to 0.5y + 10.4, with c of 11.0 in the
first and 2.7 in the second. A tile steps 4.56 block columns, and each tile
row moves the box down one block row, to block rows ty + 1 and ty + 2, and
half a block column to the right. The first lookup of a tile that finds no
free way therefore falls in a different set from tile to tile and from one
tile row to the next. The stream is ready 10% of the time. The bench follows
the line rules as in the every-line case, and the set-up fails unless each
job has no ambiguous miss and, in every set, a miss that waits with all four
ways referenced and is then given a way other than way 3, so that way 3 is
held by a younger tile than the one that retires first. Each block must be
read exactly as often as the rules give. A line whose count reads zero while
it is referenced is taken at once by such a miss, before the retirement that
the rules wait for, and the tile that still needs its block is given the new
block's data. Which lines lose a block that a tap still uses depends on the
offset c. With the first job alone, changed copies of the RTL with the count
of lines 31, 107, 179, 215 and 251 held at zero still passed the ``cache``
run, and the second job was added for them.

3.2 Reset cases
---------------

The ``core_reset`` run asserts ``rst_n`` 0.05 to 0.65 ns after a clock edge,
between the edges of ``clk``. The cases below follow the first part of the
run.

Two resets with a burst held. A 4x2-tile job runs behind a responder whose
first burst returns only after 4,000 cycles, with its later bursts queued
behind it in order. ``rst_n`` is pulsed for 40 cycles, and 200 cycles after
the release it is pulsed again, while every burst of the job is still held.
The next job is then programmed and started. Its bursts carry the same ID as
the held ones, because two resets flip the epoch back. The responder returns
the old bursts first. The global checks require that no address is offered
before the last old burst has returned its last beat, and the job must give
every pixel and end with no burst outstanding. A second pass pauses the first
burst after two of its four beats, so that the core is reset with a burst
partly returned.

``rst_n`` during the start handshake. A one-tile job is started, and
``rst_n`` falls 0 to 90 core cycles after the START write completes, in steps
of three cycles and at seven phases within a cycle, which covers the two to
three ``pclk`` cycles in which the acknowledge crosses back. ``rst_n`` is held
for about 90 cycles. In reset STATUS must read CORE_RESET alone. After the
release no address may be taken for a job, no row may arrive and no interrupt
may rise for 600 cycles, STATUS and IRQ_STATUS must read zero, and a new
CTRL.START must then run the job with every pixel checked.

``rst_n`` with an address waiting. ``arready`` is held low until a job's first
address is offered, and ``rst_n`` falls off the edge a few cycles later. The
global checks require the address to stay offered with the same payload,
``rready`` and ``out_valid`` to stay low in reset, and every output to change
only on a ``clk`` edge. In the first pass ``arready`` rises 20 cycles into the
reset, and the address must be taken while the core is in reset. In the
second it rises 60 cycles after the release. The next job is programmed
while the core is in reset, once STATUS reads CORE_RESET alone, because job
registers stay frozen until the APB side has seen BUSY fall. In both passes
the stale burst is answered, its beats are taken after the release, and the
next job, started at once, must be exact.

``rst_n`` after a handshake. ``arready`` is held low for 80 cycles after a
job's first address is offered, so that more bursts queue behind it.
``rst_n`` then falls 0.3 ns after the edge at which ``arready`` rises, so the
address is taken at E1 and the next burst is ready for the AR port stage at
E2. Interface section 4.3 gives E1 as the last rise of ``m_axi_arvalid``, and
the global check fails on a rise at E2 or later while ``rst_n`` is low. The
set-up requires exactly one burst taken around the entry, and the next job,
programmed in reset and started after the release, must be exact.

``rst_n`` in mid-row. A 2x1-tile job is reset after 3, 7, 11 and 15 rows, at
different phases of the row, with ``out_ready`` high, so that spans are in the
lanes when the core enters reset. The same job is started again at once and
must be exact.

``rst_n`` and ``presetn`` in test mode. ``test_mode`` holds every internal
reset inactive (Interface section 2.1). With ``scan_en`` low and
``test_mode`` high, ``rst_n`` falls just after the START of a 3x2-tile job
and stays low until the job has ended, with every pixel, the interrupt
within 30,000 cycles and STATUS checked, and no reset check of the core
applies. The ``apb_reset`` run does the same with ``presetn``: the job
registers and IRQ_ENABLE must read back unchanged while ``presetn`` is low,
and a 2x2-tile job is started and must end with its interrupt. The bench
does not judge ``scan_out`` while ``test_mode`` is high.

``rst_n`` after a job's end. A 3x3-tile perspective job over a 32x32-block
plane, with 7 refused tiles and one span under the window rule, alternates
with the same job at H11 = 0.7 (6 refused, 2 spans). After each job has
ended at the ports, ``rst_n`` is pulsed low for two ``clk`` cycles at every
offset from 10 to 50 cycles after the last row, with ``pclk`` moved by 0,
3.4 or 6.8 ns against ``clk`` in turn. Once STATUS.CORE_RESET has cleared,
IRQ_STATUS must read 0 or DONE. With DONE, REFUSED and WINDOW must hold the
counts of that job, and without it those of the last job reported. An end
more than 4 ``pclk`` cycles (40 ns) before the reset must be reported, and
the sweep must see both outcomes. In the bench run recorded in
``runs/reset_after_end.rst`` the end was reported at 35 of the 41 offsets.

3.3 Extrapolated last group
---------------------------

The ``border`` run and a vector file use the homography with rows
(2.0424, 0, 10.6), (0, 1, 10) and (0.004, 0, 1), so u = 10.6 + 2x / (1 + 0.004x)
and v = (y + 10) / (1 + 0.004x). In row 0 of tile 0 anchor 12 lands at 33.50
and the step of the group before it takes pixel 15 to 39.03, while its
projection is 38.91. The right taps of pixel 15 are at x = 40, in block
column 5. On a plane of 8 blocks the box reaches block 5, and the bench
checks that every such tap lies inside it. On a plane of 5 blocks the box
ends at block 4, so those taps take the border value. Both jobs have two
tiles and must match the pixel function exactly. ``model/test_dwp_model.py``
checks the same figures on the reference model.

4 Measurements
==============

The figures below are printed as ``FIGURE`` lines. Cycles are ``clk`` rising
edges, counted from zero at the first edge.

=========================  ==================================================
Figure                     Definition
=========================  ==================================================
``tile_cycles``            Sum over the workload jobs of the cycles from the
                           completion of the CTRL.START write to the transfer
                           of the job's last row, divided by all their tiles
``tile_cycles_15deg``      The same for the 15-degree, scale-1.0 job alone
``lanes``                  4, the default ``LANES``, since the bench cannot
                           see the parameter
``peak_tile_cycles``       Cycles from the last row of the first tile to the
                           last row of the job, divided by the remaining
                           tiles, worst of the two ``peak`` jobs
``fill_latency_cycles``    Edges from the one at which the block's last R
                           beat is transferred to the one at which
                           ``out_valid`` first rises with the job's first
                           row, worst of three
``cycles``                 Cycles of the whole run
=========================  ==================================================

5 Results
=========

The design is built with two lanes. The following table gives the figures
of ``signoff run signoff/dwp.toml --only lock,design,bench`` on the RTL with
the AR port stage and the retimed resets of Interface section 4.3, in which
all twelve runs passed. The figures of commit 7e8261c are given beside them.

======================  ==========  ==========  ===========
Figure                  Port stage  7e8261c     Limit
======================  ==========  ==========  ===========
tile_cycles             129.77      129.69      160
lanes                   2           2
lane-cycles a tile      259.5       259.4       320
tile_cycles_15deg       130.16      129.94
peak_tile_cycles        128.00      128.00      128
fill_latency_cycles     12          12          12
======================  ==========  ==========  ===========

The fill latency is at its limit at two lanes, because a row takes eight
issue cycles and the first span of a row is the one that waits. Any stage
added between the fill and the output row would break it.

The following table gives the wall-clock time of each run, as the sign-off
command reports it, with Verilator 5.046 (single thread) on a shared machine
at ``+period_ns=0.943``. The first column is the bench before the reset and
cache cases of sections 3.1 to 3.3 on the RTL of commit 17295fd, the second
the present bench on the RTL with the port stage. Building the bench took
between 3 and 10 minutes, depending on the load of the machine.

===========================  ==========  ==========
Run                          Before, s   Now, s
===========================  ==========  ==========
``workload``                 9.25        12.84
``peak``                     1.07        1.63
``fill_latency``             0.12        0.13
``random +seed=1``           2.62        2.49
``random +seed=2``           2.68        3.09
``border``                   1.10        1.36
``errors``                   1.25        1.62
``core_reset``               0.73        3.28
``apb_reset``                0.66        0.77
``apb``                      0.80        1.60
``cache``                    1.23        4.12
``vectors``                  0.21        0.35
Total                        21.15       29.56
===========================  ==========  ==========

With the test-mode and every-line cases of sections 3.1 and 3.2 the twelve
runs took 36.9 s by the simulator's own wall-clock lines (``workload``
15.3 s, ``cache`` 5.1 s, ``core_reset`` 3.4 s, ``apb_reset`` 0.9 s), and
the new cases add about 1.2 s of it.

The every-set case of section 3.1 and the handshake case of section 3.2 were
then added. The following table compares the two benches, each run once with
``signoff run signoff/dwp.toml --only lock,design,bench`` on the present RTL,
in which all twelve runs passed both times. The times are the simulator's own
wall-clock lines and the total is the sign-off command's simulation time.

========================  ===========  ===========  ==========  ==========
Run                       Cycles       Cycles       Before, s   Now, s
                          before       now
========================  ===========  ===========  ==========  ==========
``cache``                 100,293      144,810      7.20        8.46
``core_reset``            87,652       89,932       3.27        4.26
``workload``              208,914      208,914      13.84       18.31
All twelve runs                                     32.81       38.95
========================  ===========  ===========  ==========  ==========

The two new jobs add 44,517 cycles to ``cache``, about 1.3 s at the speed of
the ``workload`` run before. The rest of the rise is the load of the machine,
which also slowed ``workload`` by 4.5 s on the same cycles, so the margin to
the 40 s allowed for all runs is small on a busy machine. The ``random``,
``border`` and ``vectors`` runs, which draw random numbers in the responder,
now simulate slightly different cycle counts (49,561 against 54,333 for
``random +seed=1``). The responder's address block was restructured for the
handshake case, which is the likely cause, but it was not traced further.

The ``workload`` run simulates nearly the same cycles in both columns
(208,914 against 208,787), so most of its change from 9.25 to 12.84 s is the
load of the shared machine. The new ``core_reset`` and ``cache`` cases add
about 5.4 s.

The present bench was also run on the RTL of commit 17295fd, which has
neither the port stage nor the retimed resets. There ``core_reset`` and
``apb_reset`` fail, as the Interface now requires, and the other ten runs
pass. The following table gives the first failure of each reset case on that
RTL. The ``core_reset`` cases were run one at a time from a copy of the bench
without the output timing check, which would otherwise stop the run at its
first reset.

==================================  ===========================================
Case                                First failure on commit 17295fd
==================================  ===========================================
Output timing (every run)           an AXI or stream output falls 0.13 ns
                                    after a ``clk`` edge, as ``rst_n`` falls,
                                    and an APB output falls 8.94 ns after a
                                    ``pclk`` edge, as ``presetn`` falls
First ``core_reset`` part           the new job offers an address while 8 stale
                                    bursts are outstanding
Two resets with a burst held        an address offered with 4 stale bursts
                                    outstanding
``rst_n`` during the start          ``m_axi_arvalid`` withdrawn when the reset
handshake                           meets an address waiting for ``arready``
``rst_n`` with an address waiting   ``m_axi_arvalid`` withdrawn before
                                    ``arready``
``rst_n`` in mid-row                passes
``rst_n`` with lines held           ``out_valid`` withdrawn before the entry
                                    edge
Extrapolated last group             passes (``border`` and ``vectors``)
==================================  ===========================================

The workload figure at four lanes was 66.46 cycles a tile, or 265.8
lane-cycles against the limit of 320, and the reference model's cycle
estimate for the same twelve jobs is 67.81. The checks were seen to fail on
bad input: corrupted read data, a wrong expected row, AXI_ATTR, REFUSED and
epoch expectations, a withheld burst, a short watchdog, a skipped row, a
changed row of a vector file and a missing vector file each stopped a run
with ``BENCH FAIL``, and the reset checks failed on commit 17295fd as the
table above gives. Earlier benches also passed the ``random`` run with
seeds 3 to 12, and the reset, ``apb`` and ``fill_latency`` runs at clock
periods of 0.5 and 2.0 ns. These were not repeated on the present bench.

Two reset checks of the AR port stage had not been seen to fail. They were
tried on changed copies of the present RTL, kept in a build folder and built
by hand with Verilator 5.046 from the same sources and macro models as the
sign-off bench, with the ``core_reset`` run alone. The following table gives
each copy and its first failure.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Check
     - Changed copy
     - First failure
   * - ``m_axi_arvalid`` never rises while the core is in reset
     - ``dwp_axi_port``: next-cycle reset term dropped from ``issue_ready``,
       so the stage can load at E2
     - ``BENCH FAIL m_axi_arvalid raised at edge E2 of the core reset``, in
       the start-handshake sweep 81 cycles into START, and in the handshake
       case with that sweep left out of a bench copy
   * - A waiting address is taken during reset
     - ``dwp_axi_port``: ``ar_valid`` cleared when the core reset asserts
     - ``BENCH FAIL m_axi_arvalid withdrawn before m_axi_arready``. With that
       check left out of a bench copy, ``BENCH FAIL core_reset: the waiting
       address was not taken while the core was in reset``

An earlier trial of the first copy passed. The check then judged E2 as a
normal edge for the core and failed only on a rise at E3 or later, although
Interface section 4.3 gives E1 as the last rise. The check now fails on a
rise at E2 or later. The start-handshake sweep
already reaches an address ready at E2, and the handshake case of section
3.2 makes one by construction. The second check cannot fail alone on the
full bench: the responder raises ``arready`` whenever ``m_axi_arvalid`` is
high, so an address can only escape the handshake by being withdrawn, which
the hold check stops first.

6 Limits
========

The following are not checked.

- The order of an IRQ_STATUS write and a new event in the same ``pclk``
  cycle, and ABORT meeting the natural end of a job (Interface 4.5).
- How soon an abort takes effect. After ABORT or ``presetn`` the bench only
  requires the held row to complete, the rows produced to be correct, and no
  address, row or interrupt once the abort has completed.
- Whether IRQ_STATUS.DONE rises after a short ``presetn`` whose abort ends
  after the release, which the Interface leaves open.
- Whether a block is read again while its line stays valid, in a set that
  needs more than four blocks of the job, except in the ``peak`` and
  ``cache`` runs, where the expected reads are known.
- ``LANES`` = 4 is no longer run, since the design's default is 2. The
  bench's own ``LANES`` constant must follow the design's default.
- Scan shift. Test mode is only run with ``scan_en`` low, as far as its
  hold on the internal resets.

7 Own checks
============

Five scripts measure the targets that the sign-off command does not. Each
fails when a tool it needs is missing or too old, when an input can't be
read, when a tool session or simulation fails or runs past its time limit,
and when a line or section that it reads is missing. The following table
lists them.

======================  ==================================  ==========================================
Script                  Input                               Passes when
======================  ==================================  ==========================================
check_reset_x.py        RTL of design.json and models       no control output is unknown after reset
check_cells.py          database or flat netlist            SLVT at most 28% of cells and hold
                                                            buffers under 8% of cell area
check_layout.py         final and synthesized databases     starting utilization, pin edges, macro
                                                            orientation and layers as in section 7.3
check_clock_tree.py     database with a clock tree          skew, insertion delay and port sinks
                                                            within the budgets of section 7.4
check_scan.py           final netlist, or a database        every chain carries its pattern from
                                                            scan_in to scan_out
======================  ==================================  ==========================================

``make signoff`` first runs the self-tests of section 7.6 and builds the
block to GDS. It then runs the sign-off command, the placement check of the
Conesus-DWP Physical Design document and ``make own-checks``, which runs the
five scripts on the final database, the final netlist and the parasitics
that the command extracts. Every check runs even after an earlier one has
failed, and the target fails if any of them failed. The command's own
verdict SIGNOFF OPEN, in which every failure stands on the pending list,
counts as passed.

7.1 Four-state reset simulation
-------------------------------

The reset testbench (tests/reset_x) runs the RTL with the bank, tag array and
clock-gate models under Icarus 13. Both clocks run at their functional
periods. ``rst_n`` and ``presetn`` are held low for five ``pclk`` cycles, with
``scan_en`` and ``test_mode`` low, the AXI and APB inputs idle and
``out_ready`` high, and are then released. Checking starts four ``pclk``
cycles after the release and runs through 200 idle ``pclk`` cycles (about
2,100 ``clk`` cycles). A job is then programmed over APB (identity
homography, a 2x2-block source plane, one output tile) against a read
responder of 20 cycles latency. It must raise ``irq`` within 5,000 ``clk``
cycles, and checking continues for 20 ``pclk`` cycles after it.

At every rising edge of its clock each output in the following table must be
0 or 1. Every other output may be unknown.

========================================  ======  ===========================================
Output                                    Clock   Checked
========================================  ======  ===========================================
``m_axi_arvalid``, ``m_axi_rready``       clk     always
``out_valid``, ``out_last``               clk     always
``apb_pready``, ``apb_pslverr``, ``irq``  pclk    always
``scan_out``                              both    always
``m_axi_ar*`` address fields              clk     while ``m_axi_arvalid`` is high
``out_data``, ``out_tile_x``,             clk     while ``out_valid`` is high
``out_tile_y``, ``out_row``
``apb_prdata``                            pclk    in an access phase with ``apb_pready`` high
========================================  ======  ===========================================

Icarus resolves an unknown ``if`` or ``case`` condition to one branch, so a
register without a reset can still look known in RTL. The check finds a
missing reset only where the unknown value reaches a control output, and the
gate-level runs of the sign-off testbench remain the complete test of reset.
The option ``--replace RTL=FILE`` compiles a changed copy of one design file
in place of the original.

7.2 Vt mix and hold buffers
---------------------------

``check_cells.py`` reads an OpenROAD database, or a flat Verilog netlist sized
from the kit's LEF. Standard cells are the core cells other than fill, tap
and decap cells. An SLVT cell is one whose master ends in ``_SL``. Hold
buffers are the instances that the flow's hold repair inserts, named ``hold``
followed by a number. The SLVT share is counted in cells and the hold-buffer
share in standard-cell area. An input without standard cells fails.

7.3 Outline, pins, macros and layers
------------------------------------

``check_layout.py`` reads the final database and the synthesized database
(``1_synth.odb``) in one OpenROAD session and checks the targets of the
following table.

===========================  ================================================================
Target                       Rule
===========================  ================================================================
Starting utilization         synthesized cells, every plain flop counted as SDFHx1, and
                             macros over the final core area, 48% within one point
Pin edges                    every signal port has pins only on its edge of the pin plan
                             (``m_axi_*`` north, ``out_*`` south, all others west)
Macro orientation            every macro is R0, R180, MX or MY, and every macro of the
                             synthesized netlist is placed
Signal layers                no wire, via or port pin of a signal or clock net above M7,
                             and every connected signal net is routed
M1                           an M1 wire of a signal net must touch an M1 pin of a cell on
                             the same net, as the router's pin access does
Supply layers                every supply net has wires on M8 and M9, and supply ports
                             have pins on M8 and M9 only
===========================  ================================================================

The wires are read as the router left them, path by path, so a via counts
on both of its layers. The utilization rule is the derivation of the outline
in the Conesus-DWP Physical Design document, section 2.1, applied to the
final core, so it holds the outline that is signed off and not only the one
that was placed.

7.4 Clock tree
--------------

The specification gives no figure for the clock tree, so
``check_clock_tree.py`` holds it to the budgets of the following table. They
apply at the slow (SS) and the fast (FF) corner, each timed in its own
OpenROAD session with the kit's Liberty files of every Vt and the SRAM views.

===========================  ====================  ====================  =====================
Figure                       clk                   pclk                  Rule
===========================  ====================  ====================  =====================
Skew between any two sinks   47.2 ps               500 ps                5% of the period
Insertion delay              377.2 ps              4,000 ps              40% of the period
Port sink from the mean      47.2 ps               500 ps                5% of the period,
                                                                         at least 30 ps
===========================  ====================  ====================  =====================

Sinks are the clock pins of the edge-triggered registers and of the SRAMs,
since the SRAM clock pins are on the register tree. Clock gates are not
sinks. The port budgets count from the mean arrival at the registers, and
sign-off holds the registers on port paths to 5% of the period (at least
30 ps) from that mean. The skew budget holds every sink to the same window,
including the SRAMs, which the command's own skew and latency figures leave
out. The 5% early and late clock derates cost up to a tenth of the latency
below the point where a path's launch and capture branches part, so an
insertion delay of 40% of the period costs at most 4% of it (38 ps).

Port sinks are the clock pins of the registers and macros that a port of
the interface reaches, or is reached from, through logic alone: AXI4
(``m_axi_*``) and the stream (``out_*``) on ``clk``, APB (``apb_*`` and
``irq``) on ``pclk``. Their offset is taken from the mean of the clock's
register sinks. A sink that hangs on the clock port's own net shows that no
tree was built, and fails. Each sink must take exactly one clock.

The script creates both clocks at their periods with propagated latency and
reads no SDC, so the port drivers and the derates of the SDC are not
applied. ``make own-checks`` gives it the parasitics that sign-off extracts
(``parasitics/SS.spef`` and ``FF.spef`` of its output folder). Without them
it estimates parasitics from placement with the kit's layer values, and
says so in a note.

7.5 Scan shift simulation
-------------------------

``check_scan.py`` reads a flat netlist, or writes one from a database with
OpenROAD. In ``make own-checks`` it reads the final netlist that sign-off
writes (``layout/final.v``, physical cells removed). It follows each chain
from ``scan_in[i]`` through buffers, inverters and SI pins to the
``test_mode`` gate and ``scan_out[i]``, and counts its flops and inversions.
SDFHx1 has only QN, so every flop inverts. The trace fails when a chain
stops, forks, loops or ends on another port, when a scan flop is on no
chain, and when the SE pin of a scan flop or clock gate is not driven from
``scan_en``.

The kit ships Verilog for RVT cells only, so the cell models are built at run
time by Yosys from the kit's typical Liberty of all three Vt flavours. The
Liberty gives the integrated clock gate no function, so every ICG master uses
the project's clock-gate model, and physical-only cells become empty modules.
The testbench (tests/scan) holds ``test_mode`` and ``scan_en`` high and shifts
a pseudo-random pattern at 100 MHz, first on ``clk`` alone (chains 0 to 6)
and then on ``pclk`` alone (chain 7), so a flop on the wrong clock breaks its
chain. Once a chain of L flops is full, ``scan_out[i]`` must show the bit
entered L shifts earlier, inverted once for each flop and inverter, for 64
further shifts.

7.6 Self-tests
--------------

``scripts/selftest_checks.sh`` runs each script on a bad input and passes only
when the script fails with the expected messages. The layout and clock tree
cases are databases that the scripts in ``tests/cases/layout`` and
``tests/cases/clock_tree`` build with OpenROAD at test time, from the small
scan netlist and from a small netlist of 18 flops. The following table lists
the cases.

================  ==========================================  ================================
Case              Bad input                                   Expected failure
================  ==========================================  ================================
reset_x           APB register file with the reset of         ``irq`` unknown while idle
                  IRQ_STATUS and IRQ_ENABLE removed
cells_limits      netlist with 40% SLVT and hold buffers      both limits
                  of 17% of cell area
cells_empty       netlist with only a tap cell                no standard cells
cells_missing     a database that does not exist              input can't be read
scan_cut          small netlist with one SI pin cut           chain 3 broken in the trace
scan_clock        small netlist with one flop on ``pclk``     chain 2 wrong in simulation
layout_faults     6.7% utilization, a tag array turned R90,   each of the six faults
                  ``m_axi_arvalid`` on the south edge, a
                  signal wire on M8, an M1 wire away from
                  its net's pins, supplies on M5 alone
layout_missing    a database that does not exist              input can't be read
clock_no_tree     small design placed without a clock tree    sinks on the clock port's net
clock_delayed     small design with a tree and 20 buffers     skew, insertion delay and the
                  before one AXI register's clock pin         AXI port sink
================  ==========================================  ================================

8 Mutants
=========

``signoff run signoff/dwp.toml --only mutants`` on commit 7e8261c met both
bars (26 of 30 drawn over all modules and 14 of 20 in control logic) and
left survivors 12, 29, 31, 91, 99, 101, 102 and 103. The reset, eviction and
shared-band cases of sections 3.1 and 3.2 were written for them. A later run
on the RTL with the port stage caught 27 of 30 and 15 of 20, with survivors
12, 17, 29, 91, 100, 103, 104 and 105. The test-mode cases of section 3.2
and the every-line case of section 3.1 were then added. The next run, on
the same RTL, caught 28 of 30 and 17 of 20 and left survivors 12, 29, 91,
104 and 105, and the every-set case of section 3.1 was written for 105.
These cases test behaviour at the ports that the specification requires,
and none reads the design's internals.

The same command on the present bench and RTL, with the every-set and
handshake cases, took 707 s. It caught 28 of 30 mutants over all modules
(93.3%) and 18 of 20 in control logic (90%), proved one equivalent and set
13 aside by its own rules. The survivors are 12, 29, 91 and 104. The
following table lists the mutants that the cases were written for and the
verdict of this run.

=========  ================================================  ==========================================
Mutant     Change                                            Verdict
=========  ================================================  ==========================================
12         ``dwp_lane``: ``tap_loaded`` loads 1 whenever     survived, equivalent in function (below)
           the lane is out of reset
17         ``dwp_reset_sync``: ``test_mode`` term of the     caught by ``core_reset``: no interrupt
           next-cycle core reset stuck at 0                  within 30,000 cycles with ``rst_n`` low
29         ``dwp_tag_lookup``: counts not cleared by         survived, equivalent in function (below)
           ``rst_n``
91         ``dwp_job_ctrl``: WINDOW never saturates          survived, 65,535 groups (below)
100        ``dwp_tag_lookup``: line 39 (set 9, way 3)        caught by ``cache``: block 27,0 read
           loses its count only together with a gain         once where the line rules give two reads
104        ``dwp_axi_read``: beat counter not cleared by     survived, equivalent in function (below)
           ``rst_n``
105        ``dwp_tag_lookup``: count of line 179             caught by ``cache``: data of tile 0,4
           (set 44, way 3) held at zero                      row 0 in the second every-set job
=========  ================================================  ==========================================

Survivor 12 cannot be seen at the ports. The lanes run with ``advance``
tied high, so ``tap_loaded`` only enables the clock gates of the blend and
output registers. The tap registers load only with a valid span, and the
registers after them, when loaded every cycle, hold the same values one and
two cycles after each load as when they are enabled. The output row stage
takes a lane's pixel only at the fixed delay after a valid span, so the
extra loads change power alone.

Survivors 29 and 104 are registers that the job start clears as well as the
core reset. The counts are read only by the way choice of a lookup in stage
3, and the beat counter only with an accepted beat. A lookup needs a running
job, and a beat is accepted only while a burst of the running job is
outstanding, and the burst table is cleared by ``rst_n``. Every job begins
with the START state, whose clear pulse sets both registers to zero and
holds the lookup port closed for that cycle. A START refused with
``pslverr`` never leaves the idle state, and an abort by CTRL.ABORT or
``presetn`` clears the cache again at its end. A core reset followed by a
refused START, an aborted job or a ``presetn`` alone therefore reaches no
lookup and no beat with a stale value, so these two mutants are equivalent
in function.

Mutant 105 shows only when a lookup misses in set 44 while line 179 is
referenced and ways 0 to 2 are referenced as well. In the every-line case
each miss that waits for a retirement is the first lookup of its tile to
find no free way, and the lookups of the same tile that follow it find the
way that retirement freed, so way 3 met such a miss only in sets 0 to 4, 16
to 20, 32 to 36 and 48 to 52. The every-set case moves that first lookup
through all 64 sets, with way 3 held by a younger tile than the one that
retires first. A changed copy of the RTL whose count of one chosen line is
held at zero was built by hand with Verilator and run with ``cache`` for
each way-3 line. With the first every-set job alone, 59 of the 64 lines
failed the run and lines 31, 107, 179, 215 and 251 passed. With both jobs
all 64 failed, those five with wrong data in the second job.

The ``apb_reset`` case of a START withdrawn by ``presetn`` was written for
a change of ``dwp_apb_regs`` in which ``presetn`` no longer clears the start
request. In every other case the core takes a START within a few ``clk``
cycles, long before the APB side's reset reaches the request, so the
request is cleared by the acknowledge either way. Held in its abort, the
core cannot take it; with the change it then starts the withdrawn job once
it is idle. A copy of the tree with that one line changed failed the
``apb_reset`` run 67 ns after the held row was released (``BENCH FAIL AR
address 0780005ec0 length 15 outside the source plane``), and the present
RTL passed all twelve runs, both with ``signoff run signoff/dwp.toml --only
bench`` (``runs/presetn_start.rst``). The mutant run above was not repeated
with this case.

Survivor 91 stays a survivor. The edge rule of Specification section 2.4
keeps the steps of an unrefused tile small, so only strong perspective puts
a group under the window rule. A search of the reference model over 3,000
random perspective homographies found at most 7 such groups in one tile, and
the ``errors`` run reaches 33 in 8 tiles. 65,535 groups would need about
9,400 tiles, some 1.2 million cycles, which takes about a minute in the
bench and does not fit the 40 seconds allowed for all runs.
