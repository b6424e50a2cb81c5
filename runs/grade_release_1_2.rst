.. ============================================================================
.. grade_release_1_2.rst : runs ghz-1 to ghz-3, gate-6 and eco-7
.. ============================================================================

=====================================================
Release 1.2: the 1 GHz grade, gate-6 and eco-7
=====================================================

1 Change
========

Release 1.2 adds the 1 GHz speed grade (level ``gcdec_1ghz``) beside the
900 MHz grade, from the same RTL, floorplan, pins and flow. ``GCDEC_GRADE``
selects the period and the port budgets in the functional constraints, and
the few flow settings that the 1 GHz layout called for. Each grade builds in
its own folder (``build`` and ``build/1ghz``) and has its own sign-off
configuration. The 900 MHz grade keeps revision B, made again by its ECO.

2 Reading gate-5 at 1 GHz
=========================

The signed-off 900 MHz layout of gate-5 was timed at 1,000 ps with its
extracted parasitics before any 1 GHz run (``make report-slack-groups
GCDEC_GRADE=1ghz REPORT_FLOW=build/flow``). 84 end points failed, with a WNS
of -60.3 ps and a TNS of -1,879 ps, spread over every group but the C2V write
stage (+369.2 ps) and the ports. The ECS loops came to +12.5, -1.3, +34.3 and
-3.8 ps (E0 to E3). The groups and the plan by cause are in the
specification, section 10.7: the netlist had been synthesized for 1,111 ps,
and synthesis had spent the spare time of every path on area.

3 Runs of the 1 GHz grade
=========================

ghz-1 is the flow with the 1 GHz constraints and no other change. Synthesis
at 1,000 ps gave 52,549 cells and 7,957.0 um2, 49.29% starting utilization
as synthesized (52.12% with scan flops). Placement came out at +24.2 ps, the
routed layout at +38.1 ps setup and +17.9 ps hold by the flow's own timing,
and only the clock tree missed:

::

    cts_post: 66 balance buffers, latest register 371.9 ps at the slow corner
    FAIL func slow clk insertion: latest sink 356.4 ps ..., limit 350 ps; with late derate 384.1 ps

Against gate-5, the root tree had five levels instead of four (166.5 ps
against 138.7 ps to every unit gate) and the codeword buffer's tree a root
buffer (BUFx8) and a level more (134 to 154 ps against 105 to 125 ps). The
codeword buffer set the levelling target of every unit. Trials of other
tree settings are listed in section 8.

ghz-2 takes leaf clusters of 24 sinks within 12 um in the 1 GHz grade, in
place of 16 within 8 um. The codeword buffer's tree lost its root buffer and
a level (118 to 136 ps), the levelling target fell to 329.1 ps, and the
routed layout's latest register to 315.5 ps (342.1 ps with the late derate),
with a skew of 62.9 ps and +36.9 ps of setup by the flow's timing.

ghz-3 adds the levelling of the root's own registers to the mean register
arrival (section 5). Its figures are those of the table in section 6, and
the sign-off command passed every check of ``gcdec_1ghz`` but the record,
which had no row yet (``make signoff`` records it).

The table gives the clock tree of the three runs at SS on the routed layout
(own clock tree check).

=================================  ===========  ===========  ===========
Figure                             ghz-1        ghz-2        ghz-3
=================================  ===========  ===========  ===========
latest register, late derate       384.1 ps     342.1 ps     341.1 ps
latest register, nominal           356.4 ps     315.5 ps     314.7 ps
skew over all sinks                69.2 ps      62.9 ps      63.1 ps
port registers from the mean       14.6 ps      15.0 ps      15.1 ps
setup WNS, flow's routed timing    +38.1 ps     +36.9 ps     +11.0 ps
=================================  ===========  ===========  ===========

