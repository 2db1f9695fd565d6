.. ============================================================================
.. interface.rst        Ports, registers and port behaviour of dwp
.. ============================================================================

==========================
Conesus-DWP Interface
==========================

1 Overview
==========

The ``dwp`` block has four interfaces: an AXI4 read master to the NoC, a
valid/ready stream of output tile rows to the vision accelerator, an APB slave
for configuration and status, and a level interrupt. The AXI and stream ports
are on the core clock ``clk``. The APB port and the interrupt are on ``pclk``,
which is asynchronous to ``clk``. This document gives everything that is seen
at the ports and registers. The pixel function and the unit structure are
given in the Conesus-DWP Specification.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
clk           in     1      Core clock, 943 ps
rst_n         in     1      Core reset, active low, asserted asynchronously
pclk          in     1      APB clock, 10 ns, asynchronous to ``clk``
presetn       in     1      APB reset, active low, asserted asynchronously
scan_en       in     1      Scan shift enable and clock-gate test enable
test_mode     in     1      Test mode, holds every internal reset inactive
scan_in       in     8      Scan chain inputs (chains 0 to 6 on ``clk``, 7 on ``pclk``)
scan_out      out    8      Scan chain outputs, low when ``test_mode`` is low
============  =====  =====  ==================================================

In functional operation ``scan_en`` and ``test_mode`` must be held low.

2.2 AXI4 read master
--------------------

The read master issues INCR bursts of 16-byte beats. The following table
lists its ports. Outputs marked constant never change.

===============  =====  =====  ===============================================
Port             Dir    Width  Description
===============  =====  =====  ===============================================
m_axi_arid       out    4      ``[3:1]`` from AXI_ATTR.ID, ``[0]`` read epoch
m_axi_araddr     out    40     Burst address, 64-byte aligned
m_axi_arlen      out    8      Beats minus one, 3 to 31
m_axi_arsize     out    3      Constant 4 (16-byte beats)
m_axi_arburst    out    2      Constant 1 (INCR)
m_axi_arlock     out    1      Constant 0 (normal access)
m_axi_arcache    out    4      AXI_ATTR.CACHE
m_axi_arprot     out    3      AXI_ATTR.PROT
m_axi_arqos      out    4      AXI_ATTR.QOS
m_axi_arvalid    out    1      Address valid
m_axi_arready    in     1      Address ready
m_axi_rid        in     4      Read ID
m_axi_rdata      in     128    Read data, byte n in ``[8n+7:8n]``
m_axi_rresp      in     2      Read response
m_axi_rlast      in     1      Last beat of a burst
m_axi_rvalid     in     1      Read valid
m_axi_rready     out    1      Read ready
===============  =====  =====  ===============================================

The constant outputs hold the only values the engine uses. ``arsize`` is fixed
because every beat is a full 128-bit word, ``arburst`` because block-linear
planes are read in address order, and ``arlock`` because the engine never
needs exclusive access.

2.3 Output stream
-----------------

Each transfer carries one 16-pixel row of an output tile. The following table
lists the stream ports.

=============  =====  =====  =================================================
Port           Dir    Width  Description
=============  =====  =====  =================================================
out_valid      out    1      Row valid
out_ready      in     1      Row ready
out_data       out    128    Pixel x of the row in ``[8x+7:8x]``
out_tile_x     out    8      Tile column
out_tile_y     out    8      Tile row
out_row        out    4      Row within the tile, 0 at the top
out_last       out    1      High on row 15 of a tile
=============  =====  =====  =================================================

2.4 APB slave and interrupt
---------------------------

The APB slave follows the AMBA APB protocol with ``pready`` and ``pslverr``.
Once the APB side is out of reset ``apb_pready`` stays high, so every
transfer completes in its access phase without wait states. Read data and
``apb_pslverr`` are registered at the end of the setup phase, so a read
returns the registers as they stood in the setup phase, and a write takes
effect at the end of its access phase. The following table lists its
ports.

