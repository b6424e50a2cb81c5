.. ============================================================================
.. square_release_1_4.rst : square outline, clock root and hold buffer runs
.. ============================================================================

===============================================================
Run record: the square-outline derivative and the clock root
===============================================================

1 The square outline
====================

The derivative ``gcdec_sq`` is revision A's RTL at 900 MHz in a 183.33 um
square die (specification, section 15). Its plan was reviewed before the
first layout (design review, rows Q1 to Q7), and two of the review's faults
changed the floorplan: the CNU region keeps a corridor of 16 um above the
bank bands (Q1), and the spare grid is 11 by 11 (Q3).

Run sq-1 was the first placement, with the 10 by 10 spare grid of the plan.
The floorplan and layout checks passed, and the spare check failed on the
reach of the islands, as the review had worked out:

::

    spares: 100 islands of 15 gates, 100 clk and 7 clk_axi flops, 199.4 um2 (0.62% of the core), largest offset from the grid point 19.8 um
    FAIL island_reach: 55976 cells, farthest 21.5 um from the centre of a complete island (u_ingest._2647_ at 73.3, 88.2, nearest c04r05), 13 beyond 20 um

The cell lies in the corridor above the upper bank band. The fifth row of
square centres falls on that band, so those islands go into the bank
channels, and the sixth row stands 14 um above the band. With 11 by 11
squares (run sq-2) the sixth row of centres lies 5 um above the band:

::

    spares: 121 islands of 15 gates, 121 clk and 8 clk_axi flops, 241.1 um2 (0.75% of the core), largest offset from the grid point 19.7 um
    PASS island_reach: 55976 cells, farthest 18.1 um from the centre of a complete island (u_redecode._3339_ at 119.2, 45.5, nearest c07r03), 0 beyond 20 um

Run sq-3 took sq-2 to the routed layout with release 1.3's clock tree. The
congestion map of global routing was read before detailed routing. The
square core is denser, but its wires are shorter and its crowded area is
half that of revision A's, with no overflow left after the router's
passes:

=====================================  ==============  ==============
Global route figure                    gcdec (1.3)     gcdec_sq, sq-3
=====================================  ==============  ==============
wire length                            626,854 um      609,926 um
usage M2 / M3 / M4                     10.7 / 17.7 /   9.1 / 21.6 /
                                       22.9%           19.6%
usage M5 / M6 / M7                     10.5 / 24.6 /   14.4 / 19.3 /
                                       8.9%            13.1%
die above 100% of routable capacity    5.2%            2.5%
tightest area                          120%            119%
final overflow                         0               0
=====================================  ==============  ==============

The tightest area of sq-3 is the south end of bank 0's channel, where the
channel meets the core's edge. Usage moved from M4 and M6 to M3, M5 and
M7, the layers that cross the stacked banks from south to north. Every own check of sq-3 passed but the clock tree check, and the
sign-off timing passed (setup +64.2 ps, hold +13.3 ps):

::

    FAIL func slow clk insertion: latest sink 365.4 ps with the late derate, limit 350 ps; 338.8 ps without (u_cwbuf.gen_bank[4].hard_captured_q[17]$_DFF_P_/CLK)

The root's tree of sq-3 had five levels and 176.5 ps of latency, with three
repeaters in a row from the clock pin, which is the fault of section 2. Run
sq-4 took the root's trunk of section 2: 340.4 ps with the late derate,
setup +40.1 ps and hold +7.2 ps at FF (``scan_in[3]`` to the first flop of
its chain) in the sign-off timing check.

2 The clock root
================

With the spare islands in release 1.3, the root's tree of revision A came
out one level deeper than in release 1.2, and the insertion delay rose from
313.0 to 337.5 ps with the late derate. The tree builder's report of the
root in release 1.3 reads:

::

    [INFO CTS-0010]  Clock net "clk" has 13 sinks.
    [INFO CTS-0102]  Path depth 5 - 5
    [INFO CTS-0901]  Latency 154.9 - 155.1 ps, skew 0.2 ps, largest slew at a register 24.2 ps, wire 623 um

Release 1.2's placement, rebuilt and given the same clock stage, gave a
depth of 4 and 138.7 ps. The 13 sinks stand within 3 um of their release 1.2
places in both. The difference is the builder's first branch point: in
release 1.2 a BUFx12f at the pin drove a buffer 140 um away that split two
ways; in release 1.3 a BUFx8 at the pin drove a lone repeater at (52.9,
31.2), and the branch point stood at (124.3, 62.8), 182 um from the pin. Its
west branch, at (96.7, 33.9), served both the sinks near the pin and the
ingest and row decoder gates, whose clock went out toward the centre, back
to the southwest and north again. The unit gates saw their clock at 158 to
182 ps at SS. Removing all 1,772 spare cells before the tree gave the same
tree, so the islands did not block it, and the builder's buffer distance
(150 and 300 um) changed nothing.

