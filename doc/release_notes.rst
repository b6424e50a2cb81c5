.. ============================================================================
.. release_notes.rst : releases of gcdec and what each changed
.. ============================================================================

===================================
Ashgabat-GCD decoder: release notes
===================================

1 Releases
==========

The table lists the releases with the layout runs that each ships and the
commit from which its figures were built.

=======  ==========================================  ==================  ============
Release  Levels                                      Layout runs         Figures from
=======  ==========================================  ==================  ============
1.0      900 MHz, revisions A and B                  route-7, eco-2      99f5e5d
1.1      900 MHz, revisions A and B                  gate-5, eco-6       42e5fd5
1.2      900 MHz, revisions A and B, and 1 GHz       gate-6, eco-7,      62bf556
                                                     ghz-3
1.3      900 MHz, revisions A, B and A1, and 1 GHz,  release-1.3-2       0b53d5a
         with spare cells
1.4      900 MHz, revisions A, B and A1, 1 GHz,      release-1.4         98a9038
         and the square outline at 900 MHz
1.4.1    the levels of release 1.4                   release-1.4.1       9f2432e
=======  ==========================================  ==================  ============

2 Release 1.4.1
===============

2.1 Content
-----------

Release 1.4.1 mends the point at which a codeword takes its CTRL value. A
first beat can wait in the ingest buffer for its slot row behind an outer
decode, and the slot copy of CTRL was loaded when the beat entered its slot,
so a write made long after the beat's transfer acted on that codeword. Every
ingest beat now carries CTRL from its transfer, and a write acts on exactly
the codewords whose first beat is transferred after the edge at which
``s_axi_bvalid`` rises (interface datasheet, section 4). A directed testbench
of its own checks this on revisions A, A1 and B (``make bench-ctrl``). In
revision B the new copies carry CTRL bits 31:28 too, and the sign-off
configuration's frozen clock tree exception names only the flops and lockup
latches that revision B adds, so every sink and gate of revision A stays
under the check.

Every level was laid out again with the new RTL. On the first layout the
codeword buffer's registers came 37.5 ps after every other unit's, the unit
balance lifted the whole tree to them, and revision A's clock insertion
reached 376.8 ps with the late derate against 350 ps. The clock stage now
takes such a unit one level up the tree and stands SRAM delay chains beside
a far tap driver (specification, section 10.4, and the run record of
release 1.4.1).

2.2 Sign-off
------------

One ``make signoff`` on a checkout of commit 9f2432e (run release-1.4.1),
whose build held the stages up to placement from a build of the same inputs,
laid out every level again from its clock tree on and gave SIGNOFF PASS for
``gcdec`` (28 checks), ``gcdec_eco`` (29), ``gcdec_a1`` (29),
``gcdec_1ghz`` (29) and ``gcdec_sq`` (29). Every own check of all five
passed, the square outline's port register spread in shift mode at FF among
them (19.4 ps, the item that release 1.4 left open). ``runs/signoff.csv``
holds the run's figures. ``make release`` was not run on this build.

3 Release 1.4
=============

3.1 Content
-----------

Release 1.4 adds a derivative of revision A for a controller that places
each decoder in a square slot between the PHYs of its two channels: revision
A's RTL, unchanged, in the 900 MHz grade, laid out in a square die of
183.33 um as level ``gcdec_sq`` (specification, section 15). Its outline
follows the rule of section 11.1, its five bank pairs stand in two bands,
its CNU region keeps a corridor above them, its spare islands stand on a
grid of 11 by 11, and each edge carries revision A's ports in revision A's
order. Revisions B and A1 and the 1 GHz grade are not built on it.

