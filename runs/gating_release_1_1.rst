.. ============================================================================
.. gating_release_1_1.rst : runs gate-1 to gate-5, register-group gates
.. ============================================================================

==================================================
Runs gate-1 to gate-5: register-group clock gates
==================================================

1 Change
========

Release 1.0 (route-7) started at 52.6% utilization as synthesized, against
the 52% for which the locked outline was sized, and spent 12.6 mW of its
54.2 mW in the clock tree (4.8 mW) and the registers (7.9 mW). ASAP7 has no
enable flop, so 10,295 of the 13,146 registers carried a recirculation
multiplexer, and AO32x1 alone was 9,985 cells. Release 1.1 gives every group
of eight or more flops that loads under one condition a clock gate of its
own (specification, section 9.4): 190 gates over 8,877 flops, which leaves
1,492 enable flops. The bench passes 12 of 12 runs and the CNU bench passes,
unchanged.

The table compares the syntheses. Starting utilization is standard cells
plus the 18 macros (8,739.4 um2) over the core of 33,870.5 um2, as
synthesized and with every flop counted as its scan twin.

===========================  ======  =========  ======  ===========  ===========
Synthesis                    Cells   Registers  Gates   Start, as    Start, with
                                                        synthesized  scan flops
===========================  ======  =========  ======  ===========  ===========
release 1.0 (route-7)        63,321  13,146     10      52.6%        55.4%
release 1.1 (gate-5)         52,203  13,147     200     49.16%       51.99%
===========================  ======  =========  ======  ===========  ===========

The flow's clock tree stage was changed with it: unit gates stay ICGx8DC,
group gates become ICGx4 (SLVT), each placed at the centre of its flops and
copied where its flops spread over more than 40 um or number more than 32.

2 Runs
======

gate-1 hung every group gate on the root clock, with an enable that includes
its unit's clock enable, so that a gated flop passes one gate as before. The
tree came out at 296.6 to 364.9 ps on the tree stage's estimate, but the
codeword buffer's SRAMs could not be clocked ahead of their I/O registers,
which now sat behind group gates on short branches, and the SRAM clock trim
stopped the flow:

::

    sram_clock_trim: before u_cwbuf.gen_bank[3].u_rel_ram.u_macro  lead -21.0 ps slow
    sram_clock_trim: before clk slow, registers 259.9 to 342.1 ps, skew over all sinks 98.7 ps
    sram_clock_trim: 16 limits missed after 3 rounds

gate-2 hangs each group gate below its unit gate, where the unit tree would
have a leaf buffer. The tree estimate improved to 296.6 to 352.1 ps (skew
55.5 ps; route-7 had 304.9 to 369.3 ps), and every SRAM lead came out in its
window before the trim. The routed registers still spread over 71 ps at SS,
so the SRAM pins, 44 to 49 ps ahead of their registers, lie 95 ps before the
latest register. The trim stage then shortened eight leads to meet the 80 ps
skew limit and stopped:

::

    clock_gates: 483 group gates (293 copies), fanout 1 to 32, median 18, 8914 flops
    sram_clock_trim: before clk slow, registers 269.1 to 340.2 ps, skew over all sinks 94.9 ps
    sram_clock_trim: after clk slow, registers 269.1 to 340.2 ps, skew over all sinks 77.8 ps
    sram_clock_trim: u_vnu.u_c2v_ram0.u_macro lead 21.2 ps outside 40 to 60 ps
    sram_clock_trim: 8 limits missed after 3 rounds

gate-2 was run twice. The second run, on the final RTL (the unused
root-clock ports of the units removed) and with the gate copies named in the
database's escaped form, which extraction needs, repeated every figure above
to the tenth of a ps.

gate-3 was a tree-stage trial of gate-2 without gate copies. The builder then
buffered each large group behind its gate, and the estimate spread to 297.5
to 395.4 ps (skew 97.9 ps), so copies stay. gate-3 stopped after the tree.

The routed arrivals of gate-2, read branch by branch, showed two causes. The
tree builder gave each group gate's net a root buffer and leaf buffers of its
own, two levels more than the unit's ungated flops, because the clusters of
8 um in diameter split every spread group. And the legalizer keeps cells
that are not members out of the CNU region, so the CNU's gate copies and
tree buffers were pushed to its edge, up to 35 um from their flops (one copy
drove 18 flops with a 96 ps slew on the placement estimate).

