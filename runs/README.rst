.. ============================================================================
.. README.rst : table of the layout runs of gcdec
.. ============================================================================

==========
Run table
==========

Each row is a run that decided something; its record is named in the last
column. Slack is at SS in the functional mode, hold the worst over both
modes at FF. Areas are placed standard cells without fill, taps or macros.
Figures that involve an SRAM rest on the typical-only fake SRAM views and are
estimates.

=============  ============  =========  =====  ========  ========  =====  ============  ==================
Run            Stage         WNS        TNS    Hold      Overflow  DRC    Cell area     Record
=============  ============  =========  =====  ========  ========  =====  ============  ==================
size-trial     synthesis     n/a        n/a    n/a       n/a       n/a    8,582 um2     sizing.rst
place-cnu2     placement     +44.5 ps   0      n/a       n/a       n/a    11,217 um2    sizing.rst
route-1        sign-off      +51.2 ps   0      +12.2 ps  0         0      10,649 um2    route_signoff.rst
route-2        sign-off      +23.5 ps   0      +10.7 ps  0         0      10,708 um2    route_signoff.rst
route-3        sign-off      +64.2 ps   0      +7.4 ps   0         0      10,669 um2    route_signoff.rst
route-4        sign-off      +49.8 ps   0      +10.2 ps  0         0      10,692 um2    route_signoff.rst
route-5        sign-off      +78.9 ps   0      +13.9 ps  1         0      11,023 um2    closure_revision_a.rst
route-6        SRAM trim     +33.0 ps   0      +15.2 ps  0         0      n/a           closure_revision_a.rst
route-7        sign-off      +58.1 ps   0      +15.2 ps  0         0      10,981 um2    closure_revision_a.rst
eco-1          sign-off      n/a        0      -1.5 ps   0         0      n/a           eco_revision_b.rst
eco-2          sign-off      +69.1 ps   0      +14.8 ps  0         0      11,063 um2    eco_revision_b.rst
gate-1         SRAM trim     n/a        n/a    n/a       n/a       n/a    9,039 um2     gating_release_1_1.rst
gate-2         SRAM trim     +60.7 ps   0      +14.8 ps  1         0      9,303 um2     gating_release_1_1.rst
gate-3         clock tree    n/a        n/a    n/a       n/a       n/a    n/a           gating_release_1_1.rst
gate-4         sign-off      +32.3 ps   0      +11.6 ps  0         0      9,303 um2     gating_release_1_1.rst
eco-3          sign-off      n/a        n/a    n/a       0         0      n/a           gating_release_1_1.rst
gate-5         sign-off      +56.8 ps   0      +7.0 ps   0         0      9,304 um2     gating_release_1_1.rst
eco-4          sign-off      n/a        0      n/a       0         0      n/a           gating_release_1_1.rst
eco-5          sign-off      n/a        0      n/a       0         0      n/a           gating_release_1_1.rst
eco-6          sign-off      +13.6 ps   0      +10.3 ps  0         0      n/a           gating_release_1_1.rst
release-1.1    sign-off      +56.8 ps   0      +7.0 ps   0         0      9,304 um2     gating_release_1_1.rst
release-1.1-2  sign-off      +56.8 ps   0      +7.0 ps   0         0      9,304 um2     gating_release_1_1.rst
ghz-1          own checks    +38.1 ps   0      +17.9 ps  0         0      9,369 um2     grade_release_1_2.rst
ghz-2          own checks    +36.9 ps   0      +14.2 ps  0         0      9,369 um2     grade_release_1_2.rst
ghz-3          sign-off      +22.8 ps   0      +14.3 ps  0         0      9,369 um2     grade_release_1_2.rst
gate-6         sign-off      +53.7 ps   0      +8.9 ps   0         0      9,304 um2     grade_release_1_2.rst
eco-7          sign-off      +30.8 ps   0      +11.9 ps  0         0      n/a           grade_release_1_2.rst
release-1.2    sign-off      +22.8 ps   0      +14.3 ps  0         0      9,369 um2     grade_release_1_2.rst
eco-8          slack         +49.3 ps   0      +12.2 ps  0         0      n/a           eco_compare_revision_b.rst
spare-1        clock tree    +44.7 ps   0      +15.1 ps  n/a       n/a    n/a           spares_release_1_3.rst
spare-2        clock tree    +24.8 ps   0      +18.7 ps  n/a       n/a    n/a           spares_release_1_3.rst
spare-3        clock tree    +33.8 ps   0      +19.8 ps  n/a       n/a    n/a           spares_release_1_3.rst
ghz-4          own checks    +42.7 ps   0      +11.4 ps  0         0      n/a           spares_release_1_3.rst
eco-9          ECO stage     +36.8 ps   0      +20.4 ps  0         0      n/a           spares_release_1_3.rst
a1-1           sign-off      n/a        0      n/a       0         1      n/a           spares_release_1_3.rst
a1-2           three checks  n/a        n/a    n/a       0         0      n/a           spares_release_1_3.rst
release-1.3    sign-off      +53.4 ps   0      +10.8 ps  0         0      10,218 um2    spares_release_1_3.rst
a1-3           proof         n/a        n/a    n/a       n/a       n/a    n/a           spares_release_1_3.rst
release-1.3-2  sign-off      +53.4 ps   0      +10.8 ps  0         0      10,218 um2    spares_release_1_3.rst
sq-1           placement     +28.4 ps   0      n/a       n/a       n/a    n/a           square_release_1_4.rst
sq-2           placement     +28.6 ps   0      n/a       n/a       n/a    n/a           square_release_1_4.rst
sq-3           timing        +64.2 ps   0      +13.3 ps  0         n/a    n/a           square_release_1_4.rst
root-1         clock tree    n/a        n/a    n/a       n/a       n/a    n/a           square_release_1_4.rst
root-2         own checks    n/a        n/a    n/a       0         n/a    n/a           square_release_1_4.rst
root-3         timing        +31.8 ps   0      +16.2 ps  0         n/a    n/a           square_release_1_4.rst
hold-1         report        n/a        n/a    n/a       n/a       n/a    n/a           square_release_1_4.rst
hold-2         timing        +61.6 ps   0      +14.0 ps  0         n/a    n/a           square_release_1_4.rst
hold-3         SRAM trim     +51.8 ps   0      +13.9 ps  0         n/a    n/a           square_release_1_4.rst
sq-4           timing        +40.1 ps   0      +7.2 ps   0         n/a    n/a           square_release_1_4.rst
release-1.4    sign-off      +31.8 ps   0      +15.9 ps  0         0      10,188 um2    square_release_1_4.rst
ctrl-1         sign-off      +36.9 ps   0      +16.5 ps  0         0      10,372 um2    ctrl_release_1_4_1.rst
release-1.4.1  sign-off      +19.3 ps   0      +10.4 ps  0         0      10,238 um2    ctrl_release_1_4_1.rst
=============  ============  =========  =====  ========  ========  =====  ============  ==================

