.. ============================================================================
.. synth_first.rst      First synthesis, cell count and lane choice
.. ============================================================================

=====================================
Run: first synthesis and lane count
=====================================

The plan's budget was an estimate of about 57,000 cells at four lanes, and
the lane count was to be set by the first synthesis to whichever of four and
two comes nearest 50,000 cells. The whole RTL was synthesized with Yosys
(``read_slang``, ``synth``, ``abc -D 943`` on the LVT SS libraries, hierarchy
kept) at ``LANES`` = 4 and again with ``-G LANES=2``, on the RTL of the same
hour. The following table gives the count by unit.

==================  =========  =========  =========
Unit                4 lanes    2 lanes    Plan
==================  =========  =========  =========
dwp_planner         17,324     15,346     5,000
dwp_coord           16,348     14,291     11,000
dwp_patch_rf        26,907     7,938      14,500
dwp_span_seq        12,829     11,436     2,000
dwp_line_list       11,541     11,565     2,500
dwp_tag_lookup      11,322     11,225     7,000
dwp_lane (all)      4,796      2,196      6,000
dwp_axi_read        3,047      3,028      2,000
dwp_apb_regs        1,788      1,788      1,500
dwp_job_ctrl        1,143      1,143      1,500
dwp_out_row         1,136      1,164      1,000
dwp_fill            520        520        2,500
Total               108,873    81,875     57,000
==================  =========  =========  =========

The planner and coordinate rows include their own projection unit (about
11,000 cells each). Flops were 14,332 at four lanes.

Two lanes were chosen, being the nearer to 50,000. The patch register file's
read ports and the lanes halve, and the register file falls from 26,907 to
7,938 cells. The peak rate becomes 128 cycles a tile and the sustained limit
160, which the model and the bench meet (129.4 cycles, 258.9 lane-cycles).
The count stays above the estimate. The locked ``cells`` figure of 100,000
admits 150,000 in the size check, so the design is within it, but the
estimate was low by about a half, mostly in the projection units, the line
list and the span sequencer, whose multiplexers and flops the plan
undercounted. The planner's projection was then made time-shared, since it
needs only four projections a tile (see the run table).
