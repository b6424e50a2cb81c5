.. ============================================================================
.. spares_release_1_3.rst : spare cells, revision A1 and release 1.3 runs
.. ============================================================================

==========================================
Run record: spare cells and revision A1
==========================================

1 Spare cells in the base layers
================================

Release 1.3 places 98 spare-cell islands after global placement in every
level (specification, section 11.3). The placement itself cost little: at
placement, the farthest register lay 18.6 um from a spare flop of its clock
and the farthest cell 18.7 um from a complete island, against bounds of 30
and 20 um. The clock tree was the cause of three runs.

In run spare-1 the ``clk`` spare flops were sinks of the root's tree. The
root's tree then had 111 sinks across the core instead of 13 unit gates and
root registers, and the tree builder made it six levels deep instead of
four, so every register came later:

=================================  ============  ============  ============
Figure, after the tree, SS         gate-6        spare-1       spare-3
=================================  ============  ============  ============
root tree sinks, levels            13, 4         111, 6        13, 5
root tree latency                  139 ps        214-221 ps    155 ps
latest register                    298.4 ps      376.4 ps      328.2 ps
balance buffers                    40            824           42
=================================  ============  ============  ============

In spare-1 every spare flop was also levelled as a root register, with a
chain of eight buffers each. Run spare-2 gave the spare flops a branch of
their own from one buffer on the root at the core's centre, built with the
main tree. The root's tree still came out six levels deep (latency 176 ps,
latest register 344.8 ps), because the builder balances the root's sinks
with the branches below them. Run spare-3 takes the spare flops off the tree
while it is built, as the SRAM clock pins are, builds their branch alone
afterwards from the root's tree net nearest the core's centre, and levels it
like a unit gate: four levels, 139.6 to 147.4 ps below its buffer, one
balance buffer in front. The root's tree was still one level deeper than in
gate-6, as the 1 GHz grade's had been without spares, and the routed
insertion delay rose from 313.0 to 337.5 ps with the late derate (limit
350 ps). Leaf clusters of 24 sinks within 12 um, which closed the 1 GHz
grade in release 1.2, gave 324.5 ps after the tree in a trial of the 900 MHz
grade, 3.7 ps less, and were not taken. In the 1 GHz grade (run ghz-4) the
latest register after the tree was 330.1 ps against 329.1 ps in ghz-3, and
the routed insertion 345.5 ps against 341.1 ps, so the spares take 4.4 ps of
its margin and leave 4.5 ps.

2 Revision B on the spare-cell base
===================================

Run eco-9 made revision B again on the spare-cell base with the compare that
decides each end point by proof. The spare cells are protected, and the
project's spare check compares every spare of revision B's layout with
revision A's: none was moved, removed or resized. Revision B uses no spare
cell; its new logic is new cells, as before. The table compares the stage's
counts.

===============================  ==============  ==============  ==============
Figure                           eco-7           eco-8           eco-9
===============================  ==============  ==============  ==============
base layout                      gate-6          gate-6          spare-3
compare                          random values   proof           proof
changed end points (new)         311 (56)        132 (56)        132 (56)
cells added                      3,249           2,601           2,518
cells removed                    647             366             369
cells resized                    163             119             136
cells moved                      62              28              28
nets routed again                6,505           4,974           4,821
===============================  ==============  ==============  ==============

3 Revision A1
=============

