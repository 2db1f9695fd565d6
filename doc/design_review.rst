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
       time the APB side sees the core leave reset. Beats of an old epoch, or
       with no burst outstanding, are dropped (Interface, section 4.2).
       Finding R3 later added a count of outstanding bursts that a core
       reset alone keeps.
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

4 Third review
==============

A third review took the changed clock structure of ``clk`` (Physical
Design, sections 6.4 and 7) and the power grid with M8 pairs at 5.4 um
(section 5). Concrete cases were worked through both against the statement
of work and the architecture plan, and the figures were read from the
databases and logs of runs ``ct2``, ``hs2`` and ``ir1`` in short OpenROAD
sessions. No flow stage and no sign-off check was run for it. The following
gave no failing case: every one of the 126 gate copies takes the clock,
enable and test enable of its own gate, all 272 clock gates take their test
enable from ``scan_en`` without inversion, so every gate is open in shift
and ``test_mode`` plays no part in gating, only ``clk`` gates were copied
and the 16 ``pclk`` gates were left alone, the SRAM clock pins hang on
register leaves, the port registers lie within 22.8 ps of the mean arrival
against 47.2 ps, hold buffers take 2.89% of cell area, the 1.0 um spacing
of the M8 pairs meets the kit's LEF and DRC deck, and no signal layer lost
a track. Sign-off's equivalence, RTL comparison and scan checks have not
been run on a netlist with gate copies, and the new tree and the new scan
order have not yet been built together.