============  =====  =====  ==================================================
Port          Dir    Width  Description
============  =====  =====  ==================================================
apb_psel      in     1      Select
apb_penable   in     1      Enable
apb_pwrite    in     1      Write
apb_paddr     in     12     Byte address, bits ``[1:0]`` ignored
apb_pwdata    in     32     Write data
apb_pstrb     in     4      Write byte strobes
apb_pprot     in     3      Protection, ignored
apb_prdata    out    32     Read data, zero on an error or a write
apb_pready    out    1      Ready
apb_pslverr   out    1      Slave error, valid with ``pready``
irq           out    1      Interrupt, level, active high
============  =====  =====  ==================================================

3 Registers
===========

3.1 Register map
----------------

Registers are 32 bits wide and live in the ``pclk`` domain. Reserved bits
read as zero and ignore writes. The following table lists the map. Access RW
registers are the job registers unless noted.

=======  ==============  ======  =============================================
Offset   Name            Access  Contents
=======  ==============  ======  =============================================
0x000    ID              RO      Constant 0x44575031
0x004    CTRL            WO      ``[0]`` START, ``[1]`` ABORT, write 1 to act
0x008    STATUS          RO      ``[0]`` BUSY, ``[1]`` CORE_RESET, ``[2]`` ABORTED, ``[3]`` AXI_ERROR
0x00C    IRQ_STATUS      W1C     ``[0]`` DONE, ``[1]`` ERROR
0x010    IRQ_ENABLE      RW      ``[0]`` DONE, ``[1]`` ERROR (not a job register)
0x014    REFUSED         RO      ``[15:0]`` tiles refused in the last job
0x018    WINDOW          RO      ``[15:0]`` spans caught by the window rule in the last job
0x020    SRC_BASE_LO     RW      ``[31:6]`` source plane address bits 31 to 6, ``[5:0]`` read zero
0x024    SRC_BASE_HI     RW      ``[7:0]`` source plane address bits 39 to 32
0x028    SRC_SIZE        RW      ``[9:0]`` width in blocks, ``[25:16]`` height in blocks
0x02C    SRC_STRIDE      RW      ``[9:0]`` blocks from one block row to the next
0x030    OUT_SIZE        RW      ``[8:0]`` width in tiles, ``[24:16]`` height in tiles
0x034    BORDER          RW      ``[7:0]`` border value
0x038    AXI_ATTR        RW      ``[3:0]`` CACHE, ``[6:4]`` PROT, ``[11:8]`` QOS, ``[14:12]`` ID
0x040    H00             RW      Homography row 0, column 0, signed Q16.16
0x044    H01             RW      Row 0, column 1, signed Q16.16
0x048    H02             RW      Row 0, column 2, signed Q16.16
0x04C    H10             RW      Row 1, column 0, signed Q16.16
0x050    H11             RW      Row 1, column 1, signed Q16.16
0x054    H12             RW      Row 1, column 2, signed Q16.16
0x058    H20             RW      Row 2, column 0, signed Q2.30
0x05C    H21             RW      Row 2, column 1, signed Q2.30
0x060    H22             RW      Row 2, column 2, signed Q2.30
=======  ==============  ======  =============================================

Every register but ID resets to zero on ``presetn``. ID, STATUS, REFUSED and
WINDOW are read-only. CTRL is write-only. Writes update only the bytes whose
strobe is set. A write of CTRL or IRQ_STATUS acts only when the strobe of byte
0 is set, and without it completes without error and has no effect. The job
registers may be read at any time, also while BUSY.

3.2 Error responses
-------------------

A transfer completes with ``pslverr`` high and no effect in each case of the
following table. Every other transfer completes with ``pslverr`` low.

==========================================  ==================================
Transfer                                    Reason
==========================================  ==================================
Any access to an offset not in the map      Undefined address
Read of CTRL                                Write-only register
Write to ID, STATUS, REFUSED or WINDOW      Read-only register
Write to a job register while BUSY          Job registers are frozen during a job
Write of CTRL.START while BUSY              A job is running
Write of CTRL.START while CORE_RESET        The core is in reset
Write of CTRL.START with an invalid job     See section 3.3
Read of REFUSED or WINDOW while CORE_RESET  The core is in reset
==========================================  ==================================