The patch of revision A1 has 41 gates before mapping: 19 NOR2, 12 NAND2, 6
inverters (two of them for the resets, whose nearest copies are inverted),
one AOI21, one AND2, one OR2 and one AO22, and three registers. The compare
of revision A's and revision A1's synthesized netlists found exactly its ten
end points by proof (three new registers with their clock and data pins,
the data inputs of ``s_axi_rdata[0]``, ``[1]`` and ``[3]``, and the enable
of the register block's clock gate); 28,285 others were proved equal.

Run a1-1 mapped the patch onto 41 spare gates and three spare flops in six
islands around the register block, touched 90 nets (84 routed again whole,
6 kept with their wires on M5 to M7 and given branches) and passed 26 of the
sign-off command's 29 checks, equiv and rtl among them. Three failed:

- frozen: the check counts a V1 via under M1, where it starts, and listed
  87 new V1 vias as changes of M1. M1 itself was unchanged by the XOR of the
  two GDS files. The frozen layers are now V4 to M7, and the mask XOR, which
  fails on any layer outside V1 to M4, holds M1.
- routing: one corner spacing on M2 between a net routed again
  (``u_csr._0313_``) and a held wire (``u_csr._0548_``) at (115.55, 127.81)
  um. The router had taken the held wires as fixed shapes and did not judge
  that rule against them. The stage now checks the rules over the routed
  nets' box on the spliced layout and routes again with a blockage around
  each violation.
- electrical: two address ports met patch gates with no buffer between,
  because the nearest copy of ``s_axi_araddr[2]`` and ``[3]`` was the port
  net. Patch inputs from ports now come from behind their buffers.

The project's proof of the routed netlist also stopped, because the three
new registers sit on spare flops under spare names. The stage now writes the
map from each spare flop to the register's synthesized name, which the
proof applies to its copy of the netlist. In run a1-2 the rule check found
the same corner spacing twice in the first round and none in the second, and
the three failed checks passed when run alone.

4 Run release-1.3
=================

``make signoff`` from a clean checkout of commit 6c476c7 with an empty build
folder rebuilt all four levels and gave SIGNOFF PASS for ``gcdec`` (28
checks), ``gcdec_eco`` (29), ``gcdec_a1`` (29) and ``gcdec_1ghz`` (29).
The layouts of revision A and revision A1 are those of spare-3 and a1-2 (the
same ECO log to the line). The project's own checks passed at every level
but two, both of revision A1: the proof of its routed netlist against its
resynthesized netlist (section 5), and the stage's bad-input test, which
failed on a fault of its own recipe (the negation covered only the first
command of the patch check's run). Commit 190efcc mended the recipe, and the
test then passed on the same build. The run took 128 minutes, and ``make
release`` on the same build then passed the release bars of all four levels
(29, 30, 30 and 30 checks) in 84 minutes. The table
gives the sign-off command's slack by mode and corner, and the project's
clock and C2V figures.

==============================  ============  ============  ============  ============
Figure                          gcdec         gcdec_eco     gcdec_a1      gcdec_1ghz
==============================  ============  ============  ============  ============
setup, func, SS / TT / FF       +53.4 /       +52.4 /       +53.4 /       +47.4 /
                                +261.7 /      +242.1 /      +261.6 /      +239.3 /
                                +336.3 ps     +324.3 ps     +336.6 ps     +294.5 ps
setup, shift, SS                +3,910 ps     +3,887 ps     +3,861 ps     +3,960 ps
hold, func, SS / TT / FF        +15.1 /       +44.2 /       +17.0 /       +26.3 /
                                +10.8 /       +29.6 /       +10.9 /       +20.0 /
                                +11.5 ps      +19.5 ps      +11.2 ps      +12.4 ps
hold, shift, SS / TT / FF       +15.3 /       +44.2 /       +15.3 /       +26.3 /
                                +10.8 /       +29.6 /       +10.7 /       +20.0 /
                                +11.4 ps      +14.8 ps      +11.4 ps      +12.4 ps
clock insertion, SS, derated    337.5 ps      337.7 ps      337.5 ps      345.5 ps
C2V write stage slack, SS       464.8 ps      289.9 ps      464.8 ps      405.6 ps
power, sign-off workload        50.1 mW       50.0 mW       50.1 mW       55.1 mW
static IR drop                  0.65%         0.65%         0.65%         0.72%
==============================  ============  ============  ============  ============

The lines below are from the run's log.

::

    SIGNOFF PASS gcdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    eco_a1: 41 patch gates, 41 gates and 3 registers on spares, 90 nets touched, 84 routed again whole, 6 keep their wires
    eco_a1: rule check over 103.8 66.2 164.8 131.5 um: 0 violations on the routed nets
    def_wires: 6 of 6 nets unchanged on M1 V4 M5 V5 M6 V6 M7
    gds_layer_xor: 6 layers differ: M2(20/0) V1(21/0) V2(25/0) M3(30/0) V3(35/0) M4(40/0)
    PASS spares_kept: 1772 of 1772 spares of the start layout with their master, place and orientation
    PASS func slow clk insertion: latest sink 345.5 ps with the late derate, limit 350 ps; 318.9 ps without

Revision A1 used 41 of the 1,470 spare gates and 3 of the 106 spare flops,
as the spare check counts them: NOR2 11 of 196, NAND2 8 of 196, AOI21 5 of
98, AOI22 3 of 98, OAI21 3 of 98, OAI22 2 of 98, AO22 3 of 98, INV 6 of 294,
``clk`` flops 2 of 98 and ``clk_axi`` flops 1 of 8. It touched 90 nets: 84
were routed again whole and 6 kept their wires and got branches. The rule
check found two violations in the first routing round and none in the
second. The sign-off command counted 0 cells added, removed, resized or
moved and 90 nets routed again, and its frozen check passed on base layers,
clock tree, pins, pin order, outline and V4 to M7. The XOR of revision A's
and revision A1's GDS files differs on V1, M2, V2, M3, V3 and M4 only, so the
change costs six masks. Its worst setup path is revision A's
(``u_csr.weak_flips_q[0]`` to ``u_csr.weak_flips_q[28]``), and its worst hold
is revision A's at TT on ``axi_phase``. Revision B's worst setup path is the
same counter path, +52.4 ps.

5 Revision A1's routed-netlist proof
====================================

In run release-1.3 the project's proof of revision A1's routed netlist
against its resynthesized netlist did not decide. The equivalence checker
found no relation between the registers within its budget in run a1-2, in
seven job variants that ran to their end (651 registers without a partner
in each): the plain job (1,500 s), clock gates taken as enables, registers
that the reset leaves unset chosen after the reset, both of these, mode
settled, the register that synthesis renamed (``s_axi_rdata[0]``) given its
new name, and that with both options. A run with 3,600 s of budget and one
with the kept certificate of revision A's proof as a hint were stopped
after about 15 and 5 minutes, undecided. Revision A's own proof, on the same
spare-cell base, passes, and the two synthesized netlists name their
registers alike (13,346 of revision A's 13,347 registers keep their name in
revision A1; ``s_axi_rdata[0]`` changes its synthesis suffix), so the
routed netlist, which is revision A's with the patch, and revision A1's
netlist, made afresh, differ in their logic. The cause inside the checker
was not isolated.

Run a1-3 proves the same routed netlist in three steps that meet at a
netlist written for the purpose: revision A's synthesized netlist with the
patch file of the metal-only stage written in as plain library cells
(``scripts/patch_netlist.py``: 39 gates, 3 flops, 4 pins patched, and
``s_axi_rdata[0]`` given revision A1's name). The steps are the RTL against
revision A1's synthesized netlist (as before), that netlist against the
patched netlist register by register (mode strict), and the patched netlist
against the routed netlist from an eight-cycle reset, with copies of clock
gates allowed (revision A's layout proof). Each exits 0; the first trials
took under two minutes a step. The second step failed first (exit 1) on the
clocks of the new flops ``uncorrectable_clear_seen_q`` and
``uncorrectable_q``: synthesis of revision A1's RTL puts them behind the
register block's clock gate, and the patch gives them a logic enable on a
free clock (design review row I5). With ``clock_gates: as_enables``, which
lets a library clock gate stand for the enable of its flops, it passes.
Run a1-3 ran on the development build, whose revision A1 layout was made
again by the stage and is the same DEF file as run release-1.3's.

The proof's bad inputs, in ``make a1-test-checks``: the patch with the NOR2
that sets the sticky bit made a NAND2 makes the second step fail (exit 1),
and the patched-netlist writer stops on a compare list without the clock
pin of a new flop (and, tried by hand, without the data pin of another or
without a changed read-data pin).

6 Run release-1.3-2
===================

``make signoff`` from a clean checkout of commit 0b53d5a with an empty build
folder rebuilt all four levels in 122 minutes and gave SIGNOFF PASS for
``gcdec`` (28 checks), ``gcdec_eco`` (29), ``gcdec_a1`` (29) and
``gcdec_1ghz`` (29), and every own check of all four levels passed, revision
A1's three-step proof and its bad inputs included. Its four routed DEF files
are byte for byte those of run release-1.3, the sign-off figures that this
record and the README give are the same (the table of section 4 stands for
both runs), and
``runs/signoff.csv``, which it recorded, is unchanged. ``make release`` on
that build then passed the release bars of all four levels (29, 30, 30 and 30
checks) in 62 minutes. The lines below are from the run's log.

::

    SIGNOFF PASS gcdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gcdec_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    patch_netlist: 39 gates, 3 registers, 4 pins patched, 1 registers renamed
    rename_instances: u_csr.s_axi_rdata[0]$_SDFF_PP1_ as u_csr.s_axi_rdata[0]$_SDFF_PP0_
    equivalence: rtl proof exit 0
    equivalence: patched proof exit 0
    equivalence: layout proof exit 0
    equivalence: patched proof on the changed gate exit 1

In this run the three steps of revision A1's proof took 20 s together.

7 Open and unchecked
====================

No own check of any level is open. What stays open is in the README's list:
the clock insertion margins, the thinnest hold margin and the surviving
mutants. The proofs of the routed netlists leave glitches on clocks and
resets unchecked (``control_rule: off``), and the second step of revision
A1's proof takes a clock gate for the enable of its flops.
