.. ============================================================================
.. synth_keep_registers.rst  Name-keeping synthesis, placed trial
.. ============================================================================

======================================
Name-keeping synthesis (variant h9)
======================================

The sign-off run of the release run's renamed copy failed its RTL
comparison on 2 outputs, 3,835 registers and 36 bank inputs, while the
equivalence check against the synthesized netlist passed. The comparison
pairs registers by name, and stock synthesis had left about 1,300 RTL
registers without a partner of the same name:

=======================================  ==========================================
Register                                 Synthesis step
=======================================  ==========================================
``m_axi_arlen[0]``, ``[1]``              flop without reset that only loads 1,
                                         tied off by ``opt_dff``
lane 1 ``tap_loaded``, ``blend_valid``   merged into lane 0's by ``opt_merge``
``u_coord`` ``previous_x``,              merged into ``base_x`` and ``base_y``;
``held_left``, ``held_right``            top bits cut by ``wreduce``
``u_tag_lookup.line_count``,             words renamed by ``opt_mem_widen``
``read_beats``, ``context_line``
``u_axi_read.queue_line``, ``pick_line``  read registers moved into the array by
                                         ``memory_dff``
=======================================  ==========================================

Every register that reads an unpaired one then fails, and where a renamed
word took another word's name the wrong registers were compared. Each step
is correct from reset, and the bench, the gate-level runs and the
equivalence check all pass.

``flow/synth.tcl`` runs the stock passes one by one with
``DWP_KEEP_REGISTERS=1``, without flop merging, tie-off, narrowing, state
machine recoding, array widening or read-register merging. Variant ``h9``
took it through synthesis and placement on 2 threads, with the flow of
commit 2a65f8d:

=================================  ================  ================
Figure                             Stock (release)   h9
=================================  ================  ================
Flops                              14,441            14,690
Flops without an RTL namesake      1,337             0
Synthesized cell area              17,853.5 um2      18,013.2 um2
Starting utilization               48.95%            49.40%
Placed WNS at SS                   -14.8 ps          -20.4 ps
Placed TNS at SS                   -43.0 ps          -149.7 ps
Placed hold at FF                  -11.7 ps          -12.8 ps
=================================  ================  ================

The early sign-off run on the placed database passed placement, exceptions,
constrained and sdc. The floorplan check failed on the starting utilization
(49.40% against 48% within one point), so the passes stay off in the flow
until the outline or the passes change. The RTL comparison itself was not
run on this variant, which has no layout, and the crossing entry of the
APB job registers names flops that the passes rename (``src_base*_reg``
becomes ``u_apb_regs.src_base_*_reg``), so ``signoff/dwp.toml`` must change
with them.
