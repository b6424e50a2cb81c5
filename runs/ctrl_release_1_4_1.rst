.. ============================================================================
.. ctrl_release_1_4_1.rst : CTRL copy point and revision B's frozen tree
.. ============================================================================

=====================================================
Run record: the CTRL copy point and release 1.4.1
=====================================================

1 The CTRL copy point
=====================

A codeword was decoded with the CTRL value of the moment its first beat left
the ingest buffer, not of its transfer. The ingest unit takes a first beat
into its head register at the port, but moves it into its slot only when
row 0 of the slot is free, which can be thousands of cycles later behind an
outer decode of the codeword two earlier. The outer controller loaded the
slot copy of CTRL from the live register on the codeword start event that
follows that move. A write made after the transfer, while the beat waited,
therefore acted on the codeword, although the interface datasheet (section
4) lets only a write within four cycles of the transfer do so.

The fix carries CTRL with every beat. The head and skid registers take it at
the beat's transfer, the codeword start event carries the first beat's
value, and the slot copies load from it. CTRL is the only per-codeword value
that was taken from a live register there; the codeword ID already travels
with the beat. In revision A the copies add 54 flops (18 live bits in the
head register, the skid register and the start event); revision B adds bits
31:28 of each.

The directed run of the CTRL copy point (specification, section 12) was
built on the RTL before the fix and after it, for revisions A, A1 and B. On
the old RTL it fails on all three revisions with 17 errors, the first of
them on the case of the waiting first beat:

::

    waiting: codeword 2 first beat taken at edge 1196, row 0 of codeword 0 left at edge 9663
    waiting: codeword 2 status 75, expected 45
    ERROR cycle 23452: codeword 2 left with status 75, expected 45 (CTRL 00026084 in force at its first beat)

In the sweep of write times, a first beat that entered its slot at once took
the new value at offsets 0 and +1 as well, and a first beat that waited in
the head or skid register took it at every offset up to +6. After the fix
the run passes on all three revisions:

::

    waiting: codeword 2 status 45, expected 45
    boundary free: new CTRL at offsets -6 -5 -4 -3 -2 -1; old CTRL at offsets 0 1 2 3 4 5 6
    boundary head: new CTRL at offsets -6 -5 -4 -3 -2 -1; old CTRL at offsets 0 1 2 3 4 5 6
    boundary skid: new CTRL at offsets -6 -5 -4 -3 -2 -1; old CTRL at offsets 0 1 2 3 4 5 6

An offset is the edge at which ``s_axi_bvalid`` rises less the edge of the
first beat's transfer. A codeword now takes a write exactly when its first
beat is transferred at a later edge, which the datasheet now states.

2 Revision B's frozen clock tree
================================

Revision B's sign-off configuration keeps the clock tree of revision A's
routed layout and excepts the sinks that the ECO adds. Its patterns matched
whole registers that revision A already has, both slot copies of CTRL with
their clock gates and the register block's write data register, so about 54
existing sinks stood outside the comparison. The patterns now name CTRL bits
31:28 of each register that carries them, the ingest copies among them, and
the CNU's threshold registers. On the layout of this release the check
passes with every exception used:

::

    pass clock_tree: 0 changes
    pass listed: 0 frozen.except names that match no change
    note: clock_tree: frozen.except allows 50 changes

