.. ============================================================================
.. integration.rst : notes for placing gcdec in the controller
.. ============================================================================

=======================================
Ashgabat-GCD decoder: integration notes
=======================================

1 Deliverables
==============

The hand-off holds five levels of the block. It ships in two speed grades
from one RTL, 900 MHz and 1 GHz (section 7), with the same outline, pins and
pin order, so that one abstract serves both controllers. The 900 MHz grade
ships in three revisions (section 6). Revision A is the routed block.
Revision B adds the C2V threshold by an ECO on revision A's routed database,
with the same outline, pins, macros and clock tree. Revision A1 adds STATUS
bit 3 and a new ID by a change in the metal layers alone, on spare cells of
revision A's layout. The 1 GHz grade is revision A's function only. The
fifth level is revision A of the 900 MHz grade in a square outline
(section 8). Every level carries spare-cell islands in its base layers, so
that a later fix can be made in the metal layers (specification,
section 11.3). They add no port and change no view's boundary.

``make views`` writes the hand-off views of each level into a directory of
its own, as the first table shows.

==============  ===================================  ==========================
Level           Content                              Views
==============  ===================================  ==========================
``gcdec``       revision A, 900 MHz                  ``build/flow/views``
``gcdec_eco``   revision B, 900 MHz                  ``build/revb/flow/views``
``gcdec_a1``    revision A1, 900 MHz                 ``build/a1/flow/views``
``gcdec_1ghz``  revision A, 1 GHz                    ``build/1ghz/flow/views``
``gcdec_sq``    revision A, 900 MHz, square outline  ``build/sq/flow/views``
==============  ===================================  ==========================

The second table lists the files in each directory. The loop restructuring
record is part of the hand-off.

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
                            same file for every level of the wide outline
==========================  ===================================================

The timing views are written from constraints without a driving cell on the
clock, so that no arc carries the clock port's driver. The platform has one
set of extraction rules, so both SPEF files hold the same values.

These notes give the limits and budgets of the specification and the rules
that the parent must follow, but no measured figure of the block. Every
measured figure (clock insertion delay and skew, static IR drop, setup and
hold slack, power) is given for each level in the README's table of targets
and results, which names the run that made it. The slacks and power that the
sign-off command measured in that run are kept in ``runs/signoff.csv``. The
figures change with every new layout of the
block, so a parent must take them from the hand-off that it builds on. Every
figure that involves an SRAM rests on the typical-only fake SRAM views and
is an estimate.

2 Outline, pins and supplies
============================

The die is 266.76 x 133.38 um. The ingest pins are on the west edge, the
output pins on the east edge and the AXI4-Lite pins on the north edge near
the centre. ``clk``, ``axi_phase``, ``rst_n`` and ``axi_rst_n`` sit at the
southwest corner, and the scan pins on the south edge at its west end. The
pin order file gives the exact order, written by the pin placement script.

Signals route on M2 to M7. The supplies VDD and VSS are the block's M7 straps,
which the parent grid must join from above. The specification allows a
static drop of at most 3% of the supply per rail, and the drop of the parent
grid adds to the block's own. The parent grid must therefore keep its drop at
each decoder's straps within 3% less the block's own static drop at the
sign-off workload. The block's drop can differ from level to level, so the
parent takes the figure of the level that it places from the README's table
of targets and results. A parent that can take more than one level sizes
its grid for the largest of their drops.

3 Clocks and resets
===================

``clk`` must reach the block with the channel data path's tree: at 900 MHz
in the 900 MHz grade and at 1 GHz in the 1 GHz grade. The specification
limits the block's insertion delay at SS with the late derate to 350 ps for
``clk`` and 420 ps for the divided clock ``clk_axi``, and its skew over all
sinks to 80 ps. The parent balances the channel data path's tree to the
block's measured insertion delay of the level that it places, which the
README's table of targets and results gives with the skew.

When ``axi_phase`` is sampled high at a rising edge of ``clk``, ``clk_axi``
rises at the next one, so ``axi_phase`` must be high in every cycle that
ends one ``clk`` edge before a rising edge of the fabric's AXI4-Lite clock
(450 MHz in the 900 MHz grade, 500 MHz in the 1 GHz grade). The block makes
``clk_axi`` itself and never resets it, so the phase holds through both
resets. The parent must time the AXI4-Lite port against its own AXI4-Lite
clock with the same phase.

The resets are asynchronous at the pins and act two or three edges of their
clock after they change. Their minimum lengths are in the interface
datasheet, section 3.3.

4 Port budgets
==============

Port delays count from the mean clock arrival at the block's registers, as in
the specification, section 10.2. The budgets are the same share of the
period in both grades, as the table gives. Inputs were sized for a
``BUFx2_ASAP7_75t_R`` driver and outputs for 4 fF.

=================  ==============  ==============
Ports              900 MHz grade   1 GHz grade
=================  ==============  ==============
``in_*``           450 ps          405 ps
``out_*``          550 ps          495 ps
``s_axi_*``        1,200 ps        1,080 ps
=================  ==============  ==============

5 Test
======

Scan is full and mux-D in eight chains, whose lengths differ by at most one
flop, from ``scan_in[i]`` to ``scan_out[i]``, with lockup latches where a
chain passes between the ``clk`` and ``clk_axi`` trees. Chains with an odd
number of inversions come out inverted. The scan shift simulation writes a
chain report with each chain's length, order and polarity. In shift mode
``scan_en`` is 1 and ``clk`` runs at 100 MHz, and ``axi_phase`` may toggle
or be held.

6 Revisions
===========