place-cnu2 is the first placement of the full RTL with two check-node units,
before NUM_CNU was set to 1 (synthesis at 11,217 um2 of cells then). The
size-trial row gives the synthesized cell area with one unit. Runs route-5
to route-7 carry the overlapped CNU at the fixed outline; route-6 stopped at
the SRAM clock trim, and its figures are those of its routed layout.
route-7 signs off revision A of release 1.0. eco-1 and eco-2 are revision B,
made by the ECO stage on route-7's routed database; eco-2 signs it off. The
overflow of route-5 was one track on one global-route
edge, which detailed routing cleared.

Runs gate-1 to gate-5 are release 1.1, with register-group clock gates. Their
cell areas are those of placement (design area less the macros), and gate-2's
slack and hold are the flow's own figures on the routed layout, before the
SRAM clock trim that stopped it. gate-4 and its ECO run eco-3 failed
sign-off (the RTL check could not read the RTL; revision B's frozen-tree
exceptions). eco-4, on gate-5, failed sign-off on one pin 0.6 ps over the
slew limit, and eco-5 on five pins. gate-5 signs off revision A of release
1.1 and eco-6, made by
the ECO stage on gate-5's routed database, revision B; ``runs/signoff.csv``
holds their recorded figures (rows ``gcdec`` and ``gcdec_eco``). Hold is the
worst over both modes and all three corners. Run release-1.1 is ``make
signoff`` from a clean checkout, which rebuilt gate-5 and eco-6 to the same
DEF files and signed off both; its row gives revision A's figures.
release-1.1-2  repeated it after the zeros case was added to the sign-off's
extra bench, with the same layout and figures.

