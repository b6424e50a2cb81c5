.. ============================================================================
.. README.rst : revision B patches and how the build applies them
.. ============================================================================

=========================
gcdec revision B sources
=========================

1 Patches
=========

Revision B adds the C2V threshold, which the specification describes in its
revision B section, as patches on revision A's sources. Revision A's rtl/,
model/, tb/ and tests/ stay as they are, so that the build still makes
revision A's database from them. The table lists what each patch changes.

==============  ==============================================================
Patch           Content
==============  ==============================================================
rtl.patch       CTRL bits 31:28 held in the register block (threshold_q) and
                read back, reset value 0xF002_6088, the field carried by
                revision A's 32-bit CTRL copies in the ingest buffer and the
                buffer slots and by the outer controller to the CNU like
                kappa_offset, and the forcing in the CNU's message formatting
                (format_message), which feeds both the C2V write register and
                the decision lookup
model.patch     the model's message formation with the threshold, the
                threshold field of the configuration (reset value 15), the
                check-node case lines with the threshold, a self-test of the
                forcing, and the generator's new cases
tb.patch        the new CTRL reset value and field in the top-level testbench,
                the threshold port of the CNU unit testbench, and a ``cases``
                plusarg that names the folder of the test cases in both
==============  ==============================================================

The generator in model.patch writes revision B's cases. They are not kept in
the repository, because they follow from the patched generator and would
otherwise be a second copy of it to keep in step. The new cases are these:

- The check-node case has relative costs below, at and above thresholds 0, 7
  and 15, the same lists under four thresholds, and a random threshold for
  every random check.
- The registers case has two codeword pairs whose second codeword is decoded
  with the threshold at 0 and at 6, written in the middle of the codeword
  before it. The threshold is written back to 15 after each pair.
- The redecode case has a codeword that needs one iteration more than in
  revision A, and one whose result changes when the entries at the threshold
  are forced or the entries one above it are kept.

2 Build
=======

eco/source.mk is included by the Makefile after the bench's make file. Its
targets are listed below. The copy lives in $(BUILD)/revb/src. It is made
again only when the content of the patches, revision A's sources or the
make file changes, and the bench builds only when the copy's own sources
differ.

====================  ========================================================
Target                Action
====================  ========================================================
revb-src              copies rtl/, model/, tb/, models/ and tests/, applies the
                      three patches with ``patch -p1`` and no fuzz (a reject
                      stops the build), writes revision B's cases with the
                      patched generator and writes design.json with paths from
                      the project root
revb-model            the patched model's self-test, and the same with bad
                      inputs, which must fail
revb-bench            the twelve runs of the bench on revision B's RTL
revb-bench-cnu        the CNU unit bench on revision B's RTL
revb-bench-fourstate  the bench runs in the four-state simulator
revb-bench-xcheck     the short four-state run after reset
revb-scan-sim         the scan shift simulation of revision B's final netlist
====================  ========================================================

A patch is remade from a private copy of the sources with the change in it,
for example ``diff -ruN a/rtl b/rtl > eco/rtl.patch`` with ``a`` holding
revision A and ``b`` revision B.
