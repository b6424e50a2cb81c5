.. ============================================================================
.. gating_release_1_1.rst : runs gate-1 to gate-3, register-group gates
.. ============================================================================

==================================================
Runs gate-1 to gate-3: register-group clock gates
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
release 1.1 (gate-2)         52,203  13,147     200     49.16%       51.99%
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

3 Figures
=========

The table compares route-7 with gate-2. gate-2's layout figures come from
the routed, repaired layout before the SRAM clock trim, with the flow's own
extraction, and its power from a sign-off power run on that layout (not a
signed-off layout).

========================================  ======================  ============================
Figure                                    route-7                 gate-2
========================================  ======================  ============================
cells, synthesized                        63,321                  52,203
area, synthesized (synthesis units)       17,577.8                16,414.9
placed area with macros                   19,331 um2              18,042 um2
start, as synthesized / with scan         52.6% / 55.4%           49.16% / 51.99%
clock gates / flops behind group gates    10 / none               200 / 8,877
setup WNS at SS, routed                   +58.1 ps (sign-off)     +60.7 ps (flow)
hold WNS, routed                          +15.2 ps (sign-off)     +14.8 ps (flow)
clk insertion, latest register, SS        316.4 ps                340.2 ps
skew over all sinks at SS                 70.7 ps                 94.9 ps
SRAM clock leads at SS                    43.8 to 49.1 ps         43.6 to 49.3 ps before trim
router DRC                                0                       0
power, sign-off workload                  54.2 mW                 48.7 mW
clock / registers / logic                 4.8 / 7.9 / 2.7 mW      3.7 / 3.7 / 2.4 mW
========================================  ======================  ============================

The sign-off command's power and clocks checks were run on gate-2's routed
layout before the trim (``signoff run --only power,clocks``, written out by
the flow's ECO stage). Clock and register power fell from 12.6 to 7.4 mW,
41% less, on the same workload, which meets the aim of a quarter; the SRAMs'
38.9 mW are unchanged. The clocks check passed all 13 items: mean clk
arrival 298.1 ps at SS, skew 72.3 ps by its measure, port registers within
28.9 ps of the mean and clock slew at most 29.8 ps. The flow's own trim stage
counts the skew over every sink with the SRAM clock pins and their 40 to
60 ps leads, which is what fails.

::

    figures: power_mw=48.698
    PASS  clocks       13 of 13 items passed, 480 s

4 Open
======

gate-2 is not signed off, so release 1.1 has no signed-off layout: the
register spread of the gated tree leaves no room under the 80 ps skew limit
for the SRAMs' 40 to 60 ps leads (tb/pending). The C2V write stage
slack, SLVT share, IR drop, port register balance and the clk_axi tree were
not measured on gate-2. Revision B's patches were rebased on the gated RTL
(its bench passes 12 of 12, and the CNU bench passes), but its ECO was not
made again on a gated layout. The equivalence of the release 1.1 RTL with
the release 1.0 RTL was not tried; the locked bench stands for it. The
sign-off mutant run catches 25 of 30 mutants (release 1.0: 27) and 16 of 20
control mutants (18), with a draw that follows the changed RTL (tb/pending).