Runs ghz-1 to ghz-3 are the 1 GHz grade (level ``gcdec_1ghz``), built from
the same RTL with the grade's constraints. ghz-1 and ghz-2 stopped at the
project's own checks of the routed layout, and their slack and hold are the
flow's own figures on it. ghz-1 missed the insertion limit, and ghz-2 took
the larger leaf clusters that closed it. ghz-3 adds the levelling of the
root's registers to the mean arrival and passed every sign-off check but the
record, which had no row for the new level yet. gate-6 is revision A of the
900 MHz grade with that levelling, and eco-7 revision B made on it by the
ECO stage with copied cells at the median of their pins and no downsizing
in its repair. Their figures are from the sign-off command. Run release-1.2
is ``make signoff`` from a clean checkout, which rebuilt all three and
signed them off; its row gives the 1 GHz grade's figures.

Run eco-8 is revision B made again on gate-6's database with the ECO compare
that decides each end point by proof. Its slack and hold are from the
sign-off command's slack check, and it was not signed off as a whole.

Runs spare-1 to spare-3 are the 900 MHz grade with spare-cell islands, up to
the clock tree, whose slack and hold are the flow's own figures after the
tree. spare-3 is the base of release 1.3, and ghz-4 the 1 GHz grade on it,
with the flow's figures on its routed layout and the project's own checks.
eco-9 is revision B made again on it, with the flow's figures after the ECO
stage's repair. a1-1 is the first sign-off of revision A1, which failed three
checks (one routing violation among them), and a1-2 the same with their fixes,
run through those three checks alone. Run release-1.3 is ``make signoff`` from
a clean checkout, which rebuilt all four levels; its row gives revision A's
figures, and the run record gives the others. a1-3 is the project's proof of
revision A1's routed netlist in three steps, on the development build's
revision A1 layout (the same DEF file as release-1.3's). Run release-1.3-2 is
``make signoff`` from a clean checkout with that proof, which made the same
layouts and figures as release-1.3.

Runs sq-1 to sq-4 are the square-outline derivative: sq-1 and sq-2 are
placements, whose slack is the flow's placement estimate, and sq-3 and sq-4
routed layouts timed by the sign-off command's timing check alone, sq-3 on
release 1.3's clock tree and sq-4 on the root's trunk. root-1 to root-3 are
the three attempts at the clock root on revision A of the 900 MHz grade
(root-1 changed nothing, root-2 failed the port register check at FF), and
root-3's figures are from the sign-off timing check. hold-1 is the hold
buffer report on release-1.3-2's revision A layout, hold-2 revision A with
the chains stitched by clock net, timed by the sign-off timing check, and
hold-3 the same stitching on the root's trunk, which stopped at the SRAM
clock trim (the flow's figures). Run release-1.4 is ``make signoff`` from a
clean checkout, which rebuilt all five levels; its row gives revision A's
figures, and the run record gives the others.

Run ctrl-1 is ``make signoff`` from a clean checkout of the RTL that takes
CTRL at a first beat's transfer, stopped during revision B, after revision A
had passed the sign-off command and failed the project's clock tree check;
its row gives revision A's figures. Run release-1.4.1 is ``make signoff`` on
a checkout of the clock stage's fix, with the stages up to placement carried
over from ctrl-1's build; its row gives revision A's figures, and the run
record gives the others.