The three rows of CTRL.START apply only when the strobe of byte 0 is set. A
write of CTRL with both START and ABORT set is taken as ABORT alone. A write
of CTRL.ABORT while idle has no effect and completes without error.

3.3 Supported job
-----------------

A job is valid when every condition of the following table holds. CTRL.START
with any condition unmet completes with ``pslverr`` and starts nothing.

==============================  ==============================================
Field                           Range
==============================  ==============================================
SRC_SIZE width in blocks        1 to 512 (8 to 4096 pixels)
SRC_SIZE height in blocks       1 to 512
SRC_STRIDE                      at least the width in blocks
OUT_SIZE width in tiles         1 to 256
OUT_SIZE height in tiles        1 to 256
==============================  ==============================================

The source plane is stored block-linear. Block (bx, by) holds source pixels
x = 8bx to 8bx+7 and y = 8by to 8by+7 in 64 bytes at address
``base + (by * stride + bx) * 64``, with pixel (x, y) at byte
``(y mod 8) * 8 + (x mod 8)`` of the block. Addresses wrap at 2^40. The
homography may take any value. Tiles that the engine cannot serve are refused
and written with the border value (Conesus-DWP Specification, section 2.4).

3.4 Status and interrupt
------------------------

A job ends when its last row has been transferred on the stream and no read
beat is outstanding, or when an abort completes. The following table gives
when each status bit and count is set and cleared. A core reset or
``presetn`` that cuts a job short sets none of them (section 4.3). A core
reset that comes after a job has ended at the ports but before the APB side
has seen its end (up to 4 ``pclk`` cycles) either cuts the job short, with
no bit set, or lets the end be reported with all of the job's status and
counts.

=====================  ================================  ==============================
Bit or field           Set or loaded                     Cleared
=====================  ================================  ==============================
STATUS.BUSY            CTRL.START accepted               job end, core reset seen
STATUS.CORE_RESET      core in reset, and 32 ``clk``     core out of reset for 32
                       cycles after                      cycles, as synchronized
STATUS.ABORTED         job end, if CTRL.ABORT stopped    next CTRL.START accepted
                       the job
STATUS.AXI_ERROR       job end, if a beat of the job     next CTRL.START accepted
                       had SLVERR or DECERR
REFUSED, WINDOW        job end, counts of the job        ``presetn`` only
IRQ_STATUS.DONE        job end, aborted or not           write of 1
IRQ_STATUS.ERROR       job end with STATUS.AXI_ERROR     write of 1
=====================  ================================  ==============================

REFUSED and WINDOW saturate at 0xFFFF. While BUSY is high they still hold
the counts of the job before. After an abort they count only the part of the
job done before it, which is not defined. ``irq`` is high while any bit of
IRQ_STATUS & IRQ_ENABLE is set, and changes at the same ``pclk`` edge as
IRQ_STATUS or IRQ_ENABLE.

4 Behaviour at the ports
========================

4.1 Job flow
------------

Software writes the job registers, then CTRL.START. The configuration is
copied into the core as the job starts, so the job registers may be written
again as soon as BUSY falls. Output tiles are produced in raster order, tile
column fastest, and the rows of a tile in order, one stream transfer a row. A
job produces exactly ``16 * width in tiles * height in tiles`` transfers.

The stream follows the usual valid/ready rules. Once ``out_valid`` is high it
stays high with the same payload until ``out_ready`` is high at a rising edge.
The engine never waits for ``out_ready`` before asserting ``out_valid``.

4.2 Read master
---------------

Every burst reads whole 64-byte blocks, 4 beats each, from 1 to 8 adjacent
blocks of one block row, and never crosses a 4 KB boundary. ``m_axi_arlen``
is therefore 3, 7 up to 31, and its two low bits are tied to 1. The engine never reads a block twice while the
line that holds it stays in the cache, and it reads no block outside the
source plane. Bursts of one read epoch use one ID, so their data returns in
order. One address is offered at a time. Once ``m_axi_arvalid`` is high it
stays high with the same payload until ``m_axi_arready`` is high at a rising
edge, and this holds across either reset (section 4.3).

