.. ============================================================================
.. model.rst            Reference model and sustained-rate estimate
.. ============================================================================

=====================================
Conesus-DWP Reference Model
=====================================

1 Design
========

The reference model is a Python library, ``model/dwp_model.py``, that computes
the pixel function of the Conesus-DWP Specification, section 2, bit for bit.
Given the job registers of the Conesus-DWP Interface and the source plane in
block-linear layout, it returns every stream transfer of the job in order
(tile raster order, rows 0 to 15, 16 bytes a row) with the REFUSED and WINDOW
counts. It uses Python 3.11 with NumPy and nothing else, and a job of 64x32
tiles takes about 0.4 s.

The same file holds a cycle model of the tile flow that estimates the
sustained rate, a converter from rotation, scale and perspective to register
coefficients for the testbench, and a command line. ``model/make_cases.py``
writes the test vectors of section 4, and ``model/test_dwp_model.py`` holds the
unit tests. The commands below are run from the repository root with
``python3``.

=============================================  ===============================
Command                                        Result
=============================================  ===============================
``model/dwp_model.py rate [--lanes 2]``        Sustained workload, per job
``model/dwp_model.py sweep``                   Rate over rules, queue depths
                                               and span orders
``model/dwp_model.py check FILE ...``          Case files against the model,
                                               exit status 1 on a mismatch
``model/dwp_model.py project H00 .. H22 X Y``  One projection
``model/make_cases.py``                        Rewrites the files of section 4
``-m pytest -q model``                         Unit tests, about 2 s
=============================================  ===============================

2 Pixel function
================

The model follows the specification literally. Where the specification leaves
a choice open, the model takes the reading given below.

- WINDOW counts every group of a served tile that meets the window rule, also
  when its clipped range is empty on the other axis. The pixels of such a
  group are the border value under either reading, so only the count depends
  on it.
- REFUSED and WINDOW are exact in the model. The registers saturate at 0xFFFF.
- The reciprocal never exceeds 1/w. Over all 2^23 mantissas r is at most
  2^24 - 64, so the clamp to 2^24 - 1 never acts. The final product is
  rounded to the nearest step, so the identity homography gives X32 = 32x
  exactly.
- With x and y up to 4095 and 32-bit coefficients, w stays below 2^44, so the
  leading one of w is at most bit 43.

3 Homography for the testbench
==============================

``homography(angle, scale, out_center, src_center, perspective, bias)`` maps
output pixel (x, y) to source position (X, Y) by a turn of ``angle`` degrees
and a ``scale`` in source pixels per output pixel about the two centres, with
an optional perspective term (px, py):

    dx = x - cx,  dy = y - cy,  w = 1 + px*dx + py*dy

    X = sx + (c*dx - s*dy) / w,  Y = sy + (s*dx + c*dy) / w

The coefficients are computed in IEEE double precision with exactly the
operations and order below, where π is the double 3.141592653589793 and
``bias`` is 0 unless given. It moves every source position by that many
pixels.

=========  ==================================================================
Term       Expression
=========  ==================================================================
θ          angle * (π / 180)
c, s       scale * cos(θ), scale * sin(θ)
sx, sy     src_center.x + bias, src_center.y + bias
h22        (1 - px*cx) - py*cy
H00, H01   c + sx*px, -s + sx*py
H02        (sx*h22 - c*cx) + s*cy
H10, H11   s + sy*px, c + sy*py
H12        (sy*h22 - s*cx) - c*cy
H20, H21   px, py
H22        h22
=========  ==================================================================

H00 to H12 are rounded to Q16.16 and H20 to H22 to Q2.30 by floor(v * 2^16 +
0.5) and floor(v * 2^30 + 0.5), then clamped to the signed 32-bit range. In
SystemVerilog the same value is ``$rtoi($floor(v * 65536.0 + 0.5))`` with
``$cos`` and ``$sin``. The file ``tests/cases/workload.txt`` carries the
converted coefficients of the sustained workload, so the testbench can also
take them as they are.

4 Test vectors
==============

``model/make_cases.py`` writes the files in ``tests/cases/`` from a fixed
random seed. Each file begins with a line naming its generator, lines that
begin with ``#`` are comments, numbers are hexadecimal, and ``END`` closes the
file. The files are listed in the following table.

