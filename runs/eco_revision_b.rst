.. ============================================================================
.. eco_revision_b.rst : runs eco-1 and eco-2, the revision B threshold ECO
.. ============================================================================

=========================================
Runs eco-1 and eco-2: revision B ECO
=========================================

1 Stage
=======

Revision B is made by the ECO stage (``make revb-eco``) on the final routed
database of revision A's run route-7. The stage compares the synthesized
netlists of both revisions, copies the changed registers' fan-in cones into
the database, puts each new flop on the clock leaf of a neighbouring
register of its unit and into the nearest scan chain, legalizes the new
cells with every cell of revision A locked, repairs only the new cells and
the changed cones, routes the touched nets again and fills. The clock tree,
the macros, the pins and the outline are frozen. Both runs found the same
change: 58 new and 210 changed end points, whose cones took 737 gates and
90 inverters of revision B and removed 548 gates of revision A.

2 Run eco-1
===========

The stage itself passed (router DRC 0, 195 cells moved). One leaf buffer of
the clock tree had been shifted by one site in a repair step. The stage now
collects every cell of the clock network, holds them out of repair, locks
them in every legalization and sets back any that moved, and the frozen
check passed.

The whole sign-off then failed five checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 216 s
           fail SS: 128 of 76753 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   12 of 13 items passed, 221 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between: in_valid, ...
   FAIL  slack        34 of 36 items passed, 227 s
           fail hold/func/FF: -0.001547 ns, u_outer_ctrl.cnu_threshold[0]$_DFFE_PP_/QN to u_vnu.v2c_list[105]$_DFF_P_/SI
   ERROR power        0 of 1 items passed, 783 s
           error run: the parasitics do not fit the layout (net u_outer_ctrl.slot_config\[61\]$_DFFE_PP_ not found)

The new cells had been named with bare brackets, while the cells that came
from revision A's netlist carry escaped ones. The netlist and the parasitics
written from the database then named a new flop differently, so its nets
lost their parasitics, the power and drop runs could not place them, and
the unloaded scan connection missed hold. The stage now escapes the
brackets. The cone copy had also hung new logic on three input ports' own
nets, which rank first among nets of equal value, and on five ports that
revision A did not read (``s_axi_wdata[31:28]``, ``s_axi_wstrb[3]``). Port
nets now rank last, and an unread port gets an input buffer. Hold is
repaired to the 20 ps margin of revision A's flow instead of 5 ps. The
other 24 checks passed, among them frozen, equiv, rtl, bench, gatesim,
mutants, routing, drc and lvs.

3 Run eco-2
===========

Run eco-2 is eco-1 with these changes. Five input buffers were added for the
newly read ports. ``make signoff`` gave SIGNOFF PASS for revision B, and every
own check of revision B passed, among them the macro places against
revision A and the equivalence proof of the routed netlist against the
patched RTL:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 154 s
           note: clock_tree: frozen.except allows 33 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  slack        36 of 36 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  rtl          7 of 7 items passed, 570 s
   SIGNOFF PASS gcdec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS eco_macros: 18 macros at their places of revision A
   PASS c2v_slack: CNU 0: worst slack 132.6 ps at SS
   Verdict: EQUIVALENT (exit 0)

The release bars (``signoff run --release``) on the same layout:

.. code-block:: text

   SIGNOFF PASS gcdec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The threshold compare took 296 ps of the C2V write stage's 428.8 ps at SS,
inside the 210 to 340 ps that the reserve was sized for. The new cells also
lie on the decision lookup, which the reserve did not cover (design review,
row E1); the stage's repair of the changed cones closed those paths.

4 Figures
=========

The table compares revision A's layout with both ECO runs. Slack is from
the ECO stage's own extraction at SS and FF, except where noted.

============================  ============  ============  ============
Figure                        route-7 (A)   eco-1         eco-2
============================  ============  ============  ============
cells added                   n/a           1,231         1,503
cells removed                 n/a           548           548
cells resized                 n/a           1,445         1,656
cells of revision A moved     n/a           195           257
nets routed again             n/a           2,191         2,719
router DRC violations         0             0             0
setup WNS, SS                 +44.0 ps      +64.8 ps      +64.4 ps
hold WNS, FF                  +15.1 ps      +7.5 ps       +14.8 ps
sign-off setup WNS, SS        +58.1 ps      n/a           +69.1 ps
sign-off hold WNS, FF         +15.2 ps      -1.5 ps       +14.8 ps
C2V write stage slack, SS     428.8 ps      165.9 ps      132.6 ps
clock skew, SS                70.7 ps       71.2 ps       72.0 ps
sign-off verdict              PASS          FAIL (5)      PASS
============================  ============  ============  ============

The sign-off command counts the change by its own rules: in eco-2 1,503
cells added, 566 removed, 1,258 resized, 257 moved (goal at most 300) and
4,946 nets rerouted. The first slack rows are the ECO stage's figures
before (route-7) and after the stage.