The clock tree stage now lays the root's trunk itself, from the clock pin
to a tap among the unit gates, and the tree builder builds below the tap and
the gates (specification, section 10.4). With the spare islands the
builder's own root had come out one level deeper than in release 1.2, and
the insertion delay with the late derate falls from 337.5 to 310.2 ps at
900 MHz and from 345.5 to 319.1 ps at 1 GHz, below release 1.2's 313.0 and
341.1 ps. Every level of the wide outline was built again on the new tree,
revisions B and A1 by their ECO stages. A report of the hold buffers by end
point class was added (``make report-hold-buffers``). Its largest class,
the scan shift paths, has its cause in the chain order, but the stitching by
clock net that took revision A from 6,210 to 3,733 hold buffers on release
1.3's tree failed the SRAM clock trim on the new tree and is not in this
release (run record of release 1.4, section 3).

3.2 Sign-off
------------

One ``make signoff`` from a clean checkout of commit 98a9038 with an empty
build folder (run release-1.4, 130 minutes) rebuilt all five levels and gave
SIGNOFF PASS for ``gcdec`` (28 checks), ``gcdec_eco`` (29), ``gcdec_a1``
(29), ``gcdec_1ghz`` (29) and ``gcdec_sq`` (29); ``runs/signoff.csv`` holds
its figures for all five. Every own check of the four levels of the wide
outline passed. Of the derivative's own checks, all passed but the clock
tree check's port register spread in shift mode at FF (30.2 ps against
30 ps), so the derivative is not signed off, and the miss stands in the
pending list with its cause (run record of release 1.4, section 4).
``make release`` on that build then passed the release bars of all five
(29, 30, 30, 30 and 30 checks, 89 minutes), which judge the sign-off
command's checks and not the project's own.

4 Release 1.3
=============

4.1 Content
-----------

Release 1.3 puts spare-cell islands into the base layers of every level and
makes one change with them in the metal layers alone: revision A1 of the
900 MHz grade, which adds STATUS bit 3 (``uncorrectable``) and reads ID
0x4743_0002. The islands, 98 on a grid of 18.7 x 18.4 um, hold 15 gates,
both ties and a ``clk`` scan flop each, and a ``clk_axi`` scan flop where
AXI registers are near (specification, section 11.3). Revision A1 maps a
patch of 41 gates and 3 registers onto them, and routes its nets on M2 to
M4 with every other wire held, so that only the masks of V1, M2, V2, M3, V3
and M4 change (section 14). Revision B is made again on the new base by the
ECO compare that decides each changed end point by proof, which copies 132
cones where the earlier compare copied 311. Revision A1 is built in the 900
MHz grade on revision A only: it is not built in the 1 GHz grade or on
revision B in this release.

4.2 Sign-off
------------

One ``make signoff`` from a clean checkout of commit 6c476c7 (run
release-1.3, 128 minutes) rebuilt all four levels and gave SIGNOFF PASS for
``gcdec`` (28 checks), ``gcdec_eco`` (29), ``gcdec_a1`` (29) and
``gcdec_1ghz`` (29). ``make release`` on that build then passed the release
bars of all four (29, 30, 30 and 30 checks). Every own check passed but two
of revision A1: the project's proof of its routed netlist against its
resynthesized netlist, which did not decide, and the stage's bad-input test,
whose recipe fault commit 190efcc mended and which then passed on the same
build.

The proof of revision A1's routed netlist now runs in three steps that meet
at revision A's synthesized netlist with the patch written in as plain cells
(run record of release 1.3, section 5). One ``make signoff`` from a clean
checkout of commit 0b53d5a (run release-1.3-2, 122 minutes) then gave SIGNOFF
PASS for all four levels with the same check counts, with every own check of
all four passing, and made the same four routed DEF files and the same
sign-off figures as run release-1.3; ``runs/signoff.csv``, which it recorded,
is unchanged. ``make release`` on that build passed the release bars of all
four (29, 30, 30 and 30 checks, 62 minutes).

5 Release 1.2
=============

5.1 Content
-----------