======================  ======================================================
File                    Contents
======================  ======================================================
projection.txt          252 projections: rotations, perspective, every fourth
                        seed entry, leading one from bit 0 to 43, saturation,
                        tiny and non-positive w
job_rotate15.txt        15 degrees, scale 1.0, 3x2 tiles, source 6x5 blocks
                        with stride 8, corners outside the plane
job_perspective.txt     -5 degrees, scale 1.5, perspective 0.02 in y, one
                        empty tile
job_refused.txt         one tile refused by each rule, two empty tiles, five
                        window groups, source 12x10 blocks ending past 2^40
workload.txt            registers of the twelve jobs of section 6
======================  ======================================================

The records of the files are given in the following table. Wide values are
written most significant digit first, so that ``%h`` reads them into a vector
whose bits [8n+7:8n] hold byte n.

==========  ==================================================================
Record      Fields
==========  ==================================================================
P           H00 to H22 (8 digits each, two's complement), x and y (4 digits),
            w > 0 (0 or 1), X32 and Y32 (6 digits, 21-bit two's complement,
            0 when w is not positive)
REG         APB offset (3 digits) and register value (8 digits)
BLOCK       block index n (5 digits) and its 64 bytes as one 512-bit value,
            stored at (SRC_BASE + 64n) mod 2^40, so beat k of a burst is
            bits [128k+127:128k]
ROW         tile x, tile y, row and the 128-bit ``out_data``, in stream order
REFUSED     expected REFUSED register
WINDOW      expected WINDOW register
JOB         angle in degrees and scale of the REG records that follow
==========  ==================================================================

5 Rate model
============

The rate model runs one job cycle by cycle from CTRL.START to the last row on
the stream. Every tile's blocks, its spans and the blocks that each span
needs come from the pixel function, so the model sees the same boxes and
window as the engine. The spans of a tile run in serpentine rows, and tiles
follow back to back.

The sequencer sees a queue of upcoming spans. A span needs every block of its
clipped range (cbx0 to cbx1 by cby0 to cby1, section 2.6 of the
specification), including blocks whose taps have zero weight. Loads are
queued in the order in which spans first need them, and they issue in that
order. A load reads the banks as soon as the tile's line-list entry is written
and the line is not filling. Under the planned rule, its write into the slot is
held until every queued span ahead of it that uses the slot has made its last
file read. Under the simpler rule used for comparison, the bank read itself
waits for that last read. A held write stops the load path behind it.

The cycle model rests on the figures of the following table.

===============================  =============================================
Item                             Figure
===============================  =============================================
Span queue                       4 spans, the head included
Load path                        bank read in cycle t, registered beside the
                                 file in t+1, slot write in t+2, readable in
                                 t+3
Bank port                        one read a cycle, a fill write in the same
                                 cycle goes first
File write port                  one write a cycle, the load path before fill
                                 forwarding
Fill forwarding                  into the slot in the cycle the fill writes
                                 the banks, when the write is not held
Read responder                   100 cycles from AR to the first beat, one beat
                                 a cycle, bursts in order
Fill                             block written to the banks one cycle after
                                 its fourth beat
Lookup                           one a cycle, one stall cycle a miss, entry in
                                 the line list 3 cycles later
Bursts                           closed at the end of a box row or by the next
                                 lookup that cannot join, AR 3 cycles later
Planner                          next descriptor 12 cycles after the last
Coordinate unit                  first span 10 cycles after the descriptor,
                                 then one span a cycle
Outstanding tiles                8, from descriptor to the end of the
                                 retirement walk (one entry a cycle)
Lanes                            a span takes 1 cycle at 4 lanes and 2 at 2
                                 lanes, reading the file in each, and its row
                                 leaves 5 cycles after issue
Job start                        5 cycles from CTRL.START to the planner
===============================  =============================================

6 Sustained workload
====================

The workload has twelve jobs, at rotations of 0, 5, 10 and 15 degrees and
source scales of 0.5, 0.75 and 1.0. Every job writes 16x8 tiles (256x128
pixels) from a source of 48x32 blocks (384x256 pixels, stride 48, base 0,
border 0x80), with the output centre (128, 64) mapped to the source centre
(192, 128). No tile is refused, empty or under the window rule. Boxes hold 12
to 16 blocks at 15 degrees and scale 1.0. The figure is the sum of the job
cycles over the sum of the tiles, start-up included.

The following table gives cycles per tile for each job, with a queue of 4
spans and the 3-cycle load path. The simpler rule is also shown with a 2-cycle
load path.

===========  =====  ==========  ==========  ==========  ==============
Angle        Scale  Held,       Held,       Simpler,    Simpler,
                    4 lanes     2 lanes     4 lanes     4 lanes,
                                                        2-cycle load
===========  =====  ==========  ==========  ==========  ==============
0            0.5    65.19       129.18      65.19       65.19
0            0.75   66.43       129.18      84.02       75.47
0            1.0    68.98       129.24      105.99      87.83
5            0.5    65.67       129.04      67.29       65.48
5            0.75   67.98       129.36      82.53       73.29
5            1.0    71.05       130.03      104.29      87.65
10           0.5    65.70       129.12      67.11       65.84
10           0.75   67.84       129.45      81.23       72.47
10           1.0    70.39       129.72      102.14      85.78
15           0.5    65.88       129.23      67.51       66.15
15           0.75   67.81       129.44      79.70       71.51
15           1.0    70.73       129.98      99.80       84.51
Mean                67.81       129.41      83.90       75.10
Lane-cycles         271.2       258.8       335.6       300.4
===========  =====  ==========  ==========  ==========  ==============

The planned rule meets the limit of 320 lane-cycles a tile at both lane
counts, with about 15% margin at four lanes. The simpler rule misses it at
four lanes, because every change of block column at the end of a serpentine
row then costs the whole load path. At two lanes it gives 138.96 cycles a
tile (277.9 lane-cycles), which meets the limit.

The sweep below varies the queue depth, the load path and the span order at
four lanes. The column order runs down the first group column, up the second
and so on, so that a tile ends beside the next one. It would need the output
stage to hold a whole tile instead of four rows.

=======  =====  ====  =======  ============  ============
Rule     Queue  Load  Order    Mean          15 degrees,
                                             scale 1.0
=======  =====  ====  =======  ============  ============
Held     4      3     rows     67.81         70.73
Held     4      2     rows     66.08         67.42
Held     6      3     rows     65.71         66.77
Held     8      3     rows     65.70         66.77
Held     4      3     columns  67.25         69.42
Simpler  4      3     rows     83.90         99.80
Simpler  8      3     rows     83.81         99.79
Simpler  4      2     rows     75.10         84.51
Simpler  4      3     columns  67.36         69.64
Simpler  6      3     columns  65.38         65.86
=======  =====  ====  =======  ============  ============

A queue deeper than 6 spans gains nothing. At two lanes under the planned
rule, the queue depth and the load path change the figure by less than 0.1
cycle. With the read latency raised from 100 to 400 cycles, the 15-degree,
scale-1.0 job moves from 70.73 to 72.77 cycles a tile.

7 Checks
========

The unit tests compare the model with a plain transcription of section 2 of
the specification, written one pixel at a time in Python integers, on random
projections and on small jobs with rotation and perspective. Hand-worked cases
cover the seed table, the identity mapping, a half-pixel shift (averages
rounded half up), a tile outside the plane, border taps at the plane's edge,
the box padding, each refusal rule and the edge limit at 1120 and 1121 steps,
the window rule and the extrapolated last group. For the rate model they
check on traced runs that no span reads a slot before its block is written or
after it is replaced, that no bank read meets a fill or precedes its block's
fill, and that the planned rule beats the simpler one. Of 21 single changes
made to copies of the model (rounding, steps, seed table, box padding, each
refusal rule, window rule, saturation, border, hold rule, fill and bank-port
checks), the tests caught 20. The one missed changed the clamp of r, which
never acts.

The rate model is an estimate. Its figures rest on the assumptions of section
5 and on the workload of section 6, and they are to be checked against the
testbench's own ``FIGURE tile_cycles`` once the RTL runs.