Three attempts followed (runs root-1 to root-3). Root-1 tried the builder's
settings, which left the tree as it was. Root-2 laid the trunk by script
alone: 313.5 ps routed, but the ``axi_phase`` register came 37.9 ps before
the mean at FF, over the 30 ps of the port check, because its RVT balance
chain gained too little there. Root-3 is the change taken: the trunk by
script (specification, section 10.4), SLVT balance chains for the root
registers, no single balance buffer that would bring a sink later than its
target, and a tap leaf moved beside its one gate where it stood beyond it
(the CNU gate's leaf stood 36 um from it). The table compares runs
release-1.3-2 and root-3 at both grades, by the project's clock tree check
and the sign-off timing check of each routed layout.

=====================================  ========  ========  ========  ========
Figure, SS unless noted                900 MHz   900 MHz   1 GHz     1 GHz
                                       1.3       root-3    1.3       root-3
=====================================  ========  ========  ========  ========
root levels to the unit gates          5         4         5         4
root latency at the gates (estimate)   158-182   140-159   157-169   147-155
latest register after the tree, ps     328.2     302.6     330.1     309.7
insertion, late derate, ps             337.5     310.2     345.5     319.1
insertion without derate, ps           312.3     289.8     318.9     295.2
skew over all sinks, ps                59.9      71.4      64.9      64.6
port registers from mean, SS / FF, ps  20.2 /    21.1 /    14.5 /    12.9 /
                                       13.2      12.9      15.8      14.0
setup WNS, func, ps                    +53.4     +31.8     +47.4     +40.4
hold WNS, SS / TT / FF, ps             15.1 /    28.7 /    26.3 /    25.0 /
                                       10.8 /    20.0 /    20.0 /    20.9 /
                                       11.5      16.2      12.4      11.5
=====================================  ========  ========  ========  ========

Both grades come out below release 1.2's 313.0 and 341.1 ps. The costs are
more skew at 900 MHz, still inside 80 ps, and 21.6 ps of setup at 900 MHz,
on the path from the re-decode's read address to the codeword buffer's
address register, because the codeword buffer's gate is now left about
10 ps early. The root registers are now the latest sinks: the second reset
synchronizer stage is 17.3 ps after the mean at 900 MHz, because a balance
chain can only be trimmed slower. A finer trim there would take a few more
picoseconds off the insertion, and was not tried.

3 Hold buffers
==============

The project's hold buffer report (``make report-hold-buffers``) finds the
buffers that hold repair inserted, checks their count against the repair's
own log lines, and classes each by the end points that its fan-out reaches.
It times a sample of each class at FF as it would be without its buffers,
with the buffers' delay taken off and their load left in, so those figures
are estimates. The table gives release-1.3-2's revision A (run hold-1) and
the derivative's sq-3, both on release 1.3's clock tree.

==========================================  ==============  ==============
Class                                       gcdec, hold-1   gcdec_sq, sq-3
==========================================  ==============  ==============
scan shift (scan inputs, lockup latches)    4,398 (70.8%)   5,581 (78.4%)
functional: row decoder                     1,098           372
functional: ingest                          391             607
functional: register block                  139             219
functional: VNU                             14              214
SRAM inputs                                 85              8
others                                      85              120
total                                       6,210           7,121
of them mixed, counted by the worst path    1,012           636
==========================================  ==============  ==============

The scan shift class has a cause in the flow. The chains were stitched by x
alone along each half band, so that 8,942 of revision A's 12,969 links from
flop to flop joined flops on different clock nets, and 41% of those links
carried hold buffers, against 1.6% of the links within one net. In a sample
of 402 scan inputs at FF, a link within one net keeps 18.2 ps or more of hold
slack without a buffer (median 26.5 ps), while across nets the skew (median
17 ps, at most 39 ps on the buffered links) takes it under the repair's
margin of 20 ps. Of 122 inputs of the sample below that margin, only 23
would fail the sign-off check (8 ps of uncertainty) without their buffers. A
typical link, at FF:

::

      174.6 ^ gen_cnu[0].u_cnu.lists[915]$_DFF_P_/CLK   (gen_list_gate[7] ... u_icg_copy3)
       37.8  212.5 v gen_cnu[0].u_cnu.lists[915]$_DFF_P_/QN
       14.9  227.4 v hold9034/Y
             227.5 v gen_cnu[0].u_cnu.lists[25]$_DFF_P_/SI
      209.0 ^ gen_cnu[0].u_cnu.lists[25]$_DFF_P_/CLK    (gen_list_gate[0] ... u_icg_copy3)
        8.0 clock uncertainty   -21.7 clock reconvergence pessimism   10.1 library hold time
       22.1 slack (MET)   -> about +7 ps without hold9034

Run hold-2 stitched each half band in columns 24 um wide, the span of a
group gate copy, by clock net within a column, then by x. On release 1.3's
clock tree it gave:

=====================================  ==============  ==============
Figure, revision A                     hold-1          hold-2
=====================================  ==============  ==============
hold buffers                           6,210           3,733
scan shift / row decoder / ingest      4,398 / 1,098   1,634 / 1,231
                                       / 391           / 426
links within one clock net             4,027           7,600
lockup latches                         80              30
sign-off power                         50.13 mW        50.53 mW
clock / logic power                    5.08 / 2.32 mW  5.48 / 2.31 mW
setup WNS, func, SS                    +53.4 ps        +61.6 ps
hold WNS, worst                        +10.8 ps        +14.0 ps
routed wire length                     494,432 um      503,604 um
=====================================  ==============  ==============

The hold buffers saved 0.02 mW, and the clock tree took 0.41 mW more: four
lockup latches after spare flops, whose clock pins are on the root net when
the chains are stitched, became sinks of the root's tree with balance
chains of eight buffers (75 balance buffers against 42), and the rest of the
rise was not explained. Run hold-3 combined hold-2's stitching with the
root's trunk of section 2. Its skew over all sinks came to 78.7 ps at SS
(limit 80 ps), and the SRAM clock trim stopped after three rounds with
record SRAM 2's lead at 37.9 ps, under the window of 40 to 60 ps:

::

    sram_clock_trim: after clk slow, registers 249.9 to 301.4 ps, skew over all sinks 78.7 ps
    sram_clock_trim: u_output.gen_record[2].u_record_ram.u_macro lead 37.9 ps outside 40 to 60 ps
    Error: sram_clock_trim.tcl, 428 sram_clock_trim: 1 limits missed after 3 rounds

Release 1.4 therefore keeps the stitching by x, and the scan shift class
stays the largest. The table gives the classes on the layouts of run
release-1.4, with the root's trunk, at FF.

==========================================  ==============  ==============
Class                                       gcdec           gcdec_sq
==========================================  ==============  ==============
scan shift (scan inputs, lockup latches)    4,211 (71.6%)   5,169 (79.4%)
functional: row decoder                     944             405
functional: ingest                          396             463
functional: register block                  134             145
functional: VNU                             8               206
functional: outer controller                55              51
functional: codeword buffer                 37              17
SRAM inputs                                 81              7
others                                      14              51
total                                       5,880           6,514
of them mixed, counted by the worst path    994             675
==========================================  ==============  ==============

Why the derivative's chains need about 960 more buffers than revision A's
was not traced link by link. The other classes have reasons in the design: the row
decoder's registers are fed straight from another unit's registers (ingest
``beat_flags`` into the row decoder's ``capture_flags`` see 32 ps of skew
between the two unit trees), the ingest's skid registers take input ports
whose minimum delay of 0 ps counts from the mean clock arrival while they
are clocked about 24 ps after it, and each SRAM is clocked 40 to 60 ps ahead
of its registers by plan (specification, section 10.3).

4 Run release-1.4
=================

``make signoff`` from a clean checkout of commit 98a9038 with an empty build
folder rebuilt all five levels in 130 minutes and gave SIGNOFF PASS for
``gcdec`` (28 checks), ``gcdec_eco`` (29), ``gcdec_a1`` (29),
``gcdec_1ghz`` (29) and ``gcdec_sq`` (29), which includes the derivative's
pin order held to revision A's (0 changes). The derivative's layout is that
of sq-4, line for line in the flow's log. Every own check of the four levels
of the wide outline passed, and every own check of the derivative but one:

::

    FAIL shift fast clk port registers: 450, the farthest -30.2 ps from the mean 198.9 ps (u_csr.s_axi_rdata[31]$_SDFF_PP0_/CLK), limit 30 ps

In shift mode every clock gate passes ``clk``, so the AXI registers count
among the port registers of ``clk``. In the square outline the ``clk_axi``
tree arrives about 28 ps before the ``clk`` registers' mean at FF, against
13 ps in revision A, because the levelling of the root registers brings the
AXI clock gate's registers to the mean of their own clock only. In the
functional mode both clocks pass (2.4 and 18.0 ps from their means at FF),
and so does the sign-off command's port check. The miss is in the pending
list; a fix levels the AXI clock gate to the ``clk`` registers' mean, which
was not built in this release. ``make release`` on the same build then passed
the release bars of all five levels (29, 30, 30, 30 and 30 checks) in 89
minutes. The table gives the sign-off command's slack by mode and corner,
power, drop and wire length.

=========================  ==========  ==========  ==========  ==========  ==========
Figure                     gcdec       gcdec_eco   gcdec_a1    gcdec_1ghz  gcdec_sq
=========================  ==========  ==========  ==========  ==========  ==========
setup, func, SS / TT / FF  +31.8 /     +31.7 /     +31.8 /     +40.4 /     +40.1 /
                           +247.1 /    +230.0 /    +247.3 /    +211.2 /    +297.7 /
                           +314.9 ps   +304.3 ps   +315.0 ps   +270.7 ps   +351.0 ps
setup, shift, SS           +3,919 ps   +3,891 ps   +3,846 ps   +3,940 ps   +3,880 ps
hold, func, SS / TT / FF   +28.7 /     +44.2 /     +29.1 /     +25.0 /     +28.3 /
                           +20.0 /     +29.9 /     +19.9 /     +20.9 /     +22.7 /
                           +16.2 ps    +20.0 ps    +5.2 ps     +11.5 ps    +7.2 ps
hold, shift, SS / TT / FF  +28.2 /     +44.2 /     +29.1 /     +25.0 /     +28.3 /
                           +20.5 /     +29.9 /     +20.5 /     +20.9 /     +22.7 /
                           +15.9 ps    +20.0 ps    +5.2 ps     +11.5 ps    +7.6 ps
power                      50.17 mW    50.05 mW    50.17 mW    55.12 mW    50.57 mW
IR drop                    0.67%       0.67%       0.67%       0.86%       0.86%
wire length                494,041 um  503,206 um  495,132 um  495,729 um  478,182 um
=========================  ==========  ==========  ==========  ==========  ==========

The thinnest hold margins are revision A1's new crossing from the clear
request on ``clk_axi`` to its copy on ``clk`` (+5.2 ps at FF, spare flops
``spare_c06r06_flop_axi0`` to ``spare_c06r06_flop_clk0``), whose ``clk``
spare flop hangs on the spare branch that now starts at a leaf of the tap,
and the derivative's ``scan_in[3]`` into the first flop of its chain
(+7.2 ps at FF). Both pass.

5 The derivative beside revision A
==================================

The table sets the derivative's figures beside revision A's, both from run
release-1.4. Utilization is the floorplan stage's figure, global routing
the flow's report before detailed routing, slack and power the sign-off
command's, the ECS loop slack the project's report at SS
(``make report-ecs-loop``) and the clock and hold buffer figures the
project's check and report.

=====================================  ==================  ==================
Figure                                 gcdec (A)           gcdec_sq
=====================================  ==================  ==================
die                                    266.76 x 133.38 um  183.33 x 183.33 um
starting utilization, as synthesized   49.16%              51.96%
the same with scan flops               51.99%              54.95%
the same with spare cells              52.57%              55.71%
utilization, final (cells and SRAMs)   56.3%               59.8%
global route overflow                  0                   0
die above 100% of routable capacity    5.0%                2.4%
wire length, global route              626,444 um          609,566 um
wire length, routed                    494,041 um          478,182 um
power, sign-off workload               50.17 mW            50.57 mW
clock power                            5.12 mW             5.45 mW
static IR drop                         0.67%               0.86%
setup WNS, func, SS                    +31.8 ps            +40.1 ps
ECS loop slack, forward / backward     +53.8 / +83.1 ps    +83.0 / +84.6 ps
ECS loop slack, output low / high      +105.1 / +57.7 ps   +118.5 / +49.5 ps
C2V write stage slack                  442.3 ps            397.0 ps
insertion, SS, late derate             310.2 ps            340.4 ps
skew over all sinks, SS                71.4 ps             62.2 ps
hold buffers                           5,880               6,514
of them on scan shift paths            4,211 (71.6%)       5,169 (79.4%)
=====================================  ==================  ==================

The worst setup path of both is the same: the re-decode's read address into
a codeword buffer bank's address register (``u_redecode.read_address[4]``
to ``u_cwbuf.gen_bank[4].address_q[7]`` in revision A, to
``gen_bank[2].address_q[5]`` in the derivative). The derivative's root
trunk is 205 um long against 214 um, but the mean arrival of its ``clk``
registers is 30 ps later (302.1 against 272.5 ps at SS), and the root
registers, its latest sinks, are levelled to that mean. The levelling
target after the tree was 322.8 ps against 301.8 ps; which unit trees
set it was not traced. The 1 GHz grade's layout on the new tree has
5,530 hold buffers (4,282 on scan shift paths).

6 Open
======

The derivative's port register spread in shift mode at FF (section 4), the
hold buffers of the scan shift paths (section 3), the setup margin that the
new trunk took at 900 MHz and the thin hold margins of section 4 are open,
with the items that the README lists.