The three revisions of the 900 MHz grade have the same ports, pin order,
outline, macros, clock tree and scan ports, and the same timing constraints.
A parent that is built for one takes the others unchanged. Each carries one
change to revision A, and no revision carries both. Revision B carries the
C2V threshold in CTRL, and revision A1 STATUS bit 3 and the new ID. The
table lists what tells them apart.

============================  ====================  ====================  ====================
Item                          Revision A            Revision B            Revision A1
============================  ====================  ====================  ====================
ID                            0x4743_0001           0x4743_0001           0x4743_0002
CTRL reset value              0x0002_6088           0xF002_6088           0x0002_6088
CTRL bits 31:28               reserved, read 0      threshold, reset 15   reserved, read 0
STATUS bit 3                  reads 0               reads 0               uncorrectable,
                                                                          write 1 to clear
C2V entry above threshold     kept                  written invalid       kept
``s_axi_wdata[31:28]``        not read              read (threshold)      not read
made by                       the layout flow       ECO, new cells on     metal-only ECO on
                                                    revision A's layout   spare cells
masks that differ from A      none                  all                   V1, M2, V2, M3, V3,
                                                                          M4
sign-off level                ``gcdec``             ``gcdec_eco``         ``gcdec_a1``
views                         ``build/flow/views``  ``build/revb/flow/    ``build/a1/flow/
                                                    views``               views``
============================  ====================  ====================  ====================

The clock insertion delay, slacks, static IR drop and power of each revision
are given under its sign-off level in the README's table of targets and
results.

Software tells the revisions apart by reading ID and the reset value of CTRL.
ID 0x4743_0002 is revision A1, and with ID 0x4743_0001 a CTRL reset value of
0xF002_6088 is revision B and 0x0002_6088 revision A. With the threshold at
its reset value, revision B writes every C2V entry whose cost lies 16 or
more above the list's first entry as invalid, so its decoding differs from
revision A's for such messages. No threshold value reproduces revision A
exactly. Revision A1 decodes as revision A does. The interface datasheet
gives the fields, and the specification's sections 13 and 14 the changes.
Revision A1 is built on revision A in the 900 MHz grade only.

7 Speed grades
==============

The two grades are one block for two controllers. The sign-off of the 1 GHz
grade holds its outline, pins and pin order to those of the 900 MHz grade's
routed layout, so a parent built for one grade takes the other unchanged,
and only the clocks, the port budgets and the timing views differ. The
table gives what each grade takes and where its views are.

============================  ==========================  ==========================
Item                          900 MHz grade               1 GHz grade
============================  ==========================  ==========================
channel rate                  3,600 MT/s                  4,000 MT/s
``clk``                       900 MHz (1.111 ns)          1 GHz (1.000 ns)
``clk_axi`` (made inside)     450 MHz                     500 MHz
port budgets                  section 4                   section 4
revisions                     A, B and A1                 A's function
views                         ``build/flow/views``,       ``build/1ghz/flow/views``
                              ``build/revb/flow/views``,
                              ``build/a1/flow/views``
sign-off level                ``gcdec``, ``gcdec_eco``,   ``gcdec_1ghz``
                              ``gcdec_a1``
============================  ==========================  ==========================

The slacks, power and static IR drop of each grade are given under its
sign-off levels in the README's table of targets and results.

The timing views of each grade are written with its own constraints, so a
parent must use the views of the grade that it builds. The 1 GHz grade keeps
the C2V write stage's reserve, so the threshold ECO can be made on its
layout, and its spare cells, so a metal-only change can, but neither
revision B nor revision A1 is built at 1 GHz in the hand-off.

8 Square outline
================

``gcdec_sq`` is revision A of the 900 MHz grade in a square outline, for a
controller that places each decoder in a square slot between the PHYs of
its two channels. Its function, ports, port budgets, clocks, resets, test
and supplies are revision A's, and ``make views`` writes its views into
``build/sq/flow/views`` with the same file names as section 1. Revisions B
and A1 and the 1 GHz grade are not built in this outline. The table lists
what differs from revision A.

============================  ==========================  ==========================
Item                          ``gcdec`` (revision A)      ``gcdec_sq``
============================  ==========================  ==========================
die                           266.76 x 133.38 um          183.33 x 183.33 um
die area                      35,580 um2                  33,610 um2
core margin                   2.16 um                     2.16 um
``in_*`` pins, west edge      y = 48.0 to 130.8 um        y = 66.0 to 180.5 um
``out_*`` pins, east edge     y = 48.0 to 130.4 um        y = 66.0 to 180.0 um
``s_axi_*`` pins, north edge  x = 120.8 to 146.0 um       x = 79.1 to 104.3 um
clock, resets, scan, south    x = 3.0 to 20.3 um          x = 3.0 to 20.3 um
pin order                     revision A's                the same ports in the
                                                          same order on each edge
M7 supply straps              10.8 um pitch, north to     the same
                              south
views                         ``build/flow/views``        ``build/sq/flow/views``
============================  ==========================  ==========================

The pin order file of the square outline differs from revision A's only in
the positions, which the sign-off configuration holds it to. Pins keep
their layers (M4 on the west and east edges, M5 on the north and south
edges). The north and south pins keep their pitches, and the west and east
pins are spread at a wider pitch over the taller edges. The parent's clock
must reach the square block within the same insertion delay limit, 350 ps
at SS with the late derate. The square block's own insertion delay, skew,
static IR drop and power are given under ``gcdec_sq`` in the README's table
of targets and results, and the parent grid is sized to its drop by the
rule of section 2.
