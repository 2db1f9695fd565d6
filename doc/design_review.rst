.. ============================================================================
.. design_review.rst    Review findings of the architecture plan
.. ============================================================================

==============================
Conesus-DWP Design Review
==============================

1 Scope
=======

The architecture plan was reviewed against the statement of work before any
design work began. The review worked concrete cases through the plan in three
passes: ordinary operation, limits and errors and mode changes, and the
budgets. Each finding below was shown with a failing case. The plan was then
fixed, and the Conesus-DWP Specification carries the fixes.

2 Findings
==========

The following table lists each finding, its severity, the fix taken (or the
reason for none) and the test or run that covers it. Testbench runs are named
by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - At 15 degrees and scale 1.0 a block that replaces one still read by
       the span before could not be loaded until that span had read, so it
       arrived two or three cycles late. Counted over 30 tiles, 76 to 83
       cycles a tile, over the 80 allowed.
     - Serious
     - A load issues as soon as the line list allows, and only its write
       into the slot is held while a span queued ahead still needs the old
       block (Specification, section 3.5).
     - Reference model cycle count of both rules (run record
       ``runs/model_sustained.rst``), testbench run ``workload``
   * - O2
     - Each tile drained the span pipeline before the next began, so every
       tile took at least 73 cycles and the 64-cycle peak was out of reach.
     - Serious
     - The coordinate unit and the sequencer take the next tile once the
       current tile's last span is issued. Retirement stays at the lane
       output (Specification, section 3.1).
     - Testbench run ``peak``
   * - O3
     - A rotated edge tile has taps above the image, in a block row outside
       its clipped box, which is never looked up, so the span waited for
       ever.
     - Moderate
     - A tap whose block lies outside the box takes the border value and
       needs no block (Specification, section 2.5).
     - Testbench run ``border``
   * - L1
     - After a core reset with a burst half returned, the next job's burst
       took the old burst's remaining beats.
     - Serious
     - Every burst carries a read epoch in ``m_axi_arid[0]``, flipped each
       time the core leaves reset. Beats of an old epoch, or with no burst
       outstanding, are dropped (Interface, section 4.2). Finding R3 later
       added a count of outstanding bursts that a core reset alone keeps.
     - Testbench run ``core_reset``
   * - L2
     - A toggle-based start gave a phantom job after either reset alone.
     - Serious
     - The start is a four-phase request and acknowledge. The core takes a
       request only after seeing it low since its reset, and the APB side
       drops it when it sees the core in reset (Specification, section 4.2).
     - Testbench runs ``core_reset`` and ``apb_reset``
   * - L3
     - At scale 2.5 a span's taps lay in six blocks, more than the window
       holds, and busy stayed set.
     - Serious
     - The planner refuses a tile whose corner-to-corner step on the top or
       bottom edge exceeds 1120/32 pixels, and the window rule writes any
       remaining such span with the border value (Specification, sections
       2.4 and 2.6).
     - Testbench run ``errors``
   * - L4
     - A tag write in stage 3 met the tag read of a younger lookup on the
       single port, and a lookup of the block just evicted hit the wrong way.
     - Serious
     - Stage 3 forwards to both younger lookups, and each tag write stalls
       the next read one cycle (Specification, section 3.3).
     - Lookup pipeline model (Protocol models), testbench run ``cache``
   * - L5
     - A padded block retired while its burst was paused. The next job start
       invalidated the cache, and the late beats landed in a reallocated
       line.
     - Serious
     - A filling line is never allocated or invalidated, a job ends only
       when no beat is outstanding, and the project's bank model overwrites
       on a write (Specification, section 3.2).
     - Line protocol model (Protocol models), testbench run ``cache``
   * - B1
     - The ``cells`` figure of the limits file reads as a ceiling, and would
       stop only a netlist of over 150,000 cells.
     - Moderate
     - None to the value. It is set at twice the estimate on purpose, and
       the design is held to its estimate by the lane count.
     - First synthesis cell count (``runs/synth_first.rst``)
   * - B2
     - With every flop a scan flop, the plan's area left 0.068 um2 for each
       logic cell, below any two-input gate.
     - Moderate
     - Flops are counted as SDFHx1 and logic at 0.10 um2 a cell, about
       30,500 um2 of core until the first synthesis sets it.
     - First synthesis area and the derived outline (Physical design)
   * - B3
     - The coordinate unit, the planner and the tag unit were about 9,000
       cells short.
     - Moderate
     - The budget is about 57,000 cells at four lanes, and the first
       synthesis chooses four or two lanes.
     - First synthesis cell count by unit
   * - B4
     - With free slot choice each half row port chose among 32 rows, about
       21,500 cells of multiplexers.
     - Moderate
     - A block always goes into the slot named by the low bits of its block
       column and row, so each half is one 16:1 choice.
     - First synthesis cell count of ``dwp_patch_rf``