gate-4 removes the CNU region once placement is done, builds the tree only
on the root and on the ten unit gates' nets, so that a group gate (copied at
24 flops or 24 um) drives its flops in place of a leaf buffer, and levels
the units afterwards. Each of the eleven trees is balanced on its own, with
62 to 145 ps below the unit gates. Once the SRAM clock pins hang on their
unit trees, a chain of buffers in front of each early unit gate (and of the
three registers on the root's own tree) brings the unit's latest register to
the latest of the clock, so that each SRAM keeps its lead (specification,
section 10.4). The trim stage passed at once:

::

    clock_gates: 653 group gates (463 copies), fanout 1 to 24, median 16, 8914 flops
    cts_post: 45 balance buffers, latest register 308.2 ps at the slow corner
    sram_clock_trim: before clk slow, registers 252.6 to 298.2 ps, skew over all sinks 65.2 ps
    sram_clock_trim: every lead inside 40.0 to 60.0 ps after 0 rounds

The whole sign-off of gate-4 failed two checks and left the mutants open.
The RTL check could not read the RTL: each V2C list register of the CNU and
each row decoder power table entry now has a gate of its own, and Yosys
takes an unpacked array written on several clocks for a memory that it
cannot map (``$mem_v2``). The same cell stopped the mutant analysis. The
structure check found ``s_axi_wstrb[3]`` still listed as unread, while the
CTRL write gate now opens on any strobe.

gate-5 declares those arrays packed, which leaves the netlist as it was
(52,203 cells), and drops the strobe from the unread list. Its tree differs
from gate-4's only through placement:

::

    clock_gates: 656 group gates (466 copies), fanout 1 to 24, median 16, 8915 flops
    cts_post: 40 balance buffers, latest register 298.4 ps at the slow corner
    sram_clock_trim: after clk slow, registers 253.9 to 293.2 ps, skew over all sinks 74.0 ps
    sram_clock_trim: every lead inside 40.0 to 60.0 ps after 2 rounds

With the arrays packed, the mutant analysis set aside the clock gate's test
enable (18) and the VNU candidate address bit (28) by its rules and drew two
others; 26 of 30 mutants over all modules and 17 of 20 in control logic are
caught. gate-5 signs off revision A.

3 Figures
=========

The table compares route-7 with gate-5, both from their whole sign-off runs
(``make signoff``), and gives gate-2's flow figures where it did not reach
sign-off.

========================================  ===================  ===================  ===================
Figure                                    route-7              gate-2 (flow)        gate-5
========================================  ===================  ===================  ===================
cells, synthesized (sign-off count)       63,303               52,203 (synthesis)   52,185
placed cells / cell area                  74,194 / n/a         n/a                  63,647 / 9,996 um2
start, as synthesized / with scan         52.6% / 55.4%        49.16% / 51.99%      49.16% / 51.99%
clock gates / flops behind group gates    10 / none            200 / 8,877          200 / 8,877
gates and copies in the layout            10                   493                  666
setup WNS, ``func`` SS                    +58.1 ps             +60.7 ps             +56.8 ps
setup WNS, ``func`` TT / FF               n/a                  n/a                  +282.3 / +348.5 ps
hold WNS, worst corner and mode           +15.2 ps (FF)        +14.8 ps             +7.0 ps (TT func)
hold WNS, FF ``func`` / ``shift``         +15.2 ps             n/a                  +10.4 / +10.1 ps
clk insertion, SS (with late derate)      316.4 (344) ps       340.2 ps             293.2 (313.5) ps
clk_axi insertion, SS (with derate)       293.9 ps             n/a                  278.1 (300.2) ps
skew over all sinks, SS / FF              70.7 ps / n/a        94.9 ps / n/a        73.9 / 53.6 ps
port registers from clock mean            24.6 ps              n/a                  19.0 ps
SRAM clock leads at SS                    43.8 to 49.1 ps      43.6 to 49.3 ps      44.2 to 49.0 ps
C2V write stage slack, SS                 428.8 ps             n/a                  480.2 ps
SLVT share                                3.2%                 n/a                  3.8%
static IR drop                            0.66%                n/a                  0.65%
router DRC / deck DRC                     0 / 0                0 / n/a              0 / 0
power, sign-off workload                  54.2 mW              48.7 mW              49.5 mW
clock / registers / logic                 4.8 / 7.9 / 2.7 mW   3.7 / 3.7 / 2.4 mW   4.6 / 3.7 / 2.3 mW
mutants caught, all / control             27 / 18              25 / 16              26 / 17
coverage, lines / branches                99.6% / 99.4%        n/a                  99.57% / 99.37%
========================================  ===================  ===================  ===================

Clock and register power falls from 12.6 mW to 8.3 mW on the same workload,
34% less, which meets the aim of a quarter. The clock tree takes 0.9 mW more
than gate-2's, from the 173 more gate copies and the 40 balance buffers; the
registers and logic are as in gate-2. The SRAMs' 38.9 mW are unchanged. The
sign-off clocks check measures the skew as 47.1 ps and the latest mean
arrival as 284.0 ps; the table gives the project's own figure over all
sinks with the SRAM pins.

Hold is the thinnest margin: +7.0 ps at TT in the functional mode, where
route-7 had +15.2 ps at FF. The path is the ``axi_phase`` input into its
register, which sits on the root's own tree and is levelled to the latest
arrival (293.2 ps at SS), 19 ps after the clock mean from which the port
budget counts; the next are ports into the ingest skid registers and the
output's event counter into the register block (+22.7 to +24.5 ps).

The worst setup path at SS is now in the register block (event counter to
the weak flip count, +56.8 ps). The route-7 path from the re-decode unit's
read address to a codeword buffer bank's address register follows at
+59.3 ps (bank 4). In gate-4 it was the worst, at +18.5 ps in the flow,
because the levelling clocks the re-decode registers late; gate-5's
placement of the same netlist gives it 40 ps more.
4 Revision B
============

Revision B is made again by the ECO stage on gate-5's routed database. Its
patches apply to the gated RTL, and its new flops join a leaf of their group
gate or of one of the gate's copies (the CTRL write gate for the threshold
bits, the slot copies' gates). Four ECO runs on the gated layouts decided
the stage's changes:

- eco-3, on gate-4, failed the frozen-tree check, whose exceptions still
  named release 1.0's slot copy registers and a write strobe register that
  no longer changes.
- eco-4, on gate-5, was first made with matches by value over 512 random
  vectors. The sign-off equivalence and RTL checks found two registers of the
  routed netlist that differ from the patched RTL
  (``u_output.weak_before_q[2]``, ``u_redecode.u_chien.term1[4]``): the stage
  had taken two nets of revision A for nets of revision B that agree on
  every vector but differ in a rare case of a wide compare. A second set of
  vectors, and the written form in cones that hold a nearly constant net,
  now confirm each match (123 refuted), and the netlist comparison confirms
  its matches too (14 more changed end points). Requiring the written form
  everywhere copied 3,967 gates and left 86 routing violations, so it was
  kept to those cones. eco-4 then passed the equivalence and RTL checks and
  failed only the slew check, by one pin 0.6 ps over 320 ps.
- eco-5 repaired with a 10% slew and load margin on placement estimates,
  which left five pins over the limit after routing (up to 325.2 ps).
- eco-6 runs its first repair round on the extracted routed layout in any
  case, and signs off.

::

    eco_compare: 56 end points new, 311 changed, 0 removed; revision B's cones of them hold 4806 gates
    eco_revb: cones copied with 1005 gates, 70 inverters, 641 nets of revision A reused, 123 matches refuted
    eco_revb: revision B routed, slow setup WNS 8.2 ps hold WNS 35.9 ps, fast setup WNS 311.4 ps hold WNS 10.6 ps
    eco_revb: after repair round 1 (1686 cells added or sized), slow setup WNS 1.4 ps hold WNS 39.4 ps, fast setup WNS 311.4 ps hold WNS 20.0 ps
    eco_revb: cells added 3052, removed 656, resized 825, moved 88, nets routed again 6263

The repair round repairs hold to the 20 ps margin of revision A's flow, so
most of the 1,686 cells are hold buffers, and setup at SS falls to +1.4 ps
in the stage (+13.6 ps at sign-off).

The table gives revision B's sign-off figures of eco-6 (``make
revb-signoff``) beside eco-2's of release 1.0.

