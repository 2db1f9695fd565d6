.. ============================================================================
.. place_rtl2.rst       Placement and global route of the two-lane RTL
.. ============================================================================

=================================================
Run rtl2: placement and global route, two lanes
=================================================

The first placement of the two-lane RTL was made to judge the floorplan and
the RTL's pipelining at 943 ps before any further work. The flow ran
``make -C flow place`` and ``groute`` on the RTL of the two-lane commit, at
SS with 5% OCV, 28 ps of setup uncertainty, scan flops, clock gates and ideal
clocks. The placement check passed in both modes::

    worst slack max -550.8
    worst slack min -10.9
    SLVT share: 3208 of 112133 cells (2.9%)
    Placement checks passed in mode func.

The worst endpoints fall into the classes below, named by the units at the
two ends of each path.

==========================  =========  ========  =====================================
Class                       Endpoints  Worst ps  Cause
==========================  =========  ========  =====================================
u_axi_read to u_patch_rf    2,052      -550.8    beat line read through the burst table
top to u_span_seq           80         -489.7    line list query into the filling flags
u_axi_read to u_span_seq    445        -479.0    as the first
u_span_seq to u_job_ctrl    1          -216.8    window pulse after the clip
u_coord to u_coord          288        -209.2    projection product stage
lanes                       34         -205.1    first blend stage
u_planner to u_planner      334        -195.0    corner walk adder
u_axi_read to u_banks       36         -190.3    as the first
u_coord to top              124        -176.2    step adder into the span register
u_line_list                 519        -55.5     retirement walk decode
==========================  =========  ========  =====================================

The same classes fail on the synthesized netlist with gate delays alone, so
they are the RTL's and placement cannot close them. Global route had no
overflow (826,090 um of wire, M2 at 35.6%), but the router's pin access found
no access point on the turned banks' pins (DRT-0073). The bank's M4
obstruction covers the whole macro, so a via onto a 0.024 um pin cannot be
enclosed, and a bank can only be reached with its pins on a vertical edge.

The fixes that followed were made in the RTL, each without a latency change
and each passing the whole testbench: the read master's beat line now comes
from a register, the planner's projection became one time-shared multiplier
(the corner walk adder is gone), and the projection, coordinate and lane
stages were rebalanced with carry-save products and Kogge-Stone adders (unit
timing from -330 to +132 ps). The line list query into the span sequencer
and the window pulse were not changed. The bank orientation is open.

==========================  ==============  ==============================
Figure                      rtl2            After the RTL fixes
==========================  ==============  ==============================
Worst setup slack, SS       -550.8 ps       not yet placed
Worst hold slack, FF        -10.9 ps        not yet placed
Global route overflow       0               not yet placed
Bank pin access             none (R90)      open
==========================  ==============  ==============================