3 Second review
===============

A second review of the plan, also by reading, raised six more cases after
the RTL and the first placement existed. Each was run against the design as
it then stood. The following table gives each case, the outcome and the test
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The last group of a row has no end anchor and steps on from the group
       before it. With u = 10.6 + 2x/(1 + 0.004x) pixel 15 steps to 39.03
       against an exact 38.90, so its right tap lies one pixel beyond the
       corner projection, and a box padded for the neighbour alone would
       leave that block unplanned and the span waiting.
     - Serious for the plan
     - Already handled. The box is padded by two pixels below and three
       above the corner projections, which plans block column 5 in this
       case, and any tap whose block lies outside the box takes the border
       value without waiting (Specification, sections 2.3 and 2.5). In the
       reference model no stepped tap of 2,810 served tiles under 300 random
       perspective homographies fell outside its box. Both tests fail when
       the padding is cut to the neighbour alone.
     - Reference model tests ``test_box_cover.py``, testbench runs
       ``border`` and ``vectors``
   * - R2
     - Every bank was turned by 90 degrees to lie along the long axis. The
       process has one gate direction, so a turned macro cannot be made,
       and only the abstract views let placement pass.
     - Serious
     - Banks stand upright (R0 or MY only), across the height of the core,
       which the synthesized size made 88.3 um against the bank's 84 um.
       The floorplan check fails on any macro turned by 90 or 270 degrees
       (Physical design, section on macros).
     - Floorplan check in CI, placement and routing runs
   * - R3
     - A second core reset flips the one-bit epoch back while a burst from
       before the first is still outstanding. A new job's burst then takes
       the old burst's beats, and every later burst is offset.
     - Serious
     - The AR port stage counts bursts from their address to their last
       beat, and only the power-on reset clears the count. A core reset
       opens a stale window in which no address is offered and every beat
       is dropped, until the count is zero (Interface, section 4.3).
     - Testbench run ``core_reset`` (two resets with a burst held back)
   * - R4
     - A core reset within the two or three ``pclk`` cycles in which the
       start acknowledge crosses could leave the request high, and the core
       would take it as a new start after the reset.
     - Serious for the plan
     - Already handled. The core takes a request only after it has seen it
       low since its reset, and the APB side drops the request when it sees
       the core in reset (finding L2). No change.
     - Testbench run ``core_reset`` (reset swept over the handshake)
   * - R5
     - The reset synchronizer's output falls between clock edges and
       reaches about 10,000 synchronous-reset flops, so some can see the
       assertion a cycle before others (an address cleared while
       ``m_axi_arvalid`` stays high), and timing has no launch edge for it.
     - Serious
     - Two plain flops follow each reset synchronizer, so every internal
       reset asserts and releases on a clock edge and its tree is timed
       as an ordinary path (Specification, section 4.2).
     - The bench's check that every port changes only on its clock edge,
       in every run, with resets between edges in ``core_reset`` and
       ``apb_reset``, and setup and hold of the reset trees in the
       sign-off run
   * - R6
     - A core reset dropped ``m_axi_arvalid`` before ``m_axi_arready``,
       which AXI does not allow. A bridge that had begun the request would
       hold a burst that was never issued.
     - Serious
     - The AR port stage keeps an offered address, with its payload, until
       it is taken, across a core reset, and counts its burst as stale
       (Interface, section 4.2).
     - Testbench run ``core_reset`` and the responder's check that
       ``m_axi_arvalid`` never falls without a handshake, in every run
