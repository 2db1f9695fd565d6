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

The responder accepts addresses with a chosen ``arready`` rate and returns
each burst after a fixed latency plus optional jitter. Bursts of one ID are
returned in order. Other IDs may be interleaved beat by beat. It can insert
gaps in ``rvalid``, pause inside a burst, hold all data, and answer beats with
SLVERR, DECERR or EXOKAY. A run can also arm one pause before a chosen beat
of a chosen block.

1.3 Stream sink
---------------

The sink drives ``out_ready`` high, at a random rate, with random stalls, or
low until released. Every transfer is compared with the next expected row.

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
   * - ``arcache``, ``arprot``, ``arqos`` and ``arid[3:1]`` equal AXI_ATTR
     - Interface 2.2
   * - ``arid[0]`` is fixed within a job and flips with each core reset
     - Interface 4.3
   * - No address is issued while no job runs
     - Interface 4.1
   * - ``arvalid`` and its payload hold until accepted
     - Interface 4.2
   * - ``rready`` is high whenever the core is out of reset
     - Interface 4.2
   * - ``out_valid`` and its payload hold until accepted
     - Interface 4.1
   * - Rows come in raster tile order, rows 0 to 15, with ``out_last`` on row 15
     - Interface 4.1
   * - ``arvalid``, ``rready`` and ``out_valid`` are low during ``rst_n``
     - Interface 4.3
   * - ``apb_pready`` and ``irq`` are low during ``presetn``
     - Interface 4.3
   * - ``apb_prdata`` is zero on an error or a write
     - Interface 2.4
   * - ``scan_out`` is low
     - Interface 2.1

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
     - Turned views larger than their plane on every side, a one-block plane, empty boxes, and the top row of a 1920x1080 view turned 15 degrees, with back-pressure
     - O3
   * - ``+test=errors``
     - SLVERR and DECERR beats (AXI_ERROR, ERROR and ``irq`` under each enable), EXOKAY taken as OKAY, START clearing AXI_ERROR, a scale-2.5 job wholly refused, a bird's-eye job with 42 of 64 tiles refused, and a perspective job with 33 groups under the window rule
     - L3
   * - ``+test=core_reset``
     - ``rst_n`` with 16 bursts outstanding and one half returned, the registers during core reset, old beats returned slowly and interleaved after release, START repeated from the first ``pclk`` cycle after release until taken, a new epoch and every pixel checked. Then ``rst_n`` between jobs, and 0, 13, 26 and 39 cycles after START, each with no activity and no interrupt afterwards
     - L1, L2
   * - ``+test=apb_reset``
     - ``presetn`` in mid-job held until the core has drained, an ID read from the first cycle after release, every register cleared and no activity. Then ``presetn`` between jobs with a write in the first cycle after it, and a short ``presetn`` in mid-job and right after START, each followed by a checked job
     - L2
   * - ``+test=apb``
     - Address bits 1:0 ignored, read-back masks, byte strobes, every error response of Interface section 3.2, the limits of section 3.3, START without its strobe, START with ABORT, ABORT while idle, job registers frozen while BUSY, ABORT with a row held by the stream, W1C and the enable mask
     - 
   * - ``+test=cache``
     - Eight tiles outstanding with the stream stalled, an eviction followed at once by a lookup of the evicted block, a burst paused on an unused padded block across the last retirement and the job end, lookups that hit filling lines (300-cycle latency), and evictions under back-pressure and jitter
     - L4, L5
   * - ``+test=vectors``
     - The three jobs of the reference model's vector files, including a plane that wraps at 2^40
     - 

3.1 Constructed cache cases
---------------------------

The eviction case of the ``cache`` run maps x to 2.33x + 2 and y to 0.5y + 3
over 7x2 tiles. Tiles 0 to 6 of the first tile row put blocks 0, 8, 16 and 24
of block row 1 into the four ways of set {1, 0}, and tile 6 ends with block
32 of that row. With the stream stalled from the start, block 32 finds no way
at zero and waits. When tile 0 retires, block 0 is the only way at zero, so
block 32 takes it, and the next lookup is block 0 itself, the first block of
tile (0, 1). The run requires every pixel and exactly two reads of block 0.

The paused-burst case maps x to x + 7 and y to y + 7 over 2x2 tiles, so the
last block of the last box (5, 5) is padding that no tap uses, and it is the
last block read. Its burst is paused for 2,500 cycles after its first beat.
All rows arrive during the pause, STATUS.BUSY must stay set and no interrupt
may rise until the beats are returned, and the next job starts at once.

The eight-tile case stalls the stream from the start of a 12x1-tile job and
counts the tiles whose own blocks have been read after 3,000 cycles. More
than eight fails the run.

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
of ``signoff run signoff/dwp.toml --only lock,design,bench`` on the two-lane
RTL of commit 7e8261c, in which all twelve runs passed.

