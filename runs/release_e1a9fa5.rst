.. ============================================================================
.. release_e1a9fa5.rst  Release run from a clean clone
.. ============================================================================

=================================================
Release run: a clean clone through the whole flow
=================================================

A clean clone of commit e1a9fa5 (RTL of commit 75f94ab) was built with
``make views`` and then ``make signoff``, with an empty build folder and
``NUM_CORES`` at the flow's default of 8. Its global route had begun when
run rtl6's detailed route showed three quarters of its violations on M2
(``route_rtl6.rst``), so the run was stopped at that stage, the clone was
brought to commit 27818dd (the M2 and M3 global-route reductions), and
``make views NUM_CORES=12`` went on from the saved tree database. The clone
was later brought to commit 56b511f for the bench's power-on monitors,
which touch no flow file. Synthesis, floorplan, placement and the tree are
those of commit e1a9fa5.

Placement
=========

The placement check passed in both modes::

    worst slack max -14.8
    worst slack min -11.7
    tns max -43.0
    Failing setup endpoints at slow by class: 7
    SLVT share: 1 of 88816 cells (0.0%)
    Placement checks passed in mode func.

``scan_en`` is now buffered in placement, since the flow SDC leaves it free.
``scripts/check_floorplan.py`` passed on the placed database, and ``signoff
run --early`` passed its placement, exceptions, constrained and sdc checks
(59,809 timed endpoints).

Clock tree
==========

The tree stage with leaf balancing and repair took 39 minutes::

    Leaf balance clk before: 13966 registers on 984 leaves, arrival 478.4 to 585.0 ps (p1 481.4, p99 566.4)
    Leaf balance clk after: 1128 buffers added, arrival 541.9 to 647.7 ps (p1 543.1, p99 582.5)
    before repair   worst slack max -267.7   worst slack min -107.5
    after repair    worst slack max   -1.1   worst slack min   -1.7
    [INFO RSZ-0032] Inserted 11788 hold buffers.

The latest sinks are again the banks' clock pins, which this tree still
hangs on register leaves.

Global route
============

Pin access took 7.3 minutes and the route 3.8 minutes on 12 threads, with no
overflow and 830,784 um of wire. The following table gives the layer use
against run rtl6's.

=====  ===============  ===============
Layer  rtl6             Release
=====  ===============  ===============
M2     37.5%            45.6% of 55%
M3     29.2%            37.4% of 62%
M4     23.5%            30.5%
M5     5.4%             12.0%
M6     18.3%            22.8%
M7     0.4%             1.5%
=====  ===============  ===============

The bounded repair of ``flow/post_groute.tcl`` took 51 minutes::

    Global route figures before repair:
    worst slack max -78.9
    worst slack min -81.4
    tns max -7134.4
    [INFO RSZ-0046] Found 1974 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3188 hold buffers.
    Global route figures after repair:
    worst slack max 0.1
    worst slack min -61.1
    tns max 0.0

The hold pass stopped at its bound of 3% of the instances. Its worst
endpoint stayed at ``u_line_list.g_slot[4].valid_bits[21]_reg/SI``, a shift
path from ``u_span_seq.load_data[166]_reg``, whose clock arrives 53 ps
before the capturing register's at FF. ``scripts/check_cells.py`` on the
globally routed database printed::

    standard cells        107114      14523.9 um2
    SLVT cells              1879         1.75 %   limit 28.0 %
    hold buffers           14976       1091.8 um2    7.52 %   limit under 8.0 %

Detailed route
==============

The first pass took 37 minutes on 12 threads with a peak of 35 GB and left
27,163 violations (run rtl6: 36,527 in 88 minutes on 8). The second pass
took 52 minutes (peak 38 GB) and left 3,122, two fifths of them M2
end-of-line keep-outs. The next passes left 2,107, 34, 7, 1 and 0
violations. Detailed route took 2 hours 36 minutes in all (26 CPU hours,
peak 39 GB), and filler cells 30 s.

Final report
============

The stock final report, with each corner reading the extracted SPEF again
(``flow/post_final.tcl``), gave::

    max_delay/setup group clk
    u_span_seq.after_block_reg[1][9]_reg/D (SDFHx1_ASAP7_75t_L) 1378.1 1393.8  -15.7 (VIOLATED)
    min_delay/hold group clk
    u_coord.projected_x[19]_reg/SI (SDFHx1_ASAP7_75t_L)  394.2  351.8  -42.4 (VIOLATED)
    min_delay/hold group pclk
    apb_prdata[13]_reg/SI (SDFHx1_ASAP7_75t_L)  143.3  148.9    5.5 (MET)
    tns max -85.8

These are the flow's own figures, with its flow SDC, before the sign-off
run.

Gate-level runs
===============

``signoff run --only gatesim`` on the synthesized netlist of this run first
failed every run at 0.5 ns, where the stream sink took the netlist's random
``out_valid`` for an unexpected row before the power-on reset had acted.
With the sink and AR monitors held until the reset's entry edge (commit
56b511f), all twelve runs passed from three random starts and from all
ones.

Views
=====

``make views`` wrote ``dwp.gds``, ``dwp.lef``, ``dwp_slow.lib``,
``dwp_fast.lib``, ``dwp_slow.spef``, ``dwp_fast.spef``, ``dwp.v`` and
``dwp.sdc`` into ``build/views``, each corner in a session of its own. The
slow session read -15.7 ps setup and the fast one -36.1 ps hold.