``m_axi_rready`` is high whenever the core is out of reset, which is every
cycle in normal operation. Beats are routed by their count within the burst.
``m_axi_rlast`` only marks the end of a burst for the count of outstanding
bursts, and ``m_axi_rid[3:1]`` is not checked. A beat is accepted and
dropped in each of the following cases:

- its epoch bit (``m_axi_rid[0]``) differs from the running job's epoch,
- it arrives when no burst of the running job is outstanding,
- it arrives in the stale window after a core reset (section 4.3).

A beat with ``rresp`` of SLVERR (2) or DECERR (3) is used as returned, the
same as an OKAY beat, and sets STATUS.AXI_ERROR. EXOKAY (1) is taken as OKAY.
The job continues in every case. A dropped beat never sets STATUS.AXI_ERROR,
whatever its response. Beats that arrive while CTRL.ABORT waits for them
belong to the job, and SLVERR or DECERR among them sets STATUS.AXI_ERROR.

The NoC must return every burst as ``m_axi_arlen`` + 1 beats with
``m_axi_rlast`` on the last, in order within an ID. An ``m_axi_rlast`` while
no burst is outstanding is ignored. A burst that returns any other number of
beats breaks the protocol, and what the engine then reads is not defined.
The blocks of each burst and the order of the bursts follow the tile plan of
the Conesus-DWP Specification, sections 3.1 and 3.4. The time from one
burst to the next is free.

4.3 Resets
----------

Each reset can be asserted alone. The following table gives what each does.

==========  ====================================================================
Reset       Effect
==========  ====================================================================
rst_n       Clears the whole core domain, aborts any job and invalidates the
            cache. While the core is in reset ``m_axi_rready`` and
            ``out_valid`` are low, ``m_axi_arvalid`` does not rise,
            STATUS.CORE_RESET is set, STATUS.BUSY is cleared, and CTRL.START,
            REFUSED and WINDOW complete with ``pslverr``. A job cut short this
            way sets no IRQ_STATUS bit. An address already offered stays
            offered until taken. Bursts still outstanding at the NoC are
            drained in the stale window after the core leaves reset.
presetn     Clears every register and raises an abort into the core. The core
            stops issuing bursts, finishes any stream transfer already offered,
            accepts and drops every outstanding beat and returns to idle. While
            the APB side is in reset, and for three ``pclk`` cycles after, so
            that the status synchronizers hold real samples, ``apb_pready`` is
            low and ``irq`` is low. BUSY reads 0 while the core drains, and no
            IRQ_STATUS or ABORTED bit is raised for the aborted job. A
            CTRL.START during the drain is accepted and the job runs once the
            drain ends. No job starts until software writes CTRL.START again.
Both        The power-on reset. It also clears the AR port stage and its count
            of outstanding bursts, which either reset alone leaves running.
==========  ====================================================================

Each reset port passes a two-stage synchronizer and then two more flops on
its own clock, so the internal reset both asserts and releases on a clock
edge. The following table gives the edges of each reset. E1 is the first
rising edge of ``clk`` after ``rst_n`` falls, and R1 the first rising edge at
which ``rst_n`` is sampled high. P1 and Q1 are the same edges of ``pclk`` for
``presetn``. An edge that falls within the setup time of the synchronizer
can move every later event by one cycle.

==================================================  =====  =====================================
Event                                               Edge   Note
==================================================  =====  =====================================
Last rise of ``m_axi_arvalid``                      E1     An address offered may be taken later
Last stream transfer and last beat used by the job  E2     Core works normally until then
``m_axi_rready``, ``out_valid`` low                 E2
Core registers take reset values                    E3     Core reset state set
Core leaves reset                                   R4     First normal edge is R5
``m_axi_rready`` high                               R5     First beat accepted at R6
Core reset state clear                              R36    32 cycles after R4
``apb_pready``, ``irq`` low                         P2
APB registers take reset values                     P3
APB side leaves reset                               Q4
``apb_pready`` high                                 Q7     First transfer completes at Q8
==================================================  =====  =====================================