The grid change that followed (M8 and M9 straps 1.7 um wide every 5.4 um,
three M7 straps of each net over every tag array, and the drop check fed at
18 points of each net) was reviewed in the same way on the placed database
of run ``ir3``, in short OpenROAD sessions that repeat the drop check's
solve as that run does. The following gave no failing case. The 1.0 um gaps between 1.7 um straps meet
the technology LEF's spacing table and rules M8.S.8 and M9.S.8 of the DRC
deck, and no strap reaches M8's MAXWIDTH of 2.0 um or the 1.805 um width
that calls for two cuts. The tag grid's M7 to M8 vias keep 22 nm of M7
enclosure and 46 nm between cuts. No north pin lies over the tag column
(the nearest, ``m_axi_rvalid``, is at x = 166.4 um against the column's
halo from 169.8 to 186.4 um), the tag arrays' pins are on M4 at their west
edges, and the global route trial of ``ir3`` had no overflow with 0.37% of
M7 in use. Every feed point lies on an M9 strap of its own net, within
2.7 um of its lattice column, and the placed database carries 81 VDD and 82
VSS straps on M9 and 16 of each net on M8, as the integration notes give.
Neither the grid nor the feed has been through DRC or sign-off's drop check
on a routed database. The following table gives each case, its severity,
the fix or the reason for none and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - Fed at points 50 um apart on the M9 straps, as the plan judges the
       drop, the placed ``ir1`` grid gives 3.07% on VDD and 3.19% on VSS at
       tag array 0. The block alone is then over the 3% limit, which the
       statement of work shares between the levels, so nothing is left for
       the parent's own drop. The integration notes give the block the whole
       3% and ask the parent to feed every M9 strap instead.
     - Serious
     - Sign-off's drop check now feeds each net only at 18 points of a
       50 um lattice on its own M9 straps (``power.sources``). M8 and M9
       straps are 1.7 um wide every 5.4 um, the most metal the kit's rules
       allow at that pitch, and three M7 straps of each net cross every tag
       array and are tied to M8. The check's solver on the placed ``ir3``
       gives 2.07% on VDD and 2.41% on VSS, scaled for the cells added
       after placement. The integration notes design the block to 2.5% and
       leave 0.5% to the parent (but see T7).
     - Sign-off's drop check on the third release run
       (``runs/release_54dd3e4.rst``): 2.11% on VDD and 2.42% on VSS at the
       18 feed points, under 3% and under the 2.5% goal (T7). Still open:
       only one phase of the parent lattice is judged (T6).
   * - T2
     - On the global-route parasitics of ``ct2`` at SS the sinks arrive
       between 380.8 ps (``u_line_list.g_slot[5].valid_bits[4]_reg``) and
       441.5 ps (``bank_write_data[145]_reg``). Skew is 60.7 ps and
       insertion 441.5 ps against the budgets of 47.2 and 377.2 ps
       (Verification, section 7.4). With the M5 wire model the top tree
       alone spreads the gate level over 62 ps (347 to 409 ps), and 167 ps
       pass before its root buffer switches.
     - Serious
     - None made. With the leaf balancing gone and no delay added to early
       leaves, nothing in the flow corrects the spread of the top tree. The
       fast corner meets both budgets (45.4 and 306.1 ps). Run ``ta1``
       (``runs/clock_ss_54dd3e4.rst``) traced the spread on the third
       release run's tree to gate level cells that the tree builder hung
       one level high (about 45 ps early) and to clock gate copies slower
       than the group buffers beside them, and found ten cells and 142 ps
       of trunk between the port and the registers, so the insertion budget
       needs a shorter tree. Not yet changed in the flow.
     - ``scripts/check_clock_tree.py``, which fails on the global-routed
       ``ct2`` and on the third release run's tree (``ta1``)
   * - T3
     - Each SRAM clock buffer is placed at its macro's clock pin, and the
       clock drivers are sized there. The clock pins of ``bank_0`` and
       ``bank_3`` face the 4.3 um gap inside their pair, which is blocked
       for placement, so the detailed placement that follows moved both
       BUFx12 buffers about 22 um, past the partner bank. On the
       global-route parasitics of ``ct2`` the two pins read 64.3 and
       65.3 ps at SS, the only sinks over the 45 ps sizing target, and 58.3
       and 59.4 ps at TT against the 60 ps limit. The same measurement read
       the release's worst clock pin at 122.1 ps, where sign-off read
       135.1 ps.
     - Moderate
     - The clock drivers are sized again after the detailed placement
       that follows the tree's repair (``flow/post_cts.tcl``). On the tree
       database of ``ct2`` this resized two drivers and left the placement
       legal. In the third release run the tree stage resized three
       drivers before the repair and two more after its detailed
       placement.
     - Sign-off's clock slew check on the third release run: no clock pin
       over 60 ps at TT, the worst 33.8 ps at a register; the bank clock
       buffers stood 31.5 and 38.7 um from ``bank_0`` and ``bank_3``
   * - T4
     - The sizing of the clock drivers stops without a message when no
       driver over the target can grow. In ``ct2`` it printed a worst slew
       of 132.1 ps in both rounds, with no driver resized in the second.
       After the stage 80 pins of the tree still read over 45 ps at SS with
       the leaf wire model, the worst at BUFx24 inputs (125.5 ps). Among
       them ``u_span_seq.u_load_gate.u_icg_copy3`` hangs on a top tree net
       62.6 um from its BUFx24 driver, one level above the other gate level
       cells, and its clock pin reads 84.3 ps at TT on the global-route
       parasitics.
     - Minor
     - The sizing step now lists the clock pins left over its target
       (81 on ``ct2``'s tree database, all inputs of the tree's own cells).
       Sign-off's clock slew covers the clock pins of registers and macros,
       not those of clock gates and buffers, so the document's claim is
       limited to those pins. The pins of the top tree are not repaired.
     - The tree stage log of the third release run listed 81 pins over
       45 ps before the repair and 79 after it; the ten that it prints
       are inputs of the tree's own buffers (worst the trunk repeater at
       110.8 ps), and the rest were not read. Sign-off's clock slew passed there (worst 33.8 ps at
       TT). The top tree's pins stay unrepaired.
   * - T5
     - The integration notes let the parent cross the block on M8 between
       the straps. With pairs at 5.4 um the gaps between M8 straps are 1.0
       and 1.2 um, and a wire beside a 1.6 um strap needs 1.0 um of space on
       each side (M8.S.8 of the kit's rules), so no parent wire fits. At
       10.8 um every second gap was 6.6 um.
     - Minor
     - The integration notes now close M8 and M9 over the block to the
       parent (Integration Notes, section 3.3). With M9 also at 5.4 um,
       every gap on both layers is 1.0 um. The parent can then reach the
       interior feed points only from above M9, and the kit has only V9
       and the Pad layer there, which the notes do not name.
     - The views check on the third release run's abstract
       (``runs/views_54dd3e4.rst``): 16 M8 straps of each net and 81 VDD
       and 82 VSS straps on M9, as the notes' table gives.
   * - T6
     - The feed of the integration notes is one phase of the 50 um lattice,
       centred on the die, with rows at y = 21.305 and 71.305 um. A parent
       grid at the same pitch whose rows fall 25 um lower crosses the block
       in a single row at y = 46.305 um, 41 um south of tag array 0. Fed at
       the nine points of that row, on the same columns, the session that
       repeats the check's solve gives, on the placed ``ir3``, 4.12% on VDD and 3.06% on VSS at tag
       array 0, against 2.05% and 2.36% at the notes' points in the same
       session. With the columns also moved 25 um, it gives 4.18% and
       3.04%. Either way the block alone is over 3%.
     - Moderate
     - None made. The notes require the parent to feed at least at the
       listed points, which a regular 50 um grid does only if both copies
       of the block sit at that phase of it, and the notes' table reads as
       a pitch alone. The notes must state the phase as a placement rule for
       the parent, or the grid must meet its share at the worst phase.
     - Open. No check judges another phase of the lattice.
   * - T7
     - Section 6 of the integration notes says that the 3% limit is the
       block's share and that the parent's drop adds to it, and then that
       the block is designed to 2.5% and leaves 0.5% to the parent. Only
       the first reading is checked. Sign-off's drop check holds the block
       to the specification's 3%, and no check of the project holds it to
       2.5%. A routed grid at 2.9% on the notes' feed would pass the drop
       check and close its pending row, while it leaves the parent 0.1%
       and not 0.5%. The estimate of ``ir3`` is 2.41% on VSS, 0.09 points
       under the share, before the tree and the route.
     - Moderate
     - The notes' section 6 now states sign-off's 3% and the 2.5% design
       share apart, and the sign-off configuration holds ``ir_drop_pct``
       to 2.5% as a goal of its own, with a pending row until a routed run
       judges it.
     - Sign-off's goals check on the third release run: 2.42% against
       2.5%, passed