Sign-off run
============

``make signoff`` ran the self-tests, ``signoff run signoff/dwp.toml``, the
floorplan check and the own checks, from 19:43 to 20:22. The sign-off run
ended::

    SIGNOFF FAIL dwp (not signed off): 9 passed; failed: placement, macros, grid, routing, antenna, drc, lvs, corners; open: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack, clocks, electrical, record

Each check listed as failed passed every item of its own and failed only on
the rule that a pending row under which nothing fails must be removed,
since the pending list still held the rows written before the first routed
database. Every check that reads the final netlist stopped in yosys::

    ERROR: Cannot add cell `\clkbal_clk13650' because a signal with the same name was already created

``insert_buffer`` had numbered the leaf balancing buffers and their nets
alike. The same clash left 1,123 nets without parasitics, so the run's
slack and the clock script's figures count those clock nets as ideal wires.
The clock and port figures that did not depend on them were::

    fail port_skew/func/SS/clk: 0.059033 ns (at most 0.04715), bank_write_data[511]_reg/CLK at 0.5516, mean 0.4926; 12 of 343 port registers over
    fail slew/func/TT: 122.08 ps (at most 60), u_span_seq.read_beats[1][27]_reg/CLK; 36 of 14447 pins over

The own checks passed the four-state reset simulation, the cell mix (1.75%
SLVT, 7.52% hold buffers), the outline, pin, macro and layer check and the
floorplan check. The clock script read 127.3 ps of skew at SS on the run's
SPEF (with the unread nets above) and the scan script could not compile the
netlist, for the same naming clash.

ECO copy
========

``flow/eco.tcl`` with ``DWP_ECO=0`` renamed the 1,128 balancing buffers on a
copy of ``5_route.odb`` (variant ``base-eco``), placed the filler cells
again and wrote ``6_1_fill.odb``, and the stock final report and GDS steps
finished it (14 minutes in all). ``signoff run signoff/dwp.toml -D
variant=base-eco`` then read the final netlist, passed equivalence,
structure, crossings and parasitics, and gave::

    fail setup/func/SS: -0.012045 ns (at least 0), u_tag_lookup.s2_bx[0]_reg/QN to u_tag_lookup.s3_line_free[1]_reg/D; 7 of 29653 endpoints miss
    fail hold/func/FF: -0.061798 ns (at least 0), u_span_seq.load_data[166]_reg/QN to u_line_list.g_slot[4].valid_bits[21]_reg/SI; 525 of 29653 endpoints miss, by 6.547 ns in all
    fail slew/func/SS: 42 pins over; worst _116893_/A2 0.5119 ns (at most 0.32)
    fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 296.394 4.437 um, ...

Its other misses were::

    fail drop/VDD: 3.3929 % (at most 3), 23.7 mV at u_tag_lookup.tag_0.u_ram (178.067, 87.552)
    fail drop/VSS: 4.6596 % (at most 3), 32.6 mV at u_tag_lookup.tag_0.u_ram (178.067, 87.168)
    fail outputs: 2 of 256 outputs differ from the RTL: m_axi_arlen[0], m_axi_arlen[1]
    fail registers: 3835 of 13429 registers' next states differ from the RTL
    fail port_skew/func/SS/clk: 0.051858 ns (at most 0.04715), bank_write_data[511]_reg/CLK at 0.552, mean 0.5001; 12 of 343 port registers over
    fail slew/func/TT: 158.81 ps (at most 60), u_span_seq.context_line[0][27]_reg/CLK; 148 of 14447 pins over

Its routing check reported 885 M2, 6,042 M3 and 2,277 M4 corner-spacing
markers, and 13 of its 18 items failed, where the release run's routing
check passed every item. Its DRC also reported 30,454 V1 enclosure, 1,760
M3 and 310 M2 corner spacing markers that the release run's GDS did not
have. The run ended::

    SIGNOFF FAIL dwp (not signed off): 14 passed; failed: gatesim, equiv, structure, crossings, routing, power, drc, lvs, parasitics; open: rtl, ir, slack, clocks, electrical, record

where gatesim, equiv, structure, crossings, power and parasitics failed
only on pending rows written before their results were known. Together with the
18 missing M2 shapes this shows that the copy's database step changed the
routing, although it was meant to rename cells and place filler cells only.
It was not traced in this session, so the copy's layout figures stand for
the copy alone, and the ECO stage is not fit for use until it is.
The RTL comparison fails while the formal equivalence check passes on the
same netlist, which was not traced either. Gate-level runs on the final
netlist, power, structure, crossings and parasitics passed.

``make own-checks`` on the copy passed the reset, cell-mix and layout
checks and the scan shift simulation of the final netlist::

    PASS: scan chains of 1994, 1993, 1994, 1993, 1994, 1993, 1993, 487 flops shift from scan_in to scan_out

The clock script read::

    slow  clk   sinks  13966 (8 macro)   insertion   431.5 to   571.5 ps, mean   467.4   skew  139.9 ps (limit 47.2)
    FAIL slow: AXI4 port sink bank_write_data[511]_reg/CLK lies +49.6 ps from the mean clk arrival, beyond 47.2 ps

so on extracted parasitics the leaf balancing, tuned with the M5 wire
model, leaves 140 ps between the earliest and latest registers at SS: the
routed clock wires do not follow that model.
