.. ============================================================================
.. eco_compare_revision_b.rst : run eco-8, revision B with the proved compare
.. ============================================================================

==================================================
Run eco-8: revision B with the proved ECO compare
==================================================

1 Cause
=======

The ECO stage copies into revision A's routed database the fan-in cone of
every end point that the compare lists. The earlier compare judged an end
point by the value of its cone over random vectors and fell back to the
netlists' structure where a value was nearly constant. In eco-7 it listed
311 changed end points, 72 of them in units that the patch does not edit
(design review, row H5), and revision B's worst path ran through such a
cone.

2 Fix
=====

The compare (``flow/eco_compare.py``) now reads both synthesized netlists
and the cell functions of the Liberty files, cuts them at the outputs of
registers, clock gates and macros, and builds one and-inverter graph over
shared inputs, which are the ports and those outputs paired by name. Each
end point present in both netlists gets the exclusive or of its two cones
as an output. Pairs alike in structure fold to zero at once. ABC's SAT
sweeper then reports each remaining output as proved equal, different
(with a counterexample) or undecided, and an undecided output is tried
alone with a plain SAT call. A point still undecided after that is listed
as changed and named in the log. A register, clock gate or macro whose
kind differs between the two netlists changes at every input pin.

The equivalence checker then checks the list. Both netlists are written
again with every listed end point fed from an input of its own and every
register of revision B without a partner replaced by inputs, and the two
are proved equal register by register. The list is kept only when that
proof passes, so an end point that the compare missed stops the build.
``make revb-test-compare`` ties the data input of a flop to its own output
in a copy of revision A's netlist. The compare must list exactly that end
point, and when the same end point is left off the list the proof must fail.

::

    changed u_clkrst.u_core_reset_sync.second_stage$_DFF_P_/D
    eco_compare: 0 end points new, 1 changed (1 proved different, 0 undecided), 0 removed, 28288 proved equal (13.5 s)
    eco_compare: proof of the end points left off the list exit 0
    eco_compare: u_clkrst.u_core_reset_sync.second_stage$_DFF_P_/D left off the list on request
    [eqcheck] Verdict: NOT-EQUIVALENT (exit 1)
    eco_compare: proof of the end points left off the list exit 1

3 Run eco-8
===========

Run eco-8 is the ECO stage with the new compare on the routed database of
gate-6, the start of eco-7. The compare's lines:

::

    eco_compare: 28289 end points in A, 28345 in B (9.4 s)
    eco_compare: 28289 common end points, 23575 alike in structure, 14578 inputs, 320923 AND nodes, 0 undriven nets (10.4 s)
    eco_compare: 56 end points new, 132 changed (132 proved different, 0 undecided), 0 removed, 28157 proved equal (15.7 s)
    eco_compare: cut netlists in build/revb/flow/eco/proof/in: 188 end points cut, 28 instances of B without partner replaced by 28 inputs
    [eqcheck] Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...

All 132 changed end points lie in the CNU (128) and the register block's
read data (4, ``s_axi_rdata[31:28]``), and the 56 new ones belong to the 28
new registers. The earlier compare listed all of these among its 311. The
compare and its proof take about 21 s, against 47 s for the earlier compare
on the same netlists. Revision B's routed netlist was then proved equal to
the patched RTL in the project's two proofs (``make revb-equiv``, both exit
0).

The table compares the ECO stage's own figures with those of eco-7. Slack is
from the stage's extraction after its last repair.

=====================================  ================  ================
Figure                                 eco-7             eco-8
=====================================  ================  ================
changed end points (new)               311 (56)          132 (56)
gates copied, inverters                1,045, 72         498, 44
gates of revision A removed            647               366
cells added                            3,249             2,601
cells removed                          647               366
cells resized                          163               119
revision A's cells moved               62                28
nets routed again                      6,505             4,974
router DRC violations                  0                 0
setup WNS at SS                        +20.9 ps          +27.6 ps
hold WNS at FF                         +19.7 ps          +19.7 ps
=====================================  ================  ================

4 Sign-off checks
=================

The sign-off command ran its frozen, slack and goals checks on eco-8
(``--only slack,frozen,goals``). Frozen and slack passed, and the move goal
passed with 28 cells. The other goals failed only because their figures
come from checks that were left out (bench, size).

::

    PASS  frozen       5 of 5 items passed, 97 s
    PASS  slack        36 of 36 items passed, 349 s
    figures: period_ns=1.111 setup_slack_ns=0.049293 hold_slack_ns=0.012194

The table gives the sign-off command's own figures against eco-7's.

=====================================  ================  ================
Figure                                 eco-7             eco-8
=====================================  ================  ================
setup WNS, SS                          +30.8 ps          +49.3 ps
hold WNS (FF, shift mode)              +11.9 ps          +12.2 ps
cells added                            n/a               2,601
cells removed                          n/a               383
cells resized                          n/a               44
cells moved (at most 300)              62                28
nets routed again                      n/a               5,574
=====================================  ================  ================

5 Not checked
=============

eco-8 has not been through the whole sign-off. The views, the bench on the
routed netlist, the scan shift simulation, the electrical checks, DRC and
LVS were not run on it, and the release keeps eco-7.

The compare pairs registers, clock gates and macros by instance name, so a
register that synthesis renamed counts as removed and new. Removed end
points stop the build, as before, because the ECO stage adds but does not
remove registers. An undriven net is an input of its own netlist, so two
undriven nets never compare equal.
