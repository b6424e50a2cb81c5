.. ============================================================================
.. integration.rst : notes for placing gcdec in the controller
.. ============================================================================

=======================================
Ashgabat-GCD decoder: integration notes
=======================================

1 Deliverables
==============

``make views`` writes the hand-off views of the routed block into the flow's
views folder. The table lists them.

==========================  ===================================================
File                        Content
==========================  ===================================================
gcdec.gds                   layout, cells and macros merged
gcdec.lef                   abstract with pins and obstructions
gcdec_slow.lib              timing view at SS, written in a session of its own
gcdec_fast.lib              timing view at FF, written in a session of its own
gcdec.v                     routed netlist with scan
gcdec_slow.spef             parasitics of the slow corner
gcdec_fast.spef             parasitics of the fast corner
gcdec_func.sdc              functional constraints as the block reads them
gcdec_shift.sdc             shift-mode constraints
gcdec_pin_order.txt         every pin with its edge, order and position
==========================  ===================================================

The timing views are written from constraints without a driving cell on the
clock, so that no arc carries the clock port's driver. The platform has one
set of extraction rules, so both SPEF files hold the same values. Every figure
that involves an SRAM rests on the typical-only fake SRAM views and is an
estimate.

2 Outline, pins and supplies
============================

The die is 266.76 x 133.38 um. The ingest pins are on the west edge, the
output pins on the east edge and the AXI4-Lite pins on the north edge near
the centre. ``clk``, ``axi_phase``, ``rst_n`` and ``axi_rst_n`` sit at the
southwest corner, and the scan pins on the south edge at its west end. The
pin order file gives the exact order, written by the pin placement script.

Signals route on M2 to M7. The supplies VDD and VSS are the block's M7 straps,
which the parent grid must join from above. The block's own static drop is
0.66% of the supply at the sign-off workload (run route-7), so the parent may
use the rest of the 3% budget.

3 Clocks and resets
===================

``clk`` must reach the block with the channel data path's tree: the block's
insertion delay is 316 ps at SS (at most 350 ps) and its skew 71 ps (at most
80 ps), in run route-7. When ``axi_phase`` is sampled high at a rising edge of
``clk``, ``clk_axi`` rises at the next one, so ``axi_phase`` must be high in
every cycle that ends one ``clk`` edge before a rising edge of the fabric's
450 MHz clock. The block makes ``clk_axi`` itself and never resets it, so the
phase holds through both resets. The parent must time the AXI4-Lite port
against its own 450 MHz clock with the same phase.

The resets are asynchronous at the pins and act two or three edges of their
clock after they change. Their minimum lengths are in the interface
datasheet, section 3.3.

4 Port budgets
==============

Port delays count from the mean clock arrival at the block's registers, as in
the specification, section 10.2: 450 ps on ``in_``, 550 ps on ``out_`` and
1,200 ps on ``s_axi_``. Inputs were sized for a ``BUFx2_ASAP7_75t_R`` driver
and outputs for 4 fF.

5 Test
======

Scan is full and mux-D in eight chains of 1,643 or 1,644 flops, from
``scan_in[i]`` to ``scan_out[i]``, with lockup latches where a chain passes
between the ``clk`` and ``clk_axi`` trees. Chains with an odd number of
inversions come out inverted; the scan shift simulation writes a chain report
with each chain's order and polarity. In shift mode ``scan_en`` is 1 and
``clk`` runs at 100 MHz; ``axi_phase`` may toggle or be held.