Release 1.2 adds a 1 GHz speed grade for 4,000 MT/s channels, whose core
clock is the channel rate divided by four, and keeps the 900 MHz grade with
its two revisions signed off. Both grades are built from one RTL with one
flow. ``GCDEC_GRADE`` (``900`` or ``1ghz``) selects the period and the port
budgets in the constraints and the few flow settings that the 1 GHz layout
needed, and each grade builds in its own folder. The 1 GHz grade keeps the
outline, pins and pin order of the 900 MHz grade, so that one abstract
serves both controllers (the two LEF views of run release-1.2 are
identical), and its C2V write stage keeps the 350 ps reserve for the
threshold ECO. Revision B is not built at 1 GHz in this release.

The picture shows the 1 GHz layout of run ghz-3.

.. image:: ../runs/gcdec_1ghz_layout.png
   :width: 480px
   :alt: layout of run ghz-3

5.2 Sign-off
------------

One ``make signoff`` from a clean checkout of commit 62bf556 (run
release-1.2, 85 minutes) rebuilt all three levels and gave SIGNOFF PASS for
``gcdec`` (28 checks), ``gcdec_eco`` (29 checks) and ``gcdec_1ghz`` (29
checks). Every own check of the three passed, the equivalence proofs of the
three routed netlists included. The layouts are those of runs gate-6, eco-7
and ghz-3 (the same DEF files), and ``runs/signoff.csv`` holds the figures
that the run recorded (rows ``gcdec``, ``gcdec_eco`` and ``gcdec_1ghz``).
``make release`` on that build then passed the release bars of all three
(29, 30 and 30 checks). The commits after 62bf556 change documents only. The
runs are described in the run record of release 1.2.

Release 1.2 changes no RTL, so no unit has anything to prove against release
1.1's RTL, and ``make equiv-release`` still proves the changed units of
release 1.1 against release 1.0. The locked bench passes unchanged in both
grades.

5.3 Changes
-----------

The changes of release 1.2 and their reasons are the following.

- The 1 GHz grade has its own limits (locked), sign-off configuration,
  build folder and ``design_1ghz.json``, a copy of ``design.json`` with only
  the clock period changed, written by ``scripts/grade_design.py`` (CI checks
  that it is current). The gate-5 layout timed at 1 GHz failed on 84 end
  points in every group but the C2V stage and the ports (WNS -60.3 ps),
  because synthesis had spent the spare time of every path on area. Synthesis, placement and repair at the period of the grade
  met timing without an RTL change (specification, section 10.7).
- The clock tree of the 1 GHz grade takes leaf clusters of 24 sinks within
  12 um. Its first layout (run ghz-1) gave the tree of the codeword buffer an
  extra level and came to 384.1 ps of insertion with the late derate,
  against 350 ps.
- In both grades the clock tree stage brings the registers that the root
  drives directly (the ``axi_phase`` register and the reset synchronizers)
  to the mean register arrival instead of the latest. Input budgets count
  from the mean, and the ``axi_phase`` input had only 7.0 ps of hold at TT in
  gate-5.
- The clock tree check judges the insertion delay with the late derate, as
  the specification states it. It had judged the nominal figure.
- Revision B's ECO stage starts each copied cell at the median of its pins
  instead of the mean, and its repair no longer sizes down or swaps the
  threshold voltage of revision A's gates. Revision B's worst path in eco-6
  (``u_cwbuf.redecode_bank_stage[3][0]`` to ``u_redecode.weak_count[0]``,
  +13.6 ps) ran through a copied gate placed 34 um from its flop and through
  the read select gates of revision A, which the repair before routing had
  made 142 ps slower on placement estimates. The hold target of 20 ps was
  not the cause. Revision B is made again by its ECO on the new revision A.
- ``make report-slack-groups`` sorts the setup end points of a layout by
  path group. ``make signoff``, ``make release`` and ``make views`` cover all
  three levels, and CI checks the lock, placement and early sign-off of the
  new level.

5.4 Closed
----------

Release 1.2 closed the following items.

