.. ============================================================================
.. specification.rst    Conesus-DWP function, units and timing
.. ============================================================================

===========================
Conesus-DWP Specification
===========================

1 Design
========

Conesus-DWP is a tile-binned projective warp engine for a surround-view camera
SoC. It reads an 8-bit source plane stored in 8x8-pixel blocks over an AXI4
read master, maps every output pixel through a 3x3 homography, interpolates
bilinearly and writes the output plane as 16x16-pixel tiles on a 128-bit
valid/ready stream, one tile row a transfer. APB programs the homography, the
frame geometry and the job.

The block is one flat level ``dwp`` in ASAP7, about 50,000 standard cells with
eight SRAM macros. The core clock ``clk`` runs at 943 ps at SS, 0.63 V and
100 C. The APB clock ``pclk`` runs at 10 ns, asynchronous to the core. The
number of bilinear lanes, ``LANES``, is 4 or 2. The output is the same for
either value. The block is built with two lanes, the count whose first
synthesis came nearer the planned size.

The ports and registers are given in the Conesus-DWP Interface document.

2 Pixel function
================

2.1 Projection
--------------

Output pixel (x, y) of tile (tx, ty) has x = 16tx + i and y = 16ty + j, for i
and j from 0 to 15. The coefficients h00 to h12 are signed Q16.16 and h20 to
h22 signed Q2.30, as read from the registers. The projection P(x, y) uses
exact integer sums::

    u = h00*x + h01*y + h02          # 2^-16 units, 46-bit signed
    v = h10*x + h11*y + h12
    w = h20*x + h21*y + h22          # 2^-30 units, 46-bit signed

P is defined only for w > 0. The reciprocal of w is formed from a 256-entry
seed table and one truncated Newton step::

    e    = index of the leading one of w                 # 0 to 43
    m    = w << (23 - e)  if e <= 23  else  w >> (e - 23) # 24 bits, bit 23 set
    k    = (m >> 15) - 256                                # 0 to 255
    r0   = SEED[k]                                        # 12 bits
    t    = ((1 << 36) - m * r0) >> 12                     # 24 bits
    r    = min((r0 * t) >> 11, (1 << 24) - 1)             # 24 bits

    SEED[k] = floor(2^21 / (513 + 2k) + 1/2)

Each numerator is scaled to 24 bits and multiplied by the reciprocal. Source
coordinates keep 5 fractional bits (1/32 pixel)::

    s(a) = sat24(a >> (e - 22))  if e >= 22  else  sat24(a << (22 - e))
    X32  = (s(u) * r + (1 << 26)) >> 27                    # 21-bit signed
    Y32  = (s(v) * r + (1 << 26)) >> 27

The product is rounded to the nearest 1/32 pixel, because the truncated
Newton step never gives more than 1/w and an identity map would otherwise
land 1/32 pixel short. Other shifts of signed values are arithmetic, so
``>>`` rounds toward minus infinity. ``sat24`` clamps to the range -2^23 to 2^23 - 1. The source
position of the pixel is (X32 / 32, Y32 / 32) in pixels.

2.2 Anchors and steps
---------------------

The homography is evaluated once for each group of four output pixels. Group
g of row j (g from 0 to 3) has its anchor A_g = P(16tx + 4g, 16ty + j). The
pixel at i = 4g + q (q from 0 to 3) steps linearly from the anchor::

    D     = A_(g+1) - A_g    if g < 3    else    A_3 - A_2
    X32_i = A_g.X + ((q * D.X) >> 2)
    Y32_i = A_g.Y + ((q * D.Y) >> 2)

The last group of a row extrapolates from the step of the group before it,
so that exactly one projection is made for each group.

2.3 Source box
--------------

The tile planner projects the four corner pixels (16tx, 16ty),
(16tx + 15, 16ty), (16tx, 16ty + 15) and (16tx + 15, 16ty + 15) with P. The
source box in blocks is::

    xlo = min(X32 of corners) >> 5        xhi = max(X32 of corners) >> 5
    bx0 = max((xlo - 2) >> 3, 0)          bx1 = min((xhi + 3) >> 3, width in blocks - 1)

and likewise by0 and by1 from Y32 with the height in blocks. The two pixels of
padding cover the bilinear neighbour and the distance between the linear
steps and the true projection. The box is empty when bx0 > bx1 or by0 > by1,
which happens when the tile maps wholly outside the source plane.

2.4 Refused tiles
-----------------

