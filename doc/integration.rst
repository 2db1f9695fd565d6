.. ============================================================================
.. integration.rst      Notes for integrating dwp into the SoC
.. ============================================================================

================================
Conesus-DWP Integration Notes
================================

1 Block
=======

``dwp`` is one flat hard block with two clocks, ``clk`` at 943 ps and
``pclk`` at 10 ns, asynchronous to each other. The SoC holds two copies, one
for each ISP pipeline. The hand-off views are the GDS, the LEF abstract,
Liberty timing views for the SS, TT and FF corners, the final netlist, the
SPEF and the SDC of each mode. They are built by ``make views``.

2 Placement in the SoC
======================

The block is a 5:1 rectangle. The NoC strip abuts its north edge, which
carries the AXI4 read master. The vision accelerator abuts its south edge,
which carries the output stream. APB, the interrupt, the clocks, the resets
and scan enter on the west short edge. Pin positions and the outline are
given in the Conesus-DWP Physical Design document.

3 Timing budgets
================

The following table lists the port budgets that the block was closed to.
Delays count from the mean clock arrival at the block's registers.

==================  ==========  ===========  ==========  ===================
Interface           Clock       Outside (ps)  Load (fF)   Reason
==================  ==========  ===========  ==========  ===================
AXI4 (m_axi_*)      clk         380          5           NoC bridge abuts
Stream (out_*)      clk         470          10          Accelerator input register is behind its own logic
APB and irq         pclk        5000         10          Slow register bus
Scan, shift mode    both        5000         10          Shift at 100 MHz
==================  ==========  ===========  ==========  ===================

Every port is driven by a BUFx2 in the budget, and the clock ports by a
BUFx4. The parent must deliver ``clk`` to the block's clock port with the
insertion delay stated in the Liberty view, so that both sides see the
budgets.

4 Clocks, resets and modes
==========================

``rst_n`` and ``presetn`` are asserted asynchronously at two-stage
synchronizers inside the block, and each internal reset then asserts and
releases on a clock edge. Either can be asserted alone, at any time and any
number of times, and the block keeps an offered read address and drains
every outstanding burst across a core reset. The effect of each is given in
the Conesus-DWP Interface document, section 4.3.

The power-on reset is both ports low together. It must last at least 4
``clk`` cycles with ``clk`` running, and it must be applied only together
with the NoC's own reset, because it clears the read port stage and its
count of outstanding bursts. Outside power-on the SoC must never hold both
resets low together, and must not assert one within a ``clk`` period of
releasing the other.

In functional mode ``scan_en`` and ``test_mode`` must be tied low. In scan
shift both clocks run at 100 MHz, ``scan_en`` and ``test_mode`` are high, and
the eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 6
are clocked by ``clk`` and chain 7 by ``pclk``.

5 Power
=======

The supply pins are on the M8 and M9 mesh. The block's static IR drop was
judged with the mesh fed at points on its M9 straps at a pitch of 50 um,
which is assumed until the SoC's grid states its own pitch. The drop limit of
3% of the supply is the block's share. The parent's own drop adds to it, so
the SoC budget must leave that share to the block. SRAM power is an estimate,
3.0 mW for each data bank and 0.8 mW for each tag array, because the SRAM
views are abstract.
