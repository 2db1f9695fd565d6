.. ============================================================================
.. runs.rst             Table of the runs that decided something
.. ============================================================================

==============
Run table
==============

The following table lists every run that decided something, in order. Slack
is at the SS corner in ps, area is standard-cell area in um2. A dash means
that the stage was not reached or the figure does not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Model, sustained rate
     - cycle model
     - -
     - -
     - -
     - -
     - -
     - -
     - ``model_sustained.rst``
   * - First synthesis, 4 and 2 lanes
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 108,873 and 81,875 cells
     - ``synth_first.rst``
   * - rtl1, four lanes
     - global route
     - -773.5
     - -
     - -2.0
     - 0
     - -
     - 123,240 cells
     - Physical Design, section 9
   * - rtl2, two lanes
     - global route
     - -550.8
     - -1,287.7 ns
     - -10.9
     - 0
     - -
     - 112,133 cells
     - ``place_rtl2.rst``
   * - rtl2b, planner cut (commit cb02cb2)
     - global route
     - -558.0
     - -1,012 ns
     - -11.2
     - 0
     - -
     - 96,757 cells
     - Physical Design, section 9
   * - rtl3, after the RTL fixes
     - placement
     - -393.3
     - -
     - -6.0
     - -
     - -
     - 89,197 cells
     - ``place_rtl3.rst``
   * - rtl4, derived outline, CI clone
     - placement
     - -307.9
     - -
     - -4.3
     - -
     - -
     - 89,485 cells
     - ``place_rtl4.rst``
   * - upright1, first upright banks (RTL of commit 17295fd)
     - global route (stopped in hold repair)
     - -263.7 placed, -189.9 after the tree
     - -52.1 ns after the tree
     - 3.4 after the tree
     - 3, then 0
     - -
     - 12,983 hold buffers (6.72%)
     - ``route_upright1.rst``
   * - upright2, units in the channel (RTL of commit 17295fd)
     - global route (no repair)
     - -334.7 placed, -168.3 after the tree
     - -37.2 ns after the tree
     - -1.1 after the tree
     - 0
     - -
     - 9,411 hold buffers (4.97%)
     - ``route_upright2.rst``
   * - rtl5, upright banks, second RTL fixes
     - global route (stopped in hold repair)
     - -139.0 placed, -35.5 routed
     - -2,412
     - -9.4 placed, -105.5 routed
     - 0
     - -
     - 85,310 cells
     - ``place_rtl5.rst``
   * - rtl6, third RTL fixes
     - global route (no repair)
     - -23.1 placed, -0.6 after the tree, -109.6 routed
     - -318 placed, -1.0 after the tree, -3,589 routed
     - -12.8 placed, 5.7 after the tree, -40.8 routed
     - 0
     - -
     - 88,492 cells placed; 11,734 hold buffers (6.05%)
     - ``place_rtl6.rst``
   * - rtl6, first detailed route
     - detailed route, first pass (stopped)
     - -109.6 routed globally
     - -3,589 routed globally
     - -40.8 routed globally
     - 0
     - 36,527 after the first pass
     - 88,492 cells placed
     - ``route_rtl6.rst``
   * - rtl6b, balanced tree on rtl6's placement
     - global route (stopped in repair)
     - -1.1 after the tree, -300.1 routed
     - -4.6 after the tree, -10,958 routed
     - 0.5 after the tree, -16.7 routed
     - -
     - -
     - 13,207 hold buffers (6.65%)
     - ``route_rtl6.rst``
   * - release, clean clone of e1a9fa5
     - sign-off (of the renamed copy)
     - -14.8 placed, 0.1 routed globally, -12.0 signed off
     - -43 placed, 0.0 routed globally, -32.7 signed off
     - -11.7 placed, -61.1 routed globally, -61.8 signed off at FF
     - 0
     - 0 after eight passes
     - 107,114 cells; 14,976 hold buffers (7.52%)
     - ``release_e1a9fa5.rst``
   * - ECO on e1a9fa5's routed database
     - detailed route (stopped, DRT-1231)
     - +2.7 after repair, on sign-off's SPEF
     - -
     - +6.0 after repair, on sign-off's SPEF
     - -
     - -
     - 409 hold buffers added
     - ``eco_e1a9fa5.rst``
   * - h9, name-keeping synthesis
     - placement
     - -20.4
     - -149.7
     - -12.8
     - -
     - -
     - 93,891 cells synthesized
     - ``synth_keep_registers.rst``
   * - release 2, one make signoff from a clean clone of 6190ef9
     - sign-off
     - -14.8 placed, -10.5 routed globally, -23.5 signed off
     - -43 placed, -11.1 routed globally, -113.2 signed off
     - -11.7 placed, -22.2 routed globally, -26.4 signed off at FF
     - 0
     - 0 after seven passes
     - 103,758 cells; 11,605 hold buffers (5.92%)
     - ``release_6190ef9.rst``
   * - ct2, designed clock tree on release 2's placement
     - global route
     - -0.2 routed globally
     - -
     - -4.3 routed globally
     - 0
     - -
     - 5,430 hold buffers (2.89%); skew 60.7 ps, insertion 441.5 ps at SS
     - ``clock_tree.rst``
   * - hs2, scan order by clock leaf and slew margin, release 2's tree
     - global route
     - -2.3 routed globally
     - -
     - -14.5 routed globally
     - 0
     - -
     - 4,092 hold buffers (2.17%); no pin over 256 ps at SS
     - ``hold_slew.rst``
   * - ir1, M8 pairs every 5.4 um
     - placement
     - -14.8
     - -43.0
     - -11.7
     - -
     - -
     - static drop 1.58% VDD, 1.42% VSS (own solve, every M9 strap fed)
     - ``ir_grid.rst``
   * - rc1, RTL comparison fixes kept
     - placement
     - -28.5
     - -318.1
     - -12.5
     - -
     - -
     - utilization 48.88%; rtl check 1,003 registers differ
     - ``rtl_compare.rst``
   * - rc2, rc1 with more registers kept (not kept)
     - placement
     - -70.7
     - -8,446
     - -12.8
     - -
     - -
     - utilization 49.05% (floorplan check fails); 11 registers differ
     - ``rtl_compare.rst``
   * - vw1, views of release 2 read back
     - views
     - -
     - -
     - -
     - -
     - -
     - views check passes once the clock gates are read as sign-off reads them
     - ``views_6190ef9.rst``
   * - CI on 4 shared CPUs, before and after
     - placement
     - -
     - -
     - -
     - -
     - -
     - 4,427 s and 2,659 s
     - ``ci_time.rst``
   * - c1, tree, scan order, slew margin and M8 grid together
     - global route
     - +0.1 routed globally
     - 0.0
     - -3.9 routed globally
     - 0
     - -
     - 2,226 hold buffers; skew 63.5 ps, insertion 437.2 ps at SS
     - ``combined_c1.rst``
   * - e4, timing ECO on release 2's routed database
     - detailed route (second pass, stopped for memory)
     - +5.6 after repair, on sign-off's SPEF
     - 0
     - +6.0 after repair, on sign-off's SPEF
     - -
     - 15,772 after the first pass
     - 1,229 hold buffers added
     - ``eco_6190ef9.rst``
   * - CI, clean clone of 54dd3e4 on 3 cores beside the release run
     - placement
     - -20.0
     - -186.0
     - -13.2
     - -
     - -
     - 1,901 s
     - ``ci_time.rst``
   * - rc4, synthesis without read registers merged into arrays
     - placement
     - -24.2
     - -729.6
     - -13.1
     - -
     - -
     - 17,776 um2; 842 registers differ in the RTL comparison
     - ``rtl_compare.rst``
   * - ta1, clock tree of release 3 at SS, upper tree on M4+ and on M6+
     - tree, global-route parasitics
     - -
     - -
     - -
     - -
     - -
     - skew 83.2 and 102.7 ps, insertion 429.3 and 430.0 ps at SS
     - ``clock_ss_54dd3e4.rst``
   * - Release 3, make signoff from a clean clone of 54dd3e4
     - sign-off
     - -18.9 (4 endpoints)
     - -0.035
     - -11.3 at FF (125 endpoints)
     - 0
     - 0 after seven passes; DRC and LVS passed
     - 13,455.7 um2 standard cells, 2,453 hold buffers; drop 2.11% and 2.42%
     - ``release_54dd3e4.rst``
   * - ECO on release 3's routed database, with sign-off's SPEF
     - detailed route, sign-off slack check
     - +1.0 at sign-off
     - 0
     - +1.2 at FF at sign-off
     - -
     - 0 after five passes
     - 1 Vt swap, 134 hold buffers
     - ``eco_54dd3e4.rst``
   * - Bench case, ``rst_n`` 10 to 50 cycles after a job's end
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - fails on the RTL of 3136e7c, passes on 737b7d4; bench 19.75 s
     - ``reset_after_end.rst``
   * - CI of 737b7d4, ``scan_en`` timed in shift against both clocks
     - placement, early sign-off
     - -65.8
     - -3,063.4
     - -12.4
     - -
     - -
     - early run failed constrained (crossings in shift); utilization 49.05%
     - ``scan_enable.rst``
   * - Release of 1d58142, one clock in shift, stopped after the tree
     - clock tree
     - -49.6 placed, +0.3 after the tree
     - -379.3 placed
     - -1.7 after the tree
     - -
     - -
     - 3,014 hold buffers at the tree
     - ``scan_enable.rst``
   * - Synthesis of three forms of the status mend
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 17,860.7, 17,901.6 and 17,856.6 um2 against 17,894.3
     - ``reset_after_end.rst``
   * - Release of 68798e1, stopped in the clock tree stage
     - placement
     - -26.7 (func), -370.5 (shift, ``scan_en``)
     - -950.6 (func)
     - -12.6
     - -
     - -
     - ``scan_en`` buffered as a 45-buffer chain
     - ``scan_enable.rst``
   * - ``repair_timing`` on that placement with ``scan_en`` timed in the flow
     - placement
     - +0.4
     - 0
     - -
     - -
     - -
     - 801 endpoints closed in 23 s, 19 cells resized
     - ``scan_enable.rst``
   * - Release 4, make signoff from a clean clone of 6796821, ECO included
     - sign-off of the ECO copy
     - +1.9 (func); +836.1 (shift)
     - 0 (func)
     - +2.1 at FF (func); -221.8 at SS (shift, 395 endpoints)
     - 0
     - 0 after seven passes, ECO route 0 after four; DRC and LVS passed
     - 13,473.7 um2 standard cells, 2,613 hold buffers; drop 2.08% and 2.41%
     - ``release_6796821.rst``
   * - CI of 68798e1 and 6796821
     - placement, early sign-off
     - -
     - -
     - -
     - -
     - -
     - 956 s and 1,031 s
     - ``ci_time.rst``
   * - Sign-off again on release 4's ECO copy, reset entries in both modes
     - sign-off
     - +1.9 (func)
     - 0 (func)
     - -221.8 at SS (shift)
     - -
     - -
     - SIGNOFF OPEN: open rtl, slack, record
     - ``signoff_rerun_6796821.rst``
   * - Probe: BUFx4 chain before the ``pclk`` tree on release 4's tree database
     - clock tree, placement parasitics
     - -
     - -
     - shift hold -339.7 at SS without, -71.0 at SS and -127.9 at FF with 12
     - -
     - -
     - not in the flow
     - ``scan_enable.rst``
   * - CI of 607fcba, all cores, empty environment
     - placement, early sign-off
     - -
     - -
     - -
     - -
     - -
     - 1,038 s
     - ``ci_time.rst``
   * - Bench with the START withdrawn by ``presetn``, present RTL and a one-line change of the start request's reset
     - bench
     - -
     - -
     - -
     - -
     - -
     - present RTL 12 of 12 runs; changed RTL fails ``apb_reset``
     - ``presetn_start.rst``
   * - Release 5, make signoff of 622521b (grid vias), ECO restarted after a kill
     - sign-off of the ECO copy
     - +1.9 (func); +836.1 (shift)
     - 0 (func)
     - +2.1 at FF (func); -221.8 at SS (shift)
     - 0
     - DRC, LVS passed; own GDS check: all cuts pass, 3,292 M3 short-edge gaps reported
     - SIGNOFF OPEN: open rtl, slack, record
     - ``release_622521b.rst``, ``gds_rules_622521b.rst``