The 50 changes are the 40 new flops (threshold_q, write_data_q[31:28],
head_config, skid_config and codeword_start_config [31:28], both slot copies
[31:28], cnu_threshold and the CNU's two threshold registers) and 10 lockup
latches, counted in the start and final DEF files of the check. No clock gate
or existing flop is among them.

3 The clock tree of the new layout
==================================

The first layout of the mended RTL (run ctrl-1, a ``make signoff`` from a
clean checkout of commit a4197aa, stopped after revision A and part of
revision B) gave SIGNOFF PASS for ``gcdec`` with 28 checks, but the
project's clock tree check failed at SS:

::

    FAIL func slow clk insertion: latest sink 376.8 ps with the late derate, limit 350 ps; 352.4 ps without (u_clkrst.u_core_reset_sync.first_stage$_DFF_P_/CLK)

The 1 GHz grade's layout of the same commit failed the same way (355.1 ps),
and the square outline passed (340.3 ps). The clock stage's unit balance
lifts every unit's registers to the latest unit's, and its target had risen
from 301.8 ps in release 1.4 to 359.0 ps:

::

    cts_post: u_gate_row_decoder.u_icg                  2127 registers, latest 299.7 ps,  3 balance buffers,   0.4 ps to the target
    cts_post: u_gate_ingest.u_icg                       1437 registers, latest 297.0 ps,  3 balance buffers,   0.4 ps to the target
    cts_post: 113 balance buffers, target 359.0 ps, latest register 359.0 ps at the slow corner

The codeword buffer's registers set that target, 37.5 ps after every other
unit's after the SRAM clocks had been tapped. The tree under its gate ran
from the gate at (153, 55) down to its first buffer at (137, 4) and back up
to the banks, and four of the SRAM clock taps hung delay chains, placed at
their SRAMs, on the gate's output net, 70 to 110 um of wire. The logs of
release 1.4's clock stage were not kept, so why the same stage gave the
codeword buffer a later tree on this placement was not traced further.

The clock stage now takes two steps (specification, section 10.4). A unit
whose registers stand more than 15 ps behind the next takes its clock one
level up, from the input net of the tree buffer that fed its gate, and a
delay chain on a tap whose driver lies over 60 um from the SRAM stands
beside the driver, so that the tree net carries a short stub. Rebuilt from
the same placements (commit 9f2432e), the table compares the two runs by
the project's clock tree check at SS.

=====================================  ==========  ==========  ==========
Figure, SS                             gcdec       gcdec_1ghz  gcdec_sq
=====================================  ==========  ==========  ==========
unit leading the next, before          cwbuf       output      cwbuf
                                       37.5 ps     18.6 ps     18.4 ps
balance target, ctrl-1                 359.0 ps    342.5 ps    324.1 ps
balance target, release-1.4.1          309.0 ps    326.6 ps    308.7 ps
insertion, late derate, ctrl-1         376.8 ps    355.1 ps    340.3 ps
insertion, late derate, release-1.4.1  321.5 ps    335.8 ps    321.7 ps
skew, ctrl-1                           75.3 ps     67.0 ps     68.7 ps
skew, release-1.4.1                    64.4 ps     70.0 ps     67.7 ps
balance buffers, ctrl-1                113         92          98
balance buffers, release-1.4.1         72          78          80
=====================================  ==========  ==========  ==========

A first attempt placed every SRAM buffer whose tap driver stood over 40 um
away beside that driver. It moved 16 buffers, left six leads below the
40 ps floor, and the clock stage stopped on a gate copy with no register
behind it, so it was dropped for the delay chains alone.

4 Run release-1.4.1
===================

Run release-1.4.1 is ``make signoff`` on a checkout of commit 9f2432e, whose
build held the stages up to placement from run ctrl-1 (their inputs are the
same), so every level was laid out again from its clock tree on. It gave
SIGNOFF PASS for ``gcdec`` (28 checks), ``gcdec_eco`` (29), ``gcdec_a1``
(29), ``gcdec_1ghz`` (29) and ``gcdec_sq`` (29), and every own
check of all five passed: the clock tree, C2V, layout, SLVT and spare cell
checks, both equivalence proofs of each routed netlist, the scan shift
simulation, the four-state runs, the CTRL copy point bench and, in revisions
B and A1, their macro, mask and bad-input checks. ``make release`` was not
run on this build.

The table sets revision A's figures beside release 1.4's and run ctrl-1's.

=====================================  ============  ============  =============
Figure                                 release-1.4   ctrl-1        release-1.4.1
=====================================  ============  ============  =============
setup WNS, SS                          +31.8 ps      +36.9 ps      +19.3 ps
hold WNS, all corners                  +15.9 ps      +16.5 ps      +10.4 ps
clock insertion, late derate           310.2 ps      376.8 ps      321.5 ps
clock skew                             71.4 ps       75.3 ps       64.4 ps
port registers, shift, FF              25.3 ps       27.7 ps       29.0 ps
power, sign-off workload               50.2 mW       50.9 mW       50.8 mW
static IR drop                         0.67%         0.84%         0.84%
hold buffers                           5,880         6,842         5,655
cells, synthesized / placed            52,185 /      52,272 /      52,272 /
                                       65,317        66,843        65,567
=====================================  ============  ============  =============

The worst setup path of revision A runs from the output unit's read address
register to a codeword buffer bank's address register
(``u_output.read_address_q[0]`` to ``u_cwbuf.gen_bank[1].address_q[5]``).
At SS its launch clock arrives at 295.7 ps and its capture clock at 253.1 ps
with the derates, because the bank address registers are among the
earliest sinks of the codeword buffer's tree, whose gate now takes the tap's
net. The same class of path was the worst in release 1.4.

The other levels' figures are in the README's table and in
``runs/signoff.csv``. The square outline's port registers in shift mode at
FF are 19.4 ps from the mean, so the item that release 1.4 left open
is closed by this layout.

5 Not run
=========

``make release`` was not run on this build, so the release bars, which
count the design's bench alone, rest on release 1.4's run. The reason why
the clock stage built the codeword buffer's tree later on ctrl-1's
placement than in release 1.4 was not traced further (section 3).