A tile is refused when any of the following holds, tested in this order:

1. w <= 0 at any of the four corners.
2. For the top edge (corners (16tx, 16ty) and (16tx + 15, 16ty)) or the bottom
   edge, the difference of X32 or of Y32 between its two corners exceeds 1120
   in magnitude. Three pixel steps then exceed 7 source pixels on average.
3. The box is not empty and bx1 - bx0 >= 8 or by1 - by0 >= 8.

Every pixel of a refused tile takes the border value, no block is read for it,
and REFUSED counts it. Because w is affine in x and y, a positive w at the four
corners is positive over the whole tile.

2.5 Taps and interpolation
--------------------------

For a pixel with source position (X32, Y32)::

    xi = X32 >> 5    fx = X32 & 31
    yi = Y32 >> 5    fy = Y32 & 31

The four taps are source pixels (xi, yi), (xi + 1, yi), (xi, yi + 1) and
(xi + 1, yi + 1), called T00, T10, T01 and T11. A tap takes the source pixel
when its block (x >> 3, y >> 3) lies inside the tile's box, and the border
value otherwise. The box lies inside the source plane, so every tap outside
the image takes the border value. The output pixel is rounded half up::

    acc = T00*(32-fx)*(32-fy) + T10*fx*(32-fy) + T01*(32-fx)*fy + T11*fx*fy
    out = (acc + 512) >> 10

2.6 Window rule
---------------

The patch register file holds a 2x2 window of blocks, so the four pixels of a
group must read from at most two block columns and two block rows. For the
group, with its taps clipped to the box::

    cbx0 = max(min(xi) >> 3, bx0)     cbx1 = min((max(xi) + 1) >> 3, bx1)
    cby0 = max(min(yi) >> 3, by0)     cby1 = min((max(yi) + 1) >> 3, by1)

If cbx1 - cbx0 >= 2 or cby1 - cby0 >= 2, every pixel of the group takes the
border value and WINDOW counts the group. Edge rule 2 of section 2.4 makes
this rare. It only arises under strong perspective inside a tile, and it
guarantees that no group can wait for a block that the window cannot hold.

3 Data flow
===========

3.1 Tile flow
-------------

Tiles are planned, looked up, fetched, interpolated and retired in raster
order. Up to eight tiles are outstanding between planning and retirement. The
planner projects a tile's corners, tests the refusal rules and issues the
blocks of its box row by row, each from its lowest block column. Each block is
looked up once. A hit gains a reference on its line. A miss allocates a line,
gains a reference and joins the miss queue, where adjacent misses of one box
row merge into one burst. Returning beats are gathered per block and written
to all four banks in one cycle. The line of every block goes into the line
list.

The coordinate unit and the span sequencer take the next planned tile as soon
as the current tile's last group is issued, so consecutive tiles follow
without a gap. Rows are produced in order, even rows from left to right and
odd rows from right to left, so that consecutive groups share source blocks.
A group of four pixels is called a span. When the tile's last span leaves the
lanes, the line list removes one reference from each line of the tile.

3.2 Cache
---------

The cache holds 256 blocks as 64 sets of four ways. The set of block (bx, by)
is ``{by[2:0], bx[2:0]}`` and its tag is ``{by[8:3], bx[8:3]}``, so every block
of a box of up to 8x8 blocks falls in its own set, and one tile never needs
two ways of one set. The line index is ``{set, way}``. Bank k holds rows 2k
and 2k + 1 of the block at the line's index, so one read of all four banks
returns the whole block, and beat k of a block's burst is exactly bank k's
word.

Each way's tags are held in a 64x28 single-port SRAM, of which 12 bits are
used. Valid, filling and a 4-bit reference count for every line are in flops.
The cache keeps the serial tag-then-data access and per-bank enables of the
banked set-associative cache described in "A 65nm Level-1 Cache for Mobile
Applications" (sections I and IV). A bank is enabled only in
a cycle that reads or writes it, and data is read only for a block whose tag
lookup has completed.

Line rules:

- A lookup that hits (valid and tag equal) gains one reference, whether or not
  the line is still filling.
- A miss takes the lowest-numbered invalid way, else the lowest-numbered way
  whose count is zero and which is not filling. If there is none, the lookup
  waits until a retirement frees one. Counts are taken as registered at the
  start of the cycle.
- An allocated line gets the new tag, valid, filling and a count of one, and
  its block joins the miss queue.
- A line that is filling is never allocated or invalidated.
- The cache is invalidated at every job start. A job only starts when no
  beat is outstanding, so no line is filling then.