The flow's routed setup figure of ghz-3 is an ingest address into the
codeword buffer (``u_ingest.beat_address[4]`` to a bank's ``address_q``),
+10.9 ps by the project's own timing of the extracted layout and +22.8 ps by
the sign-off command.

4 Figures of the 1 GHz grade
============================

The table gives the figures of ghz-3 beside the 900 MHz grade's gate-6 and
gate-5. Timing is from the sign-off command, the clock tree, C2V, ECS loop
and SLVT figures from the project's own checks.

====================================  ====================  ====================  ====================
Figure                                gate-5 (1.1)          gate-6                ghz-3 (1 GHz)
====================================  ====================  ====================  ====================
synthesized cells                     52,185                52,185                52,531
synthesized cell area                 7,912.1 um2           7,912.1 um2           7,957.0 um2
starting utilization, as              49.16% / 51.99%       49.16% / 51.99%       49.29% / 52.12%
synthesized / with scan flops
placed cells / placed cell area       63,647 / 9,304 um2    63,447 / 9,304 um2    63,115 / 9,369 um2
setup WNS, SS, func / shift           +56.8 / +3,910 ps     +53.7 / +3,921 ps     +22.8 / +3,960 ps
setup TNS, SS                         0                     0                     0
setup WNS, func, TT / FF              +282.3 / +348.5 ps    +297.2 / +354.6 ps    +236.2 / +288.2 ps
hold, func, SS / TT / FF              +11.0 / +7.0 /        +17.0 / +10.6 /       +25.8 / +15.8 /
                                      +10.4 ps              +8.9 ps               +15.4 ps
hold, shift, SS / TT / FF             +9.6 / +7.1 / +10.1   +16.9 / +10.9 /       +25.5 / +16.3 /
                                      ps                    +8.9 ps               +14.3 ps
ECS loops E0 / E1 / E2 / E3           +123.5 / +109.6 /     +87.7 / +114.1 /      +48.0 / +63.9 /
                                      +145.3 / +107.2 ps    +155.6 / +115.2 ps    +113.2 / +73.1 ps
C2V write stage                       +480.2 ps             +480.0 ps             +382.8 ps
insertion clk, SS, late derate /      313.5 / 293.2 ps      313.0 / 288.4 ps      341.1 / 314.7 ps
without
insertion clk_axi, late derate /      300.2 / 278.1 ps      299.4 / 277.4 ps      323.5 / 301.1 ps
without
skew over all sinks, SS               73.9 ps               67.8 ps               63.1 ps
port registers from the mean          19.0 ps               17.2 ps               15.1 ps
SRAM leads, SS                        44.2 to 49.0 ps       44.1 to 48.7 ps       44.5 to 50.7 ps
SLVT share                            3.8%                  4.6%                  4.2%
buffers added by repair (hold)        7,017 (6,095)         6,739 (5,912)         6,522 (5,479)
power: total                          49.5 mW               49.5 mW               53.8 mW
SRAM / clock / registers / logic      38.9 / 4.6 / 3.7 /    38.9 / 4.6 / 3.7 /    43.0 / 4.0 / 4.1 /
                                      2.3 mW                2.3 mW                2.6 mW
leakage (in the total)                2.4 mW                2.4 mW                2.4 mW
static IR drop                        0.65%                 0.65%                 0.72%
====================================  ====================  ====================  ====================

The table lists the worst ten setup end points of ghz-3 at SS with their
path groups, in ps, by the project's own timing of the extracted layout
(``make report-slack-groups GCDEC_GRADE=1ghz SLACK_BELOW=40``). The sign-off
command's report names the same first five paths, at +22.8 to +30.5 ps. The
ECS loops and first step, the decision logic and the C2V write stage all lie
more than 36 ps above zero.

=======  ==========================  ============================  ==================================
Slack    Path group                  Start register                End register
=======  ==========================  ============================  ==================================
+10.9    codeword buffer addresses   u_ingest.beat_address[4]      u_cwbuf.gen_bank[2].address_q[6]
+12.4    codeword buffer addresses   u_ingest.beat_address[4]      u_cwbuf.gen_bank[4].address_q[6]
+21.3    codeword buffer addresses   u_output.read_address_q[5]    u_cwbuf.gen_bank[1].address_q[7]
+22.9    codeword buffer addresses   u_output.read_address_q[5]    u_cwbuf.gen_bank[4].address_q[7]
+23.9    codeword buffer addresses   u_output.read_address_q[5]    u_cwbuf.gen_bank[2].address_q[7]
+24.6    register block counters     u_csr.event_status_q[4]       u_csr.iter_count_q[31]
+27.3    codeword buffer addresses   u_output.read_address_q[5]    u_cwbuf.gen_bank[0].address_q[6]
+27.4    codeword buffer addresses   u_output.read_address_q[5]    u_cwbuf.gen_bank[3].address_q[7]
+27.9    codeword buffer addresses   u_output.read_address_q[5]    u_cwbuf.gen_bank[0].address_q[7]
+28.0    codeword buffer addresses   u_output.read_address_q[5]    u_cwbuf.gen_bank[3].address_q[6]
=======  ==========================  ============================  ==================================

5 Hold at TT
============

In gate-5 the thinnest margin was +7.0 ps of hold at TT on the
``axi_phase`` input. Input delays count from the mean clock arrival at the
registers, and the flow had levelled the ``axi_phase`` register, with the
reset synchronizers that the root also drives, to the latest register of
the clock, about 30 ps after the mean at TT. The clock tree stage now
brings these registers to the mean arrival instead. The widening is free:
the input has a setup slack of several hundred picoseconds, and the
synchronizers' outputs only gain setup time.

The table gives the worst hold of each corner and mode by the sign-off
command. In gate-5 and gate-6 the TT and SS rows are the ``axi_phase``
input. The FF rows of gate-6 are ``scan_in[3]`` into the ingest unit's skid
register, whose capture clock the change does not touch; its layout came
out 1.5 ps tighter there than gate-5's, so the worst hold of revision A rose
from 7.0 to 8.9 ps rather than to the 10.6 ps of the ``axi_phase`` input.

============================  ==============  ==============  ==============
Worst hold                    gate-5          gate-6          ghz-3
============================  ==============  ==============  ==============
func SS                       +11.0 ps        +17.0 ps        +25.8 ps
func TT                       +7.0 ps         +10.6 ps        +15.8 ps
func FF                       +10.4 ps        +8.9 ps         +15.4 ps
shift SS                      +9.6 ps         +16.9 ps        +25.5 ps
shift TT                      +7.1 ps         +10.9 ps        +16.3 ps
shift FF                      +10.1 ps        +8.9 ps         +14.3 ps
============================  ==============  ==============  ==============

6 Revision B
============

Revision B's worst setup path at SS in eco-6 (+13.6 ps at sign-off, +1.7
ps by the project's own timing of the extracted layout) ran from
``u_cwbuf.redecode_bank_stage[3][0]`` through the re-decode unit's read
select and read data gates (``u_redecode._2052_`` to ``_3133_``) and three
copied gates (``eco_cell_2068``, ``eco_cell_2066``, ``eco_cell_2050``) to
``u_redecode.weak_count[0]``. The same end point had +151.1 ps in gate-5,
and ``flag_bit`` and ``weak_count[1]``, which share the read gates, were the
next worst.

The patch does not edit the re-decode unit. ``weak_count`` is flagged as
changed because its value is nearly constant (a compare against the empty
position), so the compare falls back to the netlists' structure, which
resynthesis wrote differently, and the stage copies revision B's cone. Two
steps of the stage then made it slow:

- Each copied cell started at the mean of its pins. The gate that drives
  ``weak_count[0]`` sat 34 um from the flop, with its own input beside it.
- The repair before routing, on placement estimates, saw slack in revision
  A's gates of the opened cones that the routed layout does not have, and
  sized them down and to slower threshold voltages: three gates from SLVT
  to LVT, two from x2 to x1 and the read data NAND from x2 RVT to x1 LVT.
  The read data bit came 142 ps later than in gate-5, and the routed repair,
  which aims at 5 ps, did not win it back. In all, 646 of revision A's cells
  had another master in eco-6, 164 of them smaller.

The 20 ps hold target was not the cause: with the fix, a target of 20 ps and
one of 10.5 ps (revision A's own worst hold at the stage) gave the same
setup, 28.2 and 28.6 ps. The stage now starts each copied cell at the median
of its pins, which put that gate beside its flop, and its repair neither
sizes down nor swaps threshold voltage. The ECO rules of release 1.1 hold.
The table compares eco-6 with the stage fixed on gate-5 (a trial build) and
with eco-7, the fixed stage on gate-6. Stage figures are the ECO stage's own
extraction at SS.

==========================================  ================  ================  ================
Figure                                      eco-6             fixed, on         eco-7
                                                              gate-5
==========================================  ================  ================  ================
stage setup, routed / after repair          +8.2 / +1.4 ps    +28.2 / +28.2 ps  +20.9 / +20.9 ps
stage hold at FF after repair               +20.0 ps          +20.0 ps          +19.7 ps
sign-off setup WNS, SS                      +13.6 ps          +42.4 ps          +30.8 ps
``weak_count[0]``, own timing               +1.7 ps           +116.4 ps         +111.4 ps
cells added                                 3,052             3,232             3,249
cells removed                               656               656               647
cells resized                               825               241               163
revision A's cells moved (at most 300)      88                77                62
nets routed again                           6,263             6,499             6,505
==========================================  ================  ================  ================

In eco-7 the worst setup path runs from ``u_ingest.beat_address[4]`` to
``u_redecode.row[5]`` (+22.9 ps by the project's own timing, +30.8 ps at
sign-off), with ``row[2]``, ``row[1]``, ``row[4]`` and ``row[0]`` next. It
is another cone that the compare flags although its values agree: revision
B's synthesis reaches 51 more registers from it, all in the ingest unit, and
the stage copies 668 gates where revision A has 235 (+171.5 ps in gate-5).
Of revision B's 311 changed end points, 72 lie in units that the patch does
not edit. The compare is left as it is in this release (design review, row
H5), and the repair holds those cones above zero.

7 Run release-1.2
=================

Run release-1.2 is ``make signoff`` from a clean checkout of commit 62bf556
with an empty build folder. It took 85 minutes and rebuilt gate-6, eco-7 and
ghz-3 to the same DEF files as the runs above. The sign-off command's last
lines:

::

    SIGNOFF PASS gcdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check of the three levels passed: the clock tree check at both
corners in both modes, the C2V reserve (480.0, 291.2 and 382.8 ps), the
layout check (15 of 15), the SLVT share (4.6%, 4.5% and 4.2%), revision B's
macro places (18 of 18), the scan shift simulation through all 8 chains,
the four-state bench (12 of 12 runs) and both steps of each routed netlist's
equivalence proof. The run recorded ``runs/signoff.csv``.

``make release`` on the same build then ran the release bars, in 48
minutes:

::

    SIGNOFF PASS gcdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gcdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gcdec_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views`` wrote the views of all three levels. The 1 GHz grade's LEF
abstract and pin order file are byte-identical to the 900 MHz grade's.

8 Trials and what was not run
=============================

- Two other tree trials on ghz-1's placement stopped at the tree stage: a
  wider buffer spacing on the trunk (367.1 ps at the stage, against 371.9)
  and an option for the levels of sink clustering, which changed nothing.
  Neither was routed.
- A third trial removed a unit's root buffer after the tree was built. It
  stopped at the tree stage, because an SRAM tap then fell on a copy of the
  VNU's gate with no register behind it, and was dropped.
- The ECO stage with its hold target at revision A's own worst hold
  (10.5 ps), on gate-5, added 954 fewer cells and passed the sign-off
  command's timing, but its other checks were not run, so it was not
  adopted.
- The flow repairs hold at the slow and fast corners only. TT is read by
  the sign-off command alone.
- Revision B is not built in the 1 GHz grade.