========================================  ===================  ===================
Figure                                    eco-2 (release 1.0)  eco-6
========================================  ===================  ===================
cells added / removed / resized           1,503 / 566 / 1,258  3,052 / 656 / 825
cells of revision A moved (at most 300)   257                  88
setup WNS at SS / worst hold              +69.1 / +14.8 ps     +13.6 / +10.3 ps
clk insertion at SS / skew                318.2 / 72.0 ps      293.9 / 74.4 ps
SRAM clock leads at SS                    43.9 to 49.7 ps      44.3 to 49.0 ps
C2V write stage slack at SS               132.6 ps             309.7 ps
SLVT share                                4.8%                 3.6%
power, sign-off workload                  54.2 mW              49.4 mW
mutants caught, all / control             27 / 18              26 / 17
========================================  ===================  ===================

The sign-off command passes all 29 checks of revision B, its equivalence and
RTL checks of the routed netlist included, and the frozen tree, pins, pin
order and outline. The project's own checks of revision B pass (clock tree,
C2V stage, layout, SLVT share, macro places, scan shift, four-state bench),
and so does its own equivalence proof since it runs in two steps (section
6).


The verdicts of the three sign-off runs of release 1.1 (``make signoff``
at d7447ad for revision A, ``make revb-signoff`` at 19c9891 for revision
B, ``make release`` at the documents' commit):

::

    SIGNOFF PASS gcdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gcdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

5 Release 1.1 against release 1.0
=================================

``make equiv-release`` proves each of the eight units whose source changed
(csr, ingest, cwbuf, output, outer_ctrl, cnu, redecode, row_decoder) equal
to its release 1.0 text from commit 587ec6a, with ``scan_en`` at 0, the
clock gates taken as enables and a reset of two cycles; the CNU, output and
re-decode units are compared behind their unit gate. All eight exit 0, in
119 s. A one-term fault put into a copy of the ingest unit fails (not
equivalent, 1,026 points). The whole block in one proof gave no answer
within 1,500 s (exit 2, three attempts), so the top level's wiring of
``scan_en`` and of the CNU's gate rests on the locked bench, which passes
unchanged.

6 Release run
=============

The project's own proof of revision B's routed netlist against the patched
RTL gave no answer in one step (exit 2): with the group gates' copies in
the netlist, the checker paired no relation for about 2,400 registers from
a named reset, with clock gates taken as enables or not. In a one-to-one
pairing of registers the 68 lockup latches of the scan chains have no
partner. The proof now runs in two steps that meet at the revision's
synthesized netlist: the RTL against that netlist, as the placed netlist's
proof runs, and the routed netlist against it from a reset of eight cycles,
with copies of clock gates allowed. Both pass for both revisions, and
revision A's routed netlist, which release 1.0 could not prove, is now
proved among revision A's own checks. A copy of revision B's routed
netlist with the ``out_valid`` port buffer swapped for an inverter fails
the second step (exit 1, ``make revb-test-checks`` on eco-6). The lines
are from run release-1.1-2 below.

::

    equivalence: rtl proof exit 0        (revision A, RTL against its synthesized netlist)
    equivalence: layout proof exit 0     (revision A, synthesized against routed netlist)
    equivalence: rtl proof exit 0        (revision B)
    equivalence: layout proof exit 0     (revision B)

Two mutants that every locked run leaves (31 and 108) are caught by a new
case, records (specification, section 12.1), and a third (90) by a second
new case, zeros (section 12.2). The sign-off configuration runs both as an
extra bench of both revisions. The mutant run then catches 27 of 30 and 19
of 20 on revision A, and 26 of 30 and 19 of 20 on revision B, whose draw
holds a survivor of its own (32). Mutant 90 is the duplicate compare of the
check step's bubble 2 with its entry 2, read past the kept count. The first
version of the zeros case reached that compare from bubbles 0 and 1 only,
and mutant 90 survived both revisions' sign-off runs of its commit, ee245aa.
The third codeword, whose row ranks its true candidate third, reaches
bubble 2, and the sign-off command's mutated model then fails the zeros run
at that codeword.

Run release-1.1 is ``make signoff`` from a clean checkout of commit 2f3dc22,
with an empty build folder. It rebuilt revision A from the RTL to GDS and
revision B by its ECO, to the same DEF files and netlists as gate-5 and
eco-6, and ran both sign-offs and every own check of both. It took
67 minutes on six threads (eight for the sign-off command). Run
release-1.1-2 repeated it from a clean checkout of commit 42e5fd5, which
adds the zeros case, in 63 minutes. It rebuilt the same DEF files and
netlists again, both sign-offs passed with every own check, and
``runs/signoff.csv`` came out unchanged. The lines below are from
release-1.1-2.

::

    SIGNOFF PASS gcdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    c2v_slack: build/flow/final.def, 1 CNUs, worst 480.2 ps, required 350 ps, 0 failed
    check_layout: 15 passed, 0 failed
    PASS slvt_share build/flow/final.v: 63647 cells, SLVT 2409 (3.8%), LVT 3175, RVT 58063, limit 25.0%
    scan_sim: all 8 chains passed (3304 shift cycles, 33.04 us simulated, 1 s wall)
    SIGNOFF PASS gcdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    c2v_slack: build/revb/flow/final.def, 1 CNUs, worst 309.7 ps, required 0 ps, 0 failed
    PASS eco_macros: 18 macros at their places of revision A
    scan_sim: all 8 chains passed (3310 shift cycles, 33.1 us simulated, 1 s wall)
    make signoff exit 0

``runs/signoff.csv`` is the record that run wrote. ``make release`` on the
same build then passed the release bars of both revisions:

::

    SIGNOFF PASS gcdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gcdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

7 Open
======

Hold at TT (+7.0 ps) and the skew over all sinks (73.9 ps) have less margin
than in release 1.0. Revision B's mutant run catches 26 of 30 over all
modules, one fewer than release 1.0, and revision A's catches 26 and 17 by
the design's bench alone, which is what a release counts; the bars are met.
Revision B's four survivors over all modules change nothing that a test can
see (specification, sections 12 and 13.5), and the locked bench already
holds the twelve runs that the sign-off command allows.