- The 1 GHz grade, signed off from the same RTL as the 900 MHz grade, with
  the same outline, pins and pin order (frozen check against the 900 MHz
  routed layout), its clock tree within the 350 ps insertion limit with the
  late derate, and its C2V write stage above the 350 ps reserve.
- Revision B's worst path, named, and its cause in the ECO stage fixed.
- The ``axi_phase`` hold at TT (table in section 5.5). The worst hold of
  revision A over all corners is now at FF on ``scan_in[3]``.
- The clock tree check, which now judges the derated limit of the
  specification.

5.5 Against release 1.1
-----------------------

The table compares the two releases of the 900 MHz grade.

==================================  ======================  ======================
Figure                              Release 1.1             Release 1.2
==================================  ======================  ======================
revision A run                      gate-5                  gate-6
revision A setup WNS at SS          +56.8 ps                +53.7 ps
revision A worst hold               +7.0 ps (TT)            +8.9 ps (FF)
``axi_phase`` hold at TT            +7.0 ps                 +10.6 ps
clock insertion, SS, late derate    313.5 ps                313.0 ps
clock skew, all sinks               73.9 ps                 67.8 ps
revision A power                    49.5 mW                 49.5 mW
revision B run                      eco-6                   eco-7
revision B setup WNS at SS          +13.6 ps                +30.8 ps
revision B worst hold               +10.3 ps                +11.9 ps (FF shift)
ECO cells added / resized / moved   3,052 / 825 / 88        3,249 / 163 / 62
1 GHz grade                         none                    ghz-3, +22.8 ps
==================================  ======================  ======================

By the design's bench alone, which is what a release counts, revision A
catches 26 mutants of 30 over all modules and 17 of 20 in control logic in
release 1.2, against 27 and 18 in release 1.0.

6 Release 1.1
=============

Release 1.1 is the hand-off of the 900 MHz grade at commit 91ee440, with its
figures from commit 42e5fd5 (runs gate-5 and eco-6). It closed the starting
utilization (49.16% as synthesized against 52%), added register-group clock
gates with a 34% cut in clock and register power, and made revision B again
on the gated layout. It also closed one ``make signoff`` of both revisions
from a clean checkout and the equivalence proofs of both routed netlists.

7 Release 1.0
=============

Release 1.0 closed the outer iteration goal, the fixed outline, the SRAM
clock trim on the routed layout, the revision B ECO with its own sign-off
configuration and the hand-off views.

8 RTL freeze and later changes
==============================

The RTL was frozen at the commit that set NUM_CNU to 1 and dropped the
unused package constants, and the outline was derived from that netlist (die
266.76 x 133.38 um). Each later change is named with its reason in its
commit. The table lists them by release.

=======  ===================================  ==============================================
Release  Change                               Reason
=======  ===================================  ==============================================
1.0      The CNU overlaps consecutive         The bench's outer iteration took 810 cycles a
         checks.                              sweep against the target of about 640.
1.0      The weak-position registers of the   The sign-off RTL check pairs them without an
         ingest unit are named alike in the   exception.
         RTL and the netlist.
1.1      Register-group clock gates.          The netlist started above the 52% for which
                                              the outline was sized, and the held registers
                                              spent clock and register power.
1.1      The list registers of the CNU and    Their elements have gates of their own, and
         the power tables of the row          the sign-off RTL check could not read them as
         decoder are packed arrays.           unpacked arrays.
1.2      None.
1.3      None.
1.4      None.
1.4.1    CTRL travels with every ingest       A first beat can wait in the ingest buffer for
         beat, and a codeword's slot copy     its slot row behind an outer decode, and took
         is loaded from its first beat's.     the CTRL value of the moment it entered its
                                              slot, not of its transfer (interface
                                              datasheet, section 4).
=======  ===================================  ==============================================

Revision B's RTL, model and testbench changes are patches in ``eco/``, which
the build applies to a copy, so that ``make`` still rebuilds revision A.