The core reset state is read as STATUS.CORE_RESET through a two-stage
synchronizer on ``pclk``, so STATUS.CORE_RESET rises at the second or third
``pclk`` edge after E3, and BUSY falls one edge later. A job register write
before then is still judged against the old BUSY. The core holds its reset
state for 32 cycles after it leaves reset, so that even a one-cycle ``rst_n`` pulse is seen on the APB side,
which flips the read epoch when it sees the core leave reset.

The AR port stage keeps a count of the bursts it has offered whose last beat
(``m_axi_rlast``) has not yet been accepted. At most 16 bursts are
outstanding at a time, so the count runs from 0 to 16. A core reset opens a
stale window, which closes once the core is out of reset and the count is
zero. In the window no address is offered, and every beat accepted is
dropped. This holds for any number of core resets in a row. A job may be
started in the window, and its first burst is then offered when the window
closes.

The power-on reset is ``rst_n`` and ``presetn`` low together. It must be
asserted for at least 4 ``clk`` cycles with ``clk`` running, and only
together with the reset of the NoC, because it forgets every burst still
outstanding there. At any other time the two resets must not be low
together, and one must not fall within a ``clk`` period of the other rising,
or the overlap is taken as a power-on reset.

The read epoch is held in the ``pclk`` domain. It is 0 after ``presetn`` and
flips when the APB side sees the core reset state clear, which is before any
job can start. A core reset that clears while the APB side is in reset
therefore does not flip it. Neither reset alone can start a job.
A core reset during the start handshake cancels the start, and BUSY then
falls with no interrupt.

4.4 Abort
---------

CTRL.ABORT aborts a running job, and ``presetn`` does the same without raising
any status (section 4.3). The core stops planning tiles and issuing bursts (an
address already offered on ``m_axi_arvalid`` completes, since AXI does not
allow it to be withdrawn), lets a stream transfer already offered complete,
offers no further rows, waits until every outstanding beat has been accepted,
clears the cache and returns to idle. The abort takes effect within 6 ``clk``
cycles of the ``pclk`` edge that completes the CTRL.ABORT write, or of edge P2
of ``presetn``, and no new row or address is offered after that. After
CTRL.ABORT, STATUS.ABORTED is then set and IRQ_STATUS.DONE rises. Rows
produced before the abort are correct. The number of rows produced by an
aborted job is not defined.

4.5 Where requests meet
-----------------------

The following table gives the outcome wherever two requests can meet on one
register or resource.

===============================================  =============================
Case                                             Outcome
===============================================  =============================
CTRL.START and CTRL.ABORT in one write           ABORT alone
CTRL.ABORT before the core has taken the start   The job starts and is aborted at once, ABORTED is set and DONE rises
CTRL.ABORT while an abort is running             No further effect, no error
CTRL.ABORT and the job's natural end together    The job ends. ABORTED is clear if its last row had been transferred and its last beat accepted before the abort took effect (section 4.4), and set otherwise
IRQ_STATUS write 1 and a new event on one bit    The bit stays set
IRQ_ENABLE write and a new event in one cycle    ``irq`` follows both new values at that edge
Read of REFUSED or WINDOW while BUSY             The counts of the job before
Job register write in the cycle START is taken   Not possible, the write is one APB transfer
presetn during the start handshake               No job starts, or the started job is aborted
START while the core ends an abort, then presetn No job starts
rst_n during the start handshake                 No job starts
rst_n with ``m_axi_arvalid`` high                The address stays offered until taken, its beats are dropped
rst_n with bursts outstanding                    Their beats are dropped, no address until they complete
rst_n again before those bursts complete         As above, the window stays open
CTRL.START in the stale window                   The job starts, its first address waits for the window to close
rst_n and presetn low together                   Power-on reset, see section 4.3
A new address and a last beat in one cycle       Both counted, the count of outstanding bursts is unchanged
``m_axi_rlast`` with no burst outstanding        Ignored
SLVERR or DECERR on a dropped beat               The beat is dropped, STATUS.AXI_ERROR stays as it was
Two lookups of blocks in one cache set           Served in planning order
A fill and a block read in one cycle             The fill is written, the read waits a cycle
Stream stalled by ``out_ready``                  All pipelines hold, no row is lost or repeated
===============================================  =============================
