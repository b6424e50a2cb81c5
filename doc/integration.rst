.. ============================================================================
.. integration.rst : notes for placing gcdec in the controller
.. ============================================================================

=======================================
Ashgabat-GCD decoder: integration notes
=======================================

1 Deliverables
==============

The hand-off is release 1.1, which ships in two revisions and adds
register-group clock gates to release 1.0 (commit 587ec6a). Revision A is
the routed block of run gate-5. Revision B adds the C2V threshold (section
6) by an ECO on revision A's routed database, run eco-6, with the same
outline, pins, macros and clock tree. ``make views`` writes the hand-off
views of both: revision A's into ``build/flow/views`` and revision B's into
``build/revb/flow/views``. The table lists the files of each. The loop restructuring record is part of
the hand-off.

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
gcdec_pin_order.txt         every pin with its edge, order and position, the
                            same file for both revisions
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
0.65% of the supply at the sign-off workload (run gate-5), so the parent may
use the rest of the 3% budget.

3 Clocks and resets
===================

``clk`` must reach the block with the channel data path's tree: the block's
insertion delay is 293 ps at SS (at most 350 ps) and its skew 74 ps (at most
80 ps), in run gate-5. When ``axi_phase`` is sampled high at a rising edge of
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

6 Revisions
===========

The two revisions have the same ports, pin order, outline, macros, clock
tree and scan ports, and the same timing constraints. A parent that is
built for one takes the other unchanged. They differ only in the CTRL
register and the messages of the check-node unit.

============================  ==========================  ==========================
Item                          Revision A                  Revision B
============================  ==========================  ==========================
CTRL bits 31:28               reserved, read 0, writes    threshold, read and
                              ignored                     written, reset 15
CTRL reset value              0x0002_6088                 0xF002_6088
C2V entry above threshold     kept                        written invalid
``s_axi_wdata[31:28]``        not read                    read (threshold)
``s_axi_wstrb[3]``            read only to open the CTRL  read (threshold)
                              write gate
layout run                    gate-5                      eco-6
clock insertion, SS           293.2 ps                    293.9 ps
clock skew, SS                73.9 ps                     74.4 ps
setup / hold WNS              +56.8 / +7.0 ps             +13.6 / +10.3 ps
static IR drop                0.65%                       0.65%
power, sign-off workload      49.5 mW                     49.4 mW
============================  ==========================  ==========================

Software can tell the revisions apart by the reset value of CTRL. With the
threshold at its reset value, revision B writes every C2V entry whose cost
lies 16 or more above the list's first entry as invalid, so its decoding
differs from revision A's for such messages. No threshold value reproduces
revision A exactly. The interface datasheet gives the field, and the
specification's revision B section its function.
