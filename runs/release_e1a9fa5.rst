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