======================  ====================  ===========
Figure                  Value                 Limit
======================  ====================  ===========
tile_cycles             129.69                160
lanes                   2
lane-cycles a tile      259.4                 320
tile_cycles_15deg       129.94
peak_tile_cycles        128.00                128
fill_latency_cycles     12                    12
======================  ====================  ===========

The fill latency is at its limit at two lanes, because a row takes eight
issue cycles and the first span of a row is the one that waits. Any stage
added between the fill and the output row would break it.

The following table gives the runs made earlier, at four lanes, with
Verilator 5.046 (single thread) at ``+period_ns=0.943``. Times are wall-clock
times of the built bench on a shared machine. Building the bench takes about
100 s on two threads.

===========================  ========  =======  ===================================
Run                          Time, s   Result   Figures
===========================  ========  =======  ===================================
``workload``                 2.74      pass     tile_cycles 66.46, lanes 4,
                                                tile_cycles_15deg 67.24
``peak``                     0.20      pass     peak_tile_cycles 64.02
``fill_latency``             0.07      pass     fill_latency_cycles 8
``random +seed=1``           0.91      pass
``random +seed=2``           0.66      pass
``border``                   0.30      pass
``errors``                   0.34      pass
``core_reset``               0.38      pass
``apb_reset``                0.31      pass
``apb``                      0.57      pass
``cache``                    0.39      pass
``vectors``                  0.08      pass
Total                        6.95
===========================  ========  =======  ===================================

The workload figure is 66.46 cycles a tile, or 265.8 lane-cycles at four
lanes against the limit of 320. The reference model's cycle estimate for the
same twelve jobs is 67.81. The checks were seen to fail on bad input:
corrupted read data, a wrong expected row, AXI_ATTR, REFUSED and epoch
expectations, a withheld burst, a short watchdog, a skipped row, a changed
row of a vector file and a missing vector file each stopped a run with
``BENCH FAIL``. The ``random`` run also passed with seeds 3 to 12, and the
reset, ``apb`` and ``fill_latency`` runs at clock periods of 0.5 and 2.0 ns.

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
- Whether a block is read again while its line stays valid, except in the
  ``peak`` and ``cache`` runs, where the expected reads are known.
- ``LANES`` = 4 is no longer run, since the design's default is 2. The
  bench's own ``LANES`` constant must follow the design's default.
- Scan shift and test mode.

7 Own checks
============

Three scripts measure the targets that the sign-off command does not. Each
fails when a tool it needs is missing or too old, when its input can't be
read, when a compile or simulation fails or runs past its time limit, and
when the summary line that it reads is missing. The following table lists
them.

====================  ==============================  ==========================================
Script                Input                           Passes when
====================  ==============================  ==========================================
check_reset_x.py      RTL of design.json and models   no control output is unknown after reset
check_cells.py        database or flat netlist        SLVT at most 28% of cells and hold
                                                      buffers under 8% of cell area
check_scan.py         stitched database or netlist    every chain carries its pattern from
                                                      scan_in to scan_out
====================  ==============================  ==========================================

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

7.3 Scan shift simulation
-------------------------

``check_scan.py`` reads a flat netlist, or writes one from a database with
OpenROAD. It follows each chain from ``scan_in[i]`` through buffers,
inverters and SI pins to the ``test_mode`` gate and ``scan_out[i]``, and
counts its flops and inversions. SDFHx1 has only QN, so every flop inverts.
The trace fails when a chain stops, forks, loops or ends on another port,
when a scan flop is on no chain, and when the SE pin of a scan flop or clock
gate is not driven from ``scan_en``.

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

7.4 Self-tests
--------------

``scripts/selftest_checks.sh`` runs each script on a bad input and passes only
when the script fails with the expected message. The following table lists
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
================  ==========================================  ================================

8 Mutants
=========

``signoff run signoff/dwp.toml --only mutants`` on commit 7e8261c met both
bars (26 of 30 drawn over all modules and 14 of 20 in control logic) in
1,273 s on four cores. The following survivors were left, and each still
needs a better test. None has one yet.

=========  =====================================================================
Survivor   Mutant
=========  =====================================================================
12         ``dwp_lane``: reset of ``tap_loaded`` held off by the issue strobe
29, 103    ``dwp_tag_lookup``: reset or clear of the reference counts stuck
31         ``dwp_tag_lookup``: an address bit of the count array's write
99, 101    ``dwp_tag_lookup``: a count that gains and loses in one cycle
91         ``dwp_job_ctrl``: WINDOW's saturation at 0xFFFF
102        ``dwp_axi_read``: reset of the beat counter
=========  =====================================================================

Survivors 99 and 101 show that no run makes a retirement and a hit meet on
one line in one cycle, which is case T6 of the Protocol models document.
Survivors 29, 102 and 103 show that no run resets the core while those
counters are non-zero and then checks a later job that would read them.
Survivor 91 needs 65,535 window spans, which no short run reaches.
