.. ============================================================================
.. place_rtl6.rst       Placement after the third RTL fixes
.. ============================================================================

==========================================
Run rtl6: placement within 5% of the period
==========================================

Run rtl6 placed the RTL of commit 75f94ab, which took the five failing
classes of run rtl5 off the RTL (the projection's carry resolve over two
stages, the line list walk through a per-slot copy, the planner's product
kept in carry-save form, the lookup loop's line state read from flops for
both candidate sets, and the read address's base added a stage earlier).
The floorplan was the flow's second upright-bank arrangement (the east bank
pair flush with the east edge, the register file, coordinate unit, lanes and
output row in the channel between the pairs), taken from the work tree, on
4 threads. The outline was unchanged. The functional placement check gave::

    worst slack max -23.1
    worst slack min -12.8
    tns max -317.8
    Failing setup endpoints at slow by class: 39
    SLVT share: 0 of 88492 cells (0.0%)
    Placement checks passed in mode func.

The shift check passed with no failing setup endpoint (worst slack 738.0).
The following table gives the classes that still fail at SS.

==========================  =========  ========  ==============================================
Class                       Endpoints  Worst ps  Worst path
==========================  =========  ========  ==============================================
top to u_span_seq           12         -23.1     ``beat_index`` into the span targets' ``same`` flags
u_coord                     23         -15.6     ``choose_anchor`` into the tile origin sums
u_span_seq to top           1          -10.4     ``needed`` into ``query_set``
u_line_list                 3          -8.6      ``walk_column`` into ``walk_row``
==========================  =========  ========  ==============================================

The worst setup slack is within 2.5% of the period, inside the trial
netlist's target of about 5% (-47 ps). No cell is SLVT yet, because
placement repairs only design rules; the repair after the clock tree
swaps Vt on the failing paths. The hold misses are again the data banks'
write data pins.

The following table compares the placements.

=====================  ==============  ==============  ==============
Figure                 rtl4            rtl5            rtl6
=====================  ==============  ==============  ==============
Placed cells           89,485          85,310          88,492
Worst setup, SS        -307.9 ps       -139.0 ps       -23.1 ps
Total negative, SS     -               -2,412 ps       -318 ps
Failing endpoints      about 3,100     48              39
Worst hold, FF         -4.3 ps         -9.4 ps         -12.8 ps
SLVT share             1.1%            0.6%            0.0%
=====================  ==============  ==============  ==============

The run went through placement only. Its floorplan differs from that of
run rtl5, so the gain is not the RTL's alone.

Clock tree
==========

The tree of run rtl6 was built by the flow of commit abc6494 (hold margin
6 ps) on 4 threads in 30 minutes, with parasitics estimated from placement.
Timing repair after the tree gave::

    before repair   worst slack max -254.2   worst slack min -124.8
    after repair    worst slack max   -0.6   worst slack min    5.7
    tns max -1.0
    [INFO RSZ-0032] Inserted 11734 hold buffers.

``scripts/check_cells.py`` and ``scripts/check_clock_tree.py`` on the tree
printed::

    SLVT cells               812         0.79 %   limit 28.0 %
    hold buffers           11734        855.4 um2    6.05 %   limit under 8.0 %
    FAIL slow: clk skew 130.9 ps is over 47.2 ps (u_planner.u_corner_project.multiplier[5]_reg/CLK 442.5 to u_banks.bank_3.u_ram/clk 573.3)
    FAIL slow: clk insertion delay 573.3 ps at u_banks.bank_3.u_ram/clk is over 377.2 ps
    FAIL slow: AXI4 port sink bank_write_data[511]_reg/CLK lies +57.2 ps from the mean clk arrival, beyond 47.2 ps

Setup is met within a picosecond once the tree is in and Vt is swapped on
the failing paths, and the hold buffers stay under their cap. The skew of
131 ps is still nearly three times the project's budget, and the hold
buffers that it costs (6.05% of the cell area) leave little room for the
further hold repair that routed parasitics will bring, as run rtl5 showed.

Global route
============

Global route of the rtl6 tree ran on 8 threads with the incremental repair
and the antenna repair skipped, to judge the routing alone: 12 minutes of
pin access and 12 of routing (26 minutes for the stage, 3.1 GB). It ended
with no overflow::

    Total          5455771       1107011           20.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 817141 um

On global-route parasitics, with no repair, the design read::

    worst slack max -109.6
    worst slack min -40.8
    tns max -3588.9

Setup lost about 109 ps and hold about 47 ps against the figures after the
tree, which rested on the M5 wire model for the clock and on placement
estimates for the data nets. This is the repair that the global-route stage
must make before detailed routing, and run rtl5 showed that it does not
converge while the tree's skew stands at 130 ps. No detailed route was run.

The stage's own hook then stopped on ``report_worst_slack -corner``
(STA-0562, an option this OpenSTA does not have) before the database was
written. With the option dropped (commit b855221), the stage was
run again and wrote ``5_1_grt.odb`` in 25 minutes with the same
congestion report and slack.