3.3 Lookup pipeline
-------------------

The lookup pipeline has three stages. Stage 1 reads the set from the four tag
arrays. Stage 2 registers the compare of the four words against the tag,
qualified by valid. Stage 3 chooses the way, updates the reference count,
writes the tag on a miss, and forwards its result to both younger lookups in
stages 1 and 2, which use it in place of the array word or the registered
compare. A tag write takes the array's single port for one cycle and stalls
the next read, which costs one cycle for each miss. A retirement removes a
reference in any cycle, and a count can gain and lose in the same cycle.

3.4 Bursts
----------

A miss joins the burst of the miss before it when both are in one box row of
one tile, the earlier one's block column is one less, the two lookups were
consecutive, the burst holds fewer than 8 blocks and the new block does not
start a 4 KB page. Bursts are issued in order, with ``arlen = 4 * blocks - 1``.
The read master keeps the lines of each outstanding burst in order and routes
beat n of a burst to line n / 4 and bank n mod 4.

3.5 Span sequencer and patch register file
------------------------------------------

The patch register file holds four 512-bit block slots. Block (bx, by) always
goes into slot ``{by[0], bx[0]}``, so the slots form a 2x2 window that slides
by a column or a row at a time. For each span the sequencer finds the blocks
that its taps need inside the box (section 2.6), at most one for each slot.
A span is issued to the lanes when every block it needs is in its slot. A
span of a refused tile, a span under the window rule and a span whose taps all
fall outside the box need no block.

A block is loaded into its slot one block a cycle. The sequencer looks ahead
over the spans queued from the coordinate unit and issues a load as soon as
the line list holds the block's line and the line is not filling. The bank
read may issue before the slot is free, and the write into the slot is held
only while a span queued ahead of the one that needs the new block still
needs the slot's old block. A block whose fill completes while a span waits
for it is forwarded from the fill path into its slot in the cycle it is
written to the banks. A block written into a slot in one cycle is readable in
the next.

Each lane has two 128-bit row read ports, for source rows yi and yi + 1. A
row port reads the 16 pixels of the row in the two block columns of the
window, the block with an even column in the low half, so pixel x of the row
is byte ``x[3:0]`` of the port. Each half of a port is one 16:1 choice over
two slots and eight rows. The read takes one cycle from the read-address
register to the lane's tap register.

3.6 Lanes and output
--------------------

Lane n interpolates pixel q = n of each span at four lanes, and pixels n and
n + 2 in two cycles at two lanes. The output row stage gathers the four spans
of a row into one 128-bit word and offers it on the stream. It holds up to
four rows, and the sequencer issues a row only when a place is free, so the
lanes never stall.

4 Units
=======

4.1 Unit list
-------------

The design has one module a unit, with SRAMs, clock gates and synchronizers
behind wrappers. The following table lists the units.

==================  ==========================================================
Module              Function
==================  ==========================================================
dwp                 Top level, reset synchronizers, unit wiring
dwp_apb_regs        APB slave, registers, interrupt, read epoch (``pclk``)
dwp_job_ctrl        Start handshake, configuration copy, job state, abort
dwp_planner         Tile order, corner projection, refusal, box, block issue
dwp_corner_project  Time-shared corner projection of the planner
dwp_project         Projection pipeline of the coordinate unit
dwp_tag_lookup      Tag arrays, valid, filling and count flops, lookup pipeline
dwp_line_list       Tile descriptors, line of every planned block, retirement
dwp_axi_read        Miss queue, burst merging, AR issue, beat routing, epoch
dwp_axi_port        AR port stage, outstanding burst count, stale window
dwp_fill            Beat gather, bank write, fill forwarding
dwp_data_banks      Four data banks, read and write arbitration
dwp_coord           Anchors, linear steps, span order
dwp_span_seq        Blocks under each span, loads, window, issue
dwp_patch_rf        Four block slots, one write port, two row ports a lane
dwp_lane            Taps, border substitution, interpolation, rounding
dwp_out_row         Row assembly, output stream, retirement trigger
dwp_sram_bank       Wrapper of one ``fakeram_256x128`` data bank
dwp_sram_tag        Wrapper of one ``fakeram7_64x28`` tag array
dwp_clock_gate      Wrapper of the kit's integrated clock gate
dwp_sync            Two-stage synchronizer
dwp_reset_sync      Reset synchronizer, retiming flops and test bypass
==================  ==========================================================

