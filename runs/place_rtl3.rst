.. ============================================================================
.. place_rtl3.rst       Placement after the first RTL timing fixes
.. ============================================================================

=========================================
Run rtl3: placement after the RTL fixes
=========================================

The RTL fixes that followed run rtl2 (beat line from a register, time-shared
corner projection, carry-save and Kogge-Stone arithmetic) were placed to see
what they gained. The run was a clean clone of commit 61b4d05 taken through
``make check`` up to the placement checks, on the outline of run rtl2. Its
starting utilization was 43.6%, because the smaller planner lowered the cell
area. Commit d999b85 then carried an outline derived from the synthesis
of commit cb02cb2 (18,936 um2 of cells and macros), which is 47.4% for this
RTL. The
functional placement check passed::

    worst slack max -393.3
    worst slack min -6.0
    SLVT share: 993 of 89197 cells (1.1%)
    Placement checks passed in mode func.

The following table gives the path classes that remain.

==========================  =========  ========  =======================================
Class                       Endpoints  Worst ps  Cause
==========================  =========  ========  =======================================
top to u_span_seq           530        -393.3    line list query into the filling flags
top to u_patch_rf           2,052      -372.6    epoch compare in the fill-done strobe
top to u_banks              19         -170.6    the same strobe into the bank address
u_coord to u_coord          94         -102.8    last add of the projection
u_span_seq to u_job_ctrl    1          -70.5     window pulse after the clip
reset to configuration      55         -64.5     synchronized reset fan-out
u_line_list                 407        -38.1     retirement walk decode
==========================  =========  ========  =======================================

The following table compares the two runs.

=====================  ==============  ==============
Figure                 rtl2            rtl3
=====================  ==============  ==============
Placed cells           112,133         89,197
Worst setup, SS        -550.8 ps       -393.3 ps
Worst hold, FF         -10.9 ps        -6.0 ps
SLVT share             2.9%            1.1%
=====================  ==============  ==============

Next fixes, in order: register the line list query before the filling-flag
choice in the span sequencer (load path one cycle longer, fill latency
unchanged because a waited-for block is forwarded), move the epoch compare
into the read master's input register (the epoch only changes at a job start,
when no burst is outstanding), and end the projection's last stage earlier.
The shift check of this run was not completed, and global route was not run.