4.2 Clocks and resets
---------------------

Every control flop has a synchronous reset, because ASAP7 has no scan flop
with an asynchronous reset. Registers that are always written before they
are read (block slots, pipeline coordinates, pixel data and the status of
the last job) have no reset, which saves a gate on each of several thousand
flops.

The following table lists the three internal resets. Each comes from a
two-stage synchronizer, the only flops that assert asynchronously, followed
by two plain scan flops on the same clock.

===============  ======  =====================  ===============================
Reset            Clock   Asynchronous input     Clears
===============  ======  =====================  ===============================
``core_rst_n``   clk     ``rst_n``              Every core flop except the AR port stage
``apb_rst_n``    pclk    ``presetn``            Every APB flop
``power_rst_n``  clk     ``rst_n | presetn``    AR port stage and its burst count
===============  ======  =====================  ===============================

The synchronizer alone would drop its output between clock edges, and the
flops behind it would then see the assertion in different cycles. The two
plain flops put the assertion on a clock edge as well, so every flop of a
domain enters reset in the same cycle and the reset tree is timed as an
ordinary path. A domain enters reset at the second rising edge after its
reset port falls and works normally until then, and it leaves reset at the
fourth edge at which the port is sampled high (Conesus-DWP Interface, section
4.3). ``test_mode`` holds all three internal resets inactive. The registered
core reset gates ``m_axi_rready`` and ``out_valid`` low, so these ports only
change on clock edges.

The AR port stage holds ``m_axi_arvalid`` and the address payload. It is
cleared only by the power-on reset, because AXI does not allow ARVALID to
fall before ARREADY and the NoC keeps every burst across a core reset. It
takes no new address at the edge the core reset asserts on, using the first
retiming flop, so ``m_axi_arvalid`` never rises with the core in reset. It
counts the bursts it has offered until their beat with ``m_axi_rlast`` is
accepted. The burst table of the read master has 16 entries, and a burst is
offered only after it has taken an entry, which it holds until its last beat,
so the count needs 5 bits for 0 to 16. A core reset opens a stale window that
closes when the core is out of reset and the count is zero. In the window no
burst is offered and every beat is dropped, so beats from before any number
of core resets never reach a later job, whatever their epoch bit. The read
epoch in ``m_axi_arid[0]`` is issued and compared as well.

The power-on reset requires ``rst_n`` and ``presetn`` low together for at
least 4 ``clk`` cycles with ``clk`` running. It is applied only together
with the NoC's own reset. Outside it the two resets are never low together,
and one never falls within a ``clk`` period of the other rising, because a
glitch of the combined input would be taken as a power-on reset.

Whether a read beat is used is decided when it is captured in the read
master's input register: the epoch compare, the stale window and the
outstanding flag are folded into one registered accept. The fill strobe and
the patch register file's write enables then start from that flop, with no
compare after it. The epoch only changes at a job start, when the read master
has no burst outstanding. No cycle is added on the read data path.

The configuration crosses to the core as a four-phase request and
acknowledge. The APB side raises the request on CTRL.START, the core copies
the job registers while the request is high, raises the acknowledge, and the
APB side lowers the request when it sees the acknowledge. The core accepts a
request only after it has seen the request low since its own reset, and the
APB side lowers its request when it sees the core in reset, so neither reset
alone can start a job. BUSY, the end of a job and the core's reset state
return through synchronizers. The counts and flags of the last job are
cleared only when the next job starts, and no reset clears them, so they are
held stable in the core from before the done toggle until the next start,
across a core reset too. The APB side copies them when it sees the end of
the job.

4.3 Pipeline depth
------------------

Products of 24x24 bits are split over two pipeline stages, because one takes
about 900 ps at SS. The fill latency, from a block's last read beat at the
port to the first output row that uses it, must be at most 12 cycles when
nothing else contends. It is measured by the testbench with ``out_ready``
held high, on a job whose first output row waits only for the block.

5 Performance
=============

Peak rate is one tile every 64 cycles at four lanes (256 / LANES cycles).
The sustained workload must average at most 320 / LANES cycles per tile (80
at four lanes). It is a set of jobs at rotations from 0 to 15 degrees and
source scales from 0.5 to 1.0, with one job at 15 degrees and scale 1.0,
behind a read responder of fixed latency and full bandwidth with
``out_ready`` held high. The average is taken over all tiles of the set, from
CTRL.START of the first job to the last row of the last, less the time
between jobs.
