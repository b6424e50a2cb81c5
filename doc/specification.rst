.. ============================================================================
.. specification.rst : function, pipeline and implementation plan of gcdec
.. ============================================================================

======================================
Ashgabat-GCD decoder: specification
======================================

1 Design
========

``gcdec`` is the soft-decision decoder of a generalized concatenated code for
two NAND channels of an enterprise SSD controller. The controller carries
eight copies. The block runs at 900 MHz, the 3,600 MT/s NAND rate divided by
four, in ASAP7 at the SS corner, and is implemented flat. A second speed
grade of the same RTL runs at 1,000 MHz for 4,000 MT/s channels, where 64
bits a cycle still match two channels. Both grades share one outline, one
pin order and one abstract (section 10.7).

A codeword is 64 rows of 576 bits. Each row is a shortened two-error BCH code
over GF(2^10). The third odd syndrome of a row, S5, is one symbol of an outer
non-binary LDPC code with 64 symbols, column weight 2 and check degree 8. When
S5 of a row is known from the outer code, the row can be decoded for three
errors.

A codeword enters at 64 hard bits and 64 reliability flags a cycle. The ingest
unit computes each row's syndromes and first three weak positions. The row
decoder runs a Chase search with eight test patterns on each row and keeps up
to eight candidate S5 symbols with a 6-bit cost. When the first candidates of
all rows satisfy the 16 outer checks, the codeword leaves without outer
decoding, 576 cycles after the previous one. Otherwise the check-node units
(CNU) and the variable-node unit (VNU) run extended min-sum (EMS) iterations
over the candidate lists. Rows whose chosen symbol differs from their first
candidate are decoded again for three errors, and the corrected codeword
streams out at 64 bits a cycle.

The ports, transfers and registers are given in the interface datasheet. This
document defines the arithmetic exactly, so that the reference model and the
RTL agree bit for bit, and gives the pipeline, memories, clocking, floorplan
and timing plan.

2 Code
======

2.1 Field
---------

GF(2^10) is built on the primitive polynomial x^10 + x^3 + 1. An element is a
10-bit vector whose bit i is the coefficient of alpha^i, where alpha is a root
of the polynomial. Addition is XOR. log(x) is the exponent e in 0 to 1022 with
alpha^e = x.

2.2 Rows
--------

Row position j (0 to 575) is bit j mod 64 of beat j div 64 of the row. The
received hard bits are r_j and the reliability flags f_j; a flag of 1 marks a
weak bit, 0 a strong bit. The syndromes of a row are

    S1 = sum of alpha^j,  S3 = sum of alpha^(3j),  S5 = sum of alpha^(5j)

over the positions j with r_j = 1. A valid row has S1 = S3 = 0. Its S5 is its
outer symbol. Flipping position j adds alpha^j, alpha^(3j) and alpha^(5j) to
the three syndromes.

2.3 Outer code
--------------

Row v (0 to 63) is written v = 8a + b with a = v div 8 and b = v mod 8. It
belongs to two checks: the row check a and the column check 8 + b. Check c
has eight edges k = 0 to 7, numbered e = 8c + k:

- check c < 8 has rows 8c + k, so row v is edge k = b of check a;
- check c >= 8 has rows 8k + (c - 8), so row v is edge k = a of check 8 + b.

Each edge has a nonzero coefficient h(c, v):

    h(c, v) = alpha^((7v + 1) mod 1023)       for c < 8
    h(c, v) = alpha^((13v^2 + 5) mod 1023)    for c >= 8

The square in the column checks' exponent keeps the ratio of a row's two
coefficients from splitting into a factor of a and a factor of b. With a
linear exponent it would split, the checks would have rank 15, and every
rectangle of four rows would carry a weight-4 outer codeword.
A codeword satisfies every check c: the sum of h(c, v) S5_v over the eight
rows of the check is 0. Symbols on the check side of an edge are in the
check domain, u = h(c, v) s, where s is the row's S5 symbol.

3 Row decoding
==============

3.1 Test patterns
-----------------

The test positions p0 < p1 < p2 are the first three weak positions of the row,
and w (0 to 3) is how many exist. Pattern t (0 to 7) flips p_i for each bit i
set in t. A pattern is used only when every bit set in t is below w, so a row
with w weak bits has 2^w patterns. Patterns are taken in the order t = 0 to 7.

3.2 Two-error decoding
----------------------

For pattern t the set T holds its flipped positions, and S1', S3' and S5' are
the syndromes after flipping T. The decoding outcome E is the set of at most
two positions in 0 to 575 whose flips make S1' and S3' zero. Such a set is
unique when it exists. When none exists, the pattern fails. An implementation
can use the standard solution:

- S1' = S3' = 0: E is empty.
- S1' != 0 and S3' = S1'^3: E = {log S1'}.
- S1' != 0 otherwise: with c = 1 + S3' / S1'^3, the pattern fails when the
  trace of c is 1. Otherwise z^2 + z = c has two roots z and z + 1, and
  E = {log(S1' z), log(S1' (z + 1))}.
- S1' = 0 and S3' != 0: the pattern fails.

The pattern also fails when a position of E is 576 or more.

3.3 Candidates and cost
-----------------------

The net flip set of a pattern is F = T xor E (the symmetric difference). Its
cost is

    cost = min(62, sum over j in F of (f_j = 1 ? 1 : strong_cost))

where strong_cost is the configuration field of that name. The candidate
symbol is s = S5 + sum over j in F of alpha^(5j). Each pattern that does not
fail gives one candidate.

The candidate list holds at most eight entries, sorted by ascending cost with
ties in pattern order. When two candidates carry the same symbol, only the
first in that order is kept. Entries past the last candidate are invalid:
symbol 0 and cost 63. Cost 63 marks an invalid entry in every list of this
document. Entry 0 is the row's first candidate. A row whose entry 0 is
invalid has no first candidate.

3.4 Correction record
---------------------

A record describes a net flip set F of one row. Bit i of its mask is set when
p_i is in F. The positions of F that are not test positions, at most three,
are stored in ascending order, and unused position fields hold 1023. The row
decoder writes the record of entry 0. A row with no first candidate gets an
empty record (mask 0, no positions, cost 63).

4 Outer decoding
================

4.1 First-candidate check
-------------------------

A codeword is clean when every row has a first candidate and the first
candidates satisfy all 16 checks. A clean codeword leaves with the row
decoder's records and no outer decoding. A codeword with a framing error is
never decoded (section 6.3).

4.2 Messages
------------

An iteration is one sweep over the 16 checks. Every edge then carries a
variable-to-check (V2C) list and a check-to-variable (C2V) message.

A V2C list holds eight entries of a check-domain symbol and a 6-bit cost,
sorted by ascending cost, with invalid entries (cost 63) at the end.

A C2V message is one 64-bit word:

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
9:0      t0          symbol of entry 0, check domain
19:10    t1          symbol of entry 1
29:20    t2          symbol of entry 2
39:30    t3          symbol of entry 3
45:40    r1          cost of entry 1 relative to entry 0, 63 when invalid
51:46    r2          cost of entry 2 relative to entry 0, 63 when invalid
57:52    r3          cost of entry 3 relative to entry 0, 63 when invalid
63:58    kappa       compensation cost of absent symbols, 63 for no message
=======  ==========  =========================================================

A message with kappa = 63 is empty and carries no information. Otherwise entry
0 is valid, and entry m (1 to 3) is valid when r_m is not 63. The message's
cost of a variable-domain symbol s on edge (c, v) is found from
x = h(c, v) s: 0 when x = t0, r_m when x = t_m for a valid entry m, and kappa
for any other x. An empty message gives cost 0 to every symbol.

4.3 Variable node
-----------------

The V2C list of edge (c, v), where c' is the other check of row v, is formed
from the row's candidate list L and the message M from c' to v of the
previous iteration. In the first iteration every message is empty.

1. The sequence Q lists the valid entries of L in order, then the valid
   entries of M in order, converted to the variable domain by
   s = h(c', v)^-1 t_m, leaving out any symbol already in Q.
2. Each symbol s of Q gets the sum I(s) + C(s). I(s) is the cost in L when s
   is in L, 0 when L has no valid entry, and absent_cost otherwise. C(s) is
   the cost from M.
3. The eight least sums are taken in ascending order, ties in the order of Q.
   Each cost is its sum less the least sum, limited to 62.
4. Each symbol is mapped to the check domain, u = h(c, v) s. Entries past the
   end of Q are invalid.

4.4 Elementary check step
-------------------------

An elementary check step (ECS) combines two sorted lists U and V into a list O
of at most n entries, in exactly six steps. It uses entries 0 to 3 of U and 0
to 7 of V. Bubble i (0 to 3) stands at column j_i, starting at 0. It is valid
when U[i] and V[j_i] are valid and j_i < 8. Its symbol is
U[i].symbol xor V[j_i].symbol and its sum U[i].cost + V[j_i].cost (7 bits).

In each step the valid bubble with the least sum is chosen, ties to the
lowest i. When no bubble is valid, the step does nothing. Otherwise the chosen
symbol is appended to O with cost min(62, sum), unless O already holds that
symbol or already holds n entries, and the chosen bubble moves to
j_i + 1. O is sorted by construction.

Note that the choice in one step sets the candidates of the next, so the step
is a loop of one cycle in the RTL (section 11.2).

4.5 Check node
--------------

A check node takes the V2C lists V0 to V7 of its edges and computes the C2V
messages by forward, backward and merge steps. Intermediate lists keep n = 5
entries, and lists that become messages keep n = 4.

    F1 = V0,  Fk = ECS(F(k-1), V(k-1))  for k = 2 to 7
    B7 = V7,  Bk = ECS(B(k+1), Vk)      for k = 6 down to 1
    O0 = B1,  O7 = F7,  Ok = ECS(Fk, B(k+1))  for k = 1 to 6

The first operand is U. F7, B1 and O1 to O6 are computed with n = 4, the
others with n = 5. The message of edge k is formed from Ok with p valid
entries:

- t_m = O[m].symbol and r_m = O[m].cost - O[0].cost for m < p;
- t_m = 0 and r_m = 63 for m >= p;
- kappa = min(62, O[p-1].cost - O[0].cost + kappa_offset) when p > 0, else 63.

kappa_offset is the configuration field of that name.

4.6 Decisions and stopping
--------------------------

With each message the check node decides the symbol of the edge's row in the
check domain. For every valid entry j of Vk the sum Vk[j].cost + C(x) is
formed, where C is the new message's cost of the check-domain symbol
x = Vk[j].symbol. The decision is the symbol of the least sum, ties to the
lowest j. When Vk has no valid entry, the decision is t0 of the message, or
none when the message is empty.

After iteration i the decoder has converged when every edge has a decision,
the decisions of each check add to zero, and for every row the decisions of
its two checks, converted to the variable domain, are equal. The chosen
symbol of a row is then its converted decision. Iterations run until the
decoder converges or max_iter iterations have run. A codeword that does not
converge leaves with the row decoder's records and the uncorrectable status.
max_iter is the configuration field; 0 acts as 1.

5 Re-decoding
=============

After convergence every row whose first candidate is missing, or whose chosen
symbol differs from it, is decoded again, in row order. The re-decode uses the
row's S1, S3 and S5 and its test positions from the summary word, the same
patterns as in section 3.1, and the chosen symbol as the target of S5. For
pattern t the outcome E is the set of at most three positions in 0 to 575
whose flips make S1' and S3' zero and S5' equal to the chosen symbol. Such a
set is unique when it exists; when none exists, the pattern fails. The cost
of F = T xor E follows section 3.3, with the flags read from the reliability
plane. The result is the cheapest F, ties to the lower pattern, and replaces
the row's record.

When every pattern of a row fails, re-decoding stops. The codeword leaves with
the uncorrectable status. Rows before the failing row keep their new records,
and the failing row and the rows after it keep the row decoder's records.

6 Output
========

6.1 Corrections
---------------

The output unit streams every row's 9 hard words with the row's record
applied. Mask bit i flips the (i + 1)-th weak position of the row, which the
unit finds in the reliability words as it streams them. Each stored position
is flipped. A flip at a weak position counts as a weak correction, one at a
strong position as a strong correction; the counts feed the registers.

6.2 Status
----------

The status is uncorrectable when the codeword had a framing error, did not
converge, or failed a re-decode. outer_used is set when outer decoding ran,
and iterations gives the count run.

6.3 Framing
-----------

A beat with ``in_first`` always starts a codeword. A codeword ends after its
576th beat, or earlier when a beat with ``in_first`` arrives, which cuts it
short. A beat that arrives after a codeword has ended, or as the first beat after
a core reset, and lacks ``in_first`` also starts a codeword, which then lacks
its first-beat mark. Codewords that
are cut short or lack the mark have a framing error. They skip all decoding
and leave as 576 beats: the received hard words, uncorrected, and zero for
beats that were not received, with status uncorrectable and framing_error.
The framing-error counter and the sticky framing_error bit record them.

7 Pipeline and cycle budget
===========================

7.1 Buffer slots
----------------

Each codeword owns one of two buffer slots from its first beat until its last
output beat; slots are taken alternately, slot 0 first after reset. Ingest
and the row decoder work in lockstep: the row decoder decodes row r within
the nine cycles in which row r + 1 arrives. The first-candidate check ends a
few cycles after the last row. Outer decoding, re-decoding and output follow
in that order. Output of codeword n overlaps ingest of codeword n + 1 into the
other slot, and ingest of codeword n + 2 writes row r of its slot once the
output of codeword n has read row r. Only one codeword is in outer decoding or
re-decoding at a time, and codewords leave in arrival order.

A first beat waits in the ingest head register until row 0 of its slot is
free, which can take as long as an outer decode of the codeword two earlier.
Every beat therefore takes CTRL with it into the head or skid register at its
transfer, and the codeword's slot copy of CTRL is loaded from its first
beat's copy when the beat enters the slot. Every unit then works from the
slot copy, so a codeword is decoded with CTRL as it stood at its first beat's
transfer (interface datasheet, section 4).

The table gives the cycle budget.

===========================================  =================================
Case                                         Cycles per codeword
===========================================  =================================
clean stream, no stalls                      576 (goal, measured by the bench)
I outer iterations, NUM_CNU = 1 (built)      576 + about 600 I, plus re-decode
I outer iterations, NUM_CNU = 2 or 3         576 + about 426 I, or 576 + 310 I
===========================================  =================================

The block is built with NUM_CNU = 1, the setting whose synthesized size is
nearest the planned 50,000 cells (sizing trial record). Re-decoding takes
about 65 to 450 cycles for each row decoded again, by its number of test
positions, and 4 cycles for each row passed over.

7.2 Check-node schedule
-----------------------

With one CNU (the built setting), check n of an iteration starts in cycle
36 n of that iteration, and the VNU delivers its lists 0 to 7 in cycles 0 to
7 of the check, one a cycle. The work of one check spans 50 cycles, so a
check overlaps the first 14 cycles of the next one. With NUM_CNU = 2 or 3 the
iteration is divided into slots of 50 cycles instead, and in slot n CNU u
processes check n NUM_CNU + u, when that is below 16, with its first list in
cycle 16u of the slot.

Within a check, cycle 0 is the cycle of the first list, and list k arrives in
cycle k. The six rounds of elementary steps run in cycles 8 to 43, six cycles
each, on four ECS units E0 to E3:

=====  =======  =======  =======  =======  =======================
Round  E0       E1       E2       E3       Cycles
=====  =======  =======  =======  =======  =======================
1      F2       B6       idle     idle     8 to 13
2      F3       B5       idle     idle     14 to 19
3      F4       B4       idle     idle     20 to 25
4      F5       B3       O3       O4       26 to 31
5      F6       B2       O2       O5       32 to 37
6      F7       B1       O1       O6       38 to 43
=====  =======  =======  =======  =======  =======================

The messages of a round are formatted in the cycle after it and written one a
cycle from the next cycle, in edge order. The table gives each edge's write
cycle; its decision follows one cycle later.

=====  ==========  ==============
Edge   Write       Decision out
=====  ==========  ==============
3      33          34
4      34          35
2      39          40
5      40          41
0      45          46
1      46          47
6      47          48
7      48          49
=====  ==========  ==============

The next check may start in cycle 36 or later. The table gives what the two
checks share from then on, seen from the earlier check. E0 and E1 finish F7
and B1 in cycle 43, are read by the formatting in cycle 44, and start the next
check's round 1 in that same cycle, so the ECS units never serve two checks in
one cycle.

=====================  ========================  ============================
Resource               Earlier check, last use   Next check, first use
=====================  ========================  ============================
list register 0        cycle 44 (decision 0)     cycle 36 (written)
list register 1        cycle 45 (decision 1)     cycle 37 (written)
list register 2        cycle 38 (decision 2)     cycle 38 (written)
list register 3        cycle 32 (decision 3)     cycle 39 (written)
list register 4        cycle 33 (decision 4)     cycle 40 (written)
list register 5        cycle 39 (decision 5)     cycle 41 (written)
list register 6        cycle 46 (decision 6)     cycle 42 (written)
list register 7        cycle 47 (decision 7)     cycle 43 (written)
E0, E1                 cycle 43 (round 6)        cycle 44 (round 1)
E2, E3                 cycle 43 (round 6)        cycle 62 (round 4)
C2V write port         cycle 48                  cycle 69
decision output        cycle 49                  cycle 70
=====================  ========================  ============================

A register written in a cycle holds the new value from the next cycle, so a
list is free once its last read lies in or before the cycle of the write.
Lists 0, 1, 6 and 7 are read after that cycle. In cycle 36 of every check the
CNU therefore copies them, with the check's number and kappa_offset, into
tail registers, and from cycle 37 on the check reads these copies only: the
round 6 operands, the decisions of edges 0, 1, 6 and 7, the write addresses
from cycle 39 and the formatting of cycles 38 and 44. The next check copies
its own in its cycle 36, after the earlier check's last read in its cycle 49.

The decision unit takes the message, and the list symbols it compares, into
its own registers in the cycle before the edge's write (the prepare cycle),
and reads neither again. For edges 3, 2 and 0, the first of their rounds, the
prepare cycle is the formatting cycle, so the decision takes the message from
the formatting logic. The other decisions take it from the message
registers, since from cycle 44 E0 and E1 already hold the next check's lists.

An iteration ends after the last decision of check 15, in cycle 49 of that
check. The stopping rule of section 4.6 is applied to the iteration's 128
decisions, the message SRAMs swap, and the first list of the next iteration
arrives 11 cycles after that last decision. No check of an iteration overlaps
a check of the next, so the next iteration's VNU reads find every message of
the iteration written (section 8.3). An iteration takes 15 x 36 + 50 + 10 =
600 cycles with one CNU, and about 426 and 310 cycles with two and three.

8 Memories
==========

8.1 Macros
----------

The 18 SRAMs are the platform's ASAP7 fake RAM views. They have a typical
timing view only, so every figure that depends on them is an estimate. Each
is single-port, with all pins on one vertical edge (M4), and returns read data
in the cycle after the address is sampled. The table lists their use.

==============  ================  =====  ========================================
Group           Macro             Count  Contents
==============  ================  =====  ========================================
codeword        fakeram_256x64    10     5 banks of a hard and a reliability
buffer                                   SRAM at equal addresses
candidate       fakeram7_128x64   2      entries 0 to 3 of each list in one,
lists                                    entries 4 to 7 in the other
C2V messages    fakeram7_128x64   2      one message per edge; one holds the
                                         previous iteration's, the other takes
                                         the new ones, swapped each iteration
records         fakeram_32x46     4      one record per row, two per slot
==============  ================  =====  ========================================

8.2 Codeword buffer
-------------------

Plane word a (0 to 1279) lies in bank a mod 5 at address a div 5 of that
bank's hard and reliability SRAMs. Beat b of row r of slot s is word
576 s + 9 r + b. Words 1152 + 64 s + r of the hard plane hold the summary
word of row r of slot s:

=======  =======  ===========================================
Bits     Field    Meaning
=======  =======  ===========================================
9:0      s1       S1
19:10    s3       S3
29:20    s5       S5
39:30    p0       first weak position, 1023 when absent
49:40    p1       second weak position, 1023 when absent
59:50    p2       third weak position, 1023 when absent
63:60    zero
=======  =======  ===========================================

Four requesters share the banks. Each request names one bank for one cycle,
and the bank serves the first in this order:

1. ingest's write of a hard and a reliability word;
2. the output's read of a hard and a reliability word;
3. ingest's summary write, which waits in a register of its own for a cycle
   in which its bank is free;
4. the re-decode's read of a summary or reliability word.

A refused requester repeats its request in the next cycle. Because the ingest
and output addresses both advance by one bank a cycle, one refusal moves the
two streams apart for the rest of the codeword, and a summary word finds a
free cycle within five. Read data reaches the requester in the third cycle
after the granted request.

8.3 Candidate and message SRAMs
-------------------------------

A candidate list is stored at address 64 s + r: entries 0 to 3 in the low
SRAM and 4 to 7 in the high SRAM, entry m in bits 16m + 15 to 16m of its word
(symbol in the low 10 bits, cost in the upper 6). Both are written together,
so a list is read in one cycle. The VNU's reads follow the fixed schedule and
always win. The row decoder's write waits for a free cycle, which comes
within nine cycles. The re-decode's read of entry 0 comes last.

Message e of an iteration is at address e of the message SRAM that the
iteration writes. Iteration i (from 1) writes SRAM i mod 2 and reads the
other one. In the first iteration of a codeword the VNU makes no message
read and takes every message as empty (section 4.3). The CNUs' writes never
meet (section 7.2).

8.4 Record SRAMs
----------------

Records of slot s are in SRAMs 2s and 2s + 1, row r at address r div 2 of SRAM
2s + (r mod 2):

=======  =======  ===========================================
Bits     Field    Meaning
=======  =======  ===========================================
2:0      mask     flips of the test positions p0 to p2
12:3     pos0     first stored position, 1023 when unused
22:13    pos1     second stored position, 1023 when unused
32:23    pos2     third stored position, 1023 when unused
38:33    cost     cost of the flip set
45:39    zero
=======  =======  ===========================================

The output's reads win over the row decoder's writes, which win over the
re-decode's writes. Writers wait in a holding register.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The table lists the clocks. Their names are used by the constraints and the
sign-off limits.

=========  ===============  =========  =========  ================================
Clock      Source           900 MHz    1 GHz      Function
                            grade      grade
=========  ===============  =========  =========  ================================
clk        port ``clk``     1.111 ns   1.000 ns   every core unit, through its
                                                  own clock gate
clk_axi    clock gate on    2.222 ns   2.000 ns   AXI4-Lite slave and CTRL
           ``clk``
=========  ===============  =========  =========  ================================

The grade is chosen by ``GCDEC_GRADE`` (``900`` or ``1ghz``), which the
functional constraints read from the environment or as a variable of the
sign-off mode. Every other clock figure, the shift clock included, is the
same in both grades.

``clk_axi`` is ``clk`` passed by a clock gate whose enable is the registered
``axi_phase`` input. The phase register is never reset, so ``clk_axi`` runs
through every reset and keeps the fabric's phase; a divider started by a
reset would lock to either of two ``clk`` edges at random. The two clocks are
synchronous, and paths between them are timed as single-cycle paths of
``clk``.

Every functional unit has its own clock gate, enabled in each cycle of its
domain's synchronized reset and in each cycle in which the unit has work or a
request arrives, so a reset reaches every flop of a unit that is idle. In shift mode ``scan_en`` opens every
gate through its test enable.

9.2 Resets
----------

``rst_n`` resets the core and ``axi_rst_n`` the register block. Each passes a
synchronizer of two plain flops in its own domain, so assertion and release
both reach the domain at its clock edges. An asynchronous assertion would
reach the D inputs of running flops and the ready and valid ports in
mid-cycle. The synchronized resets are synchronous resets of the control
flops (the ASAP7 scan flops have no reset pin), and they gate the ready and
valid outputs after their flops. The minimum lengths (interface datasheet,
section 3.3) cover the two synchronizer stages, the metastable cycle and one
clock edge of reset.

9.3 Modes
---------

The block has two modes. In ``func`` both clocks run at speed and
``scan_en`` is 0. In ``shift`` ``scan_en`` is 1 and every flop, including
those on ``clk_axi``, is clocked by ``clk`` at 100 MHz through the gates' test
enables. Scan is full and mux-D, in eight chains balanced within one flop,
stitched by placement after global placement, with a buffered ``scan_en``
tree. A chain that crosses between the ``clk`` and ``clk_axi`` trees gets a
lockup latch, and no chain ends on a synchronizer's first stage.

9.4 Register-group clock gates
------------------------------

Below the unit gates, every group of eight or more flops that loads under one
condition has a clock gate of its own. ASAP7 has no enable flop, so an
ungated group carries a recirculation multiplexer on each flop (AO32x1, 0.117
um2). A gate (ICGx1, 0.262 um2) and the AND of its enable cost about three
such multiplexers, so a group pays for itself in area from three flops. The
limit is set at eight because every gate is also a sink of the tree and its
clock pin toggles in every cycle of its unit.
Smaller groups, registers that load in every cycle and registers whose
condition is a long compare (the row decoder's insertion head, the output
unit's read address) keep their multiplexers.

A group gate takes its unit's gated clock and stands where the unit tree
would otherwise have a leaf buffer, so a branch passes the same number of
stages as before, and the SRAMs, whose I/O registers are mostly gated, keep
their taps on the unit tree (section 10.4). The gate's enable is the group's
load condition, ANDed with the unit's clock enable unless the condition
already contains a term of it. Behind the unit gate that AND changes nothing,
but it keeps each gate's load cycles those of the register it clocks,
wherever the gate hangs. A gated flop therefore loads in exactly the cycles
in which it loaded behind the unit gate alone, and reset, which opens every
unit gate, also opens every gate whose group has a reset value. The CNU holds
its unit gate inside, so that its unit bench, which clocks it directly, sees
the same structure. Gates in the register block take ``clk_axi`` and nest
behind its divider gate. Every gate is an instance of the clock-gate wrapper
with ``scan_en`` as its test enable, so shift clocks every flop.

The table gives the gates of each unit, the flops behind them and the share
of ``clk`` cycles in which those flops are clocked, flop-weighted, on the
``workload`` run (``make gate-activity``).

===================  ===========  ============  ===========  ============
Unit                 Group gates  Gated flops   Clocked      Unit gate
                                                             flops left
===================  ===========  ============  ===========  ============
CNU                  13           1,998         1.9%         1,494
row decoder          9            1,776         6.8%         351
codeword buffer      20           1,280         8.3%         91
output               23           1,156         11.7%        133
ingest               19           1,037         16.2%        345
outer controller     83           864           1.1%         214
re-decode            16           394           0.9%         84
register block       7            372           0.2%         4
VNU                  0            0             none         1,538
===================  ===========  ============  ===========  ============

In all, 190 group gates clock 8,877 of the 13,147 flops, from 8 to 682 flops
a gate (median 11), and the unit gates keep the rest. The VNU's registers load
in every cycle of its work. Flop-weighted over all flops, a flop is clocked
in 20.7% of the cycles, against 51.5% with the unit gates alone (release
1.0).

The clock tree stage sizes each group gate to ICGx4 (SLVT), places it at the
centre of its flops and copies a gate whose flops spread over more than
24 um or number more than 24, so that every gate drives its flops without a
buffer (section 10.4). The unit gates stay the strong ICGx8DC. In run gate-5
this gave 656 group gates and copies, with 1 to 24 flops each (median 16).

10 Timing plan
==============

10.1 Budget
-----------

At SS (0.63 V, 100 C) a ``clk`` cycle of 1,111 ps leaves about 920 ps for
logic after 35 ps of setup uncertainty, 5% derates on cells and nets, the
flop's clock to output and setup, and the scan multiplexer. The 1 GHz grade
keeps the same uncertainty, derates and cells, so its 1,000 ps cycle leaves
about 810 ps. The fake SRAMs
have a typical view only and carry a 10% derate, so their clock to output is
taken as about 240 ps. SRAM read data goes straight into a register.

10.2 Port budgets
-----------------

External delays count from the mean clock arrival at the block's registers.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs carry 4 fF. Each
budget is a share of the ``clk`` period, the same in both grades: 40.5% for
ingest, 49.5% for output and 108% (54% of the ``clk_axi`` period) for
AXI4-Lite. The table gives the budgets of the functional mode, each the
largest external delay at an input and at an output.

=========================  ========  ======  ==========  ==========  ===========
Ports                      Clock     Share   900 MHz     1 GHz       Source
=========================  ========  ======  ==========  ==========  ===========
``in_*``                   clk       40.5%   450 ps      405 ps      requirement
``out_*``                  clk       49.5%   550 ps      495 ps      requirement
``s_axi_*``                clk_axi   108%    1,200 ps    1,080 ps    requirement
``axi_phase`` (input)      clk       40.5%   450 ps      405 ps      chosen
``scan_*``                 clk       40.5%   450 ps      405 ps      chosen
``rst_n``, ``axi_rst_n``   none              bounded     bounded     chosen
=========================  ========  ======  ==========  ==========  ===========

The reset inputs are asynchronous, and their path into the first
synchronizer stage is bounded to one ``clk`` period of the grade.

In shift mode every clock runs at 10 ns in both grades. ``scan_in`` and
``scan_en`` have an input delay and ``scan_out`` an output delay of 2 ns
(20% of the period), and the functional ports keep their own shares of the
shift period.

10.3 Loops and SRAM paths
-------------------------

The elementary check step is the hard loop. Each cycle it takes the least of
four bubble sums, drops a symbol already emitted and advances the chosen
bubble, and that choice sets the next cycle's candidates. It stays a loop of
one cycle and is closed by cycle-exact restructuring (successor sums computed
one cycle ahead, one-hot selection, parallel duplicate compare) and by
placement, not by extra latency. The restructuring is recorded in the loop
restructuring record. SLVT cells go first to the ECS loops and the SRAM read
paths, and at most 25% of the cells are SLVT.

The fake SRAM inputs need 50 ps of hold at every corner, 58 ps with the
uncertainty, against about 40 ps of flop clock to output at FF. Each SRAM is
therefore clocked 40 to 60 ps before its I/O registers, inside the skew limit,
which also gives the read path that time. Room for about two hold buffers on
each remaining SRAM input is kept in the cell estimate and the channels.

10.4 Clock tree
---------------

The tree has at most 350 ps of insertion delay (420 ps for ``clk_axi``) at
SS with the late derate, and 80 ps of skew over all sinks of a clock, SRAM
clock pins included, in both grades. The
registers on ``in_``, ``out_`` and ``s_axi_`` paths are balanced to within
30 ps of their clock's mean arrival at both corners, which the sign-off port
check needs. The trunk runs from the southwest corner on M6 and M7. The SRAM
clock pins hang on the register tree.

The root's tree is laid by the clock tree stage itself: a BUFx12f at the
``clk`` pin, a BUFx16f repeater every 120 um and a BUFx24 tap at the mean
place of the root's sinks that lie more than 80 um from the pin (the unit
gates and any root register placed there), found by query. The sinks near the pin
(the AXI clock gate, the ``axi_phase`` register and the first reset
synchronizer stage) hang on a BUFx4f beside the root buffer. The tree builder
then builds on the tap's output and on the output of each unit gate, and on
no other net, so the root reaches every unit gate through four levels, and a
group gate and its copies drive their flops in place of a leaf buffer, with
no buffer of their own below them. Left to build the root's tree itself, the
builder put its first branch point at the centre of the 13 sinks, 182 um from
the pin in release 1.3, with a lone repeater in front of it, and sent the
gates at the core's centre through a branch that turned back toward the pin:
five levels, and 337.5 ps of insertion with the late derate against 313.0 ps
in release 1.2. No setting of the builder moved that branch point, and the
spare islands were not its cause (the same tree came out with them removed).
A leaf buffer of the tap that stands farther from the tap than the one gate
that it drives is moved beside that gate. Each of these eleven trees is balanced on its own, so the units
come out with different delays below their gates (66 to 137 ps in run
gate-5). Once the SRAM clock pins hang on their unit trees, a unit whose
latest register stands more than 15 ps behind the next unit's skips the tree
buffer that feeds its gate and takes that buffer's input net, one level up,
because every other unit is levelled to it. Then a chain of buffers goes in
front of each early unit gate until the latest register behind it arrives
with the latest register of the clock. An SRAM moves with
its unit, so its lead is kept. The registers that the root drives directly
(the ``axi_phase`` register and the reset synchronizers) are then brought to
the mean arrival of the clock's registers, from which the port budgets
count, by chains of SLVT buffers (an RVT chain gained too little at FF and
left the ``axi_phase`` register 38 ps before the mean there). A single
balance buffer that would bring a sink later than its target is left out. Brought to the latest arrival, as in release 1.1, the ``axi_phase``
register kept only 7 ps of hold at TT on its input. The CNU region is removed before the tree is built, because
the legalizer keeps cells that are not members out of a region and would
put the CNU's tree buffers and gate copies outside it. The tree's leaf
clusters hold 16 sinks within 8 um in the 900 MHz grade and 24 within 12 um
in the 1 GHz grade, whose placement with the smaller clusters gave the
codeword buffer's tree a root buffer and a level more, and its latest
register 384 ps with the late derate (run ghz-1).

Each SRAM clock pin is driven by a buffer of its own beside the pin, fed from
a tap on the register tree, with delay buffers in front of it where the tap
is early. Where the tap's driver lies more than 60 um from the pin, the delay
buffers stand beside the driver, so that the tree net carries a short stub
and not the wire to the SRAM. The clock tree stage chooses the taps on the placement estimate,
which leaves out the routed wires and their vias, so its leads are only a
first choice. After the last timing repair the routed layout is extracted and
the lead of every SRAM (section 10.3) is measured at SS. Where a lead lies
outside 44 to 52 ps, the SRAM's buffer and its delay buffers are resized or
given another threshold voltage, aiming at 47 ps. A delay buffer is removed
or added only where no choice of sizes reaches that band. No SRAM pin may be
clocked more than 78 ps before the latest register at either corner, which
keeps 2 ps of the skew limit in hand. The trimmed nets are routed again
incrementally, the layout is extracted again and the leads are measured
afresh, for at most three rounds. The clock tree check on the final layout
judges the window.

10.5 Revision B reserve
-----------------------

Revision A keeps the C2V write as a pipeline stage of its own. The paths from
the ECS output register to the C2V write register must keep at least 350 ps
of slack at SS on the routed layout, hold buffers counted, because the
revision B threshold compare and forcing take 210 to 340 ps there. White
space is left beside the CNUs' write stages. Revision B places its threshold compare in this
stage (section 13.4).

10.6 Gate enables
-----------------

A gate's clock arrives one gate delay and the wire to it earlier than its
flops' clock, about 30 to 40 ps at SS, and the gate's latch needs its
enable before the rising edge. An enable path therefore has about 60 ps less
than a flop's data path, and conditions are taken from registers or a short decode of
them. Groups whose condition comes from a wide compare keep their
multiplexers. The enables of the ingest head and skid registers and of the
output port and skid registers come from ``in_valid`` and ``out_ready``
through two or three cells, within the 450 and 550 ps port budgets. The
ECS loop registers and the C2V write stage are not gated, so their margins
(section 10.3 and 10.5) are unchanged. The gates' setup is timed as a clock
gating check in both modes and at both corners.

10.7 The 1 GHz grade
--------------------

The 1 GHz grade is the same RTL, floorplan, pins and flow with the period
and the port budgets of section 10.2, and the flow settings that its own
layout called for (section 10.4 and the flow settings). Its outline, pins
and pin order are those of the 900 MHz grade's routed layout, so one
abstract serves both controllers, and the sign-off command's frozen check
holds them to it. No macro moved, because no 1 GHz path called for it.

Before the first 1 GHz layout, the signed-off 900 MHz layout of run gate-5
was timed at 1,000 ps at SS with its extracted parasitics (``make
report-slack-groups GCDEC_GRADE=1ghz REPORT_FLOW=build/flow``). The table
sorts its failing end points by path group.

==============================================  ==========  ==========  ==========
Path group                                      End points  TNS         Worst
                                                failing
==============================================  ==========  ==========  ==========
ECS loops                                       2           -5 ps       -3.8 ps
ECS first step                                  15          -139 ps     -21.0 ps
decision lookup and selection                   10          -298 ps     -35.9 ps
C2V write stage                                 0           0           +369.2 ps
re-decode address into the codeword buffer      9           -419 ps     -58.3 ps
register block counters                         13          -379 ps     -60.3 ps
ports                                           0           0           above +30 ps
variable-node unit                              14          -302 ps     -50.3 ps
row decoder                                     11          -190 ps     -34.9 ps
codeword buffer addresses from ingest, output   8           -139 ps     -28.2 ps
output unit counters                            2           -7 ps       -3.8 ps
==============================================  ==========  ==========  ==========

In all, 84 end points failed, with a WNS of -60.3 ps and a TNS of
-1,879 ps. The ECS loops came to +12.5 ps (E0), -1.3 ps (E1), +34.3 ps
(E2) and -3.8 ps (E3), each exactly the 111 ps of the shorter period below
its gate-5 figure, and the C2V write stage kept 369.2 ps.

The failing paths have one cause in common. The default synthesis trades
every path's spare time for area until the worst path just meets the clock
(loop restructuring record, section 5), so a netlist synthesized for
1,111 ps holds nothing in reserve at 1,000 ps, wherever its logic lies. The
plan therefore went by cause, in this order, each step judged at placement
and global route before the next:

1. Synthesis at the grade's period, which keeps the spare time on every path
   that the 1,111 ps netlist spent on area.
2. Placement as in the 900 MHz grade: the same macros, the CNU region and
   timing-driven global placement, with the ECS units and their registers
   inside the region.
3. Drive and threshold voltage by the flow's repair at every stage, with
   SLVT cells free up to the 25% cap (3.8% in gate-5).
4. Restructuring of the RTL only for a group that still failed after the
   first three, beginning with the ECS first step and the decision
   selection, the deepest logic per cycle. A change there must stay exact
   to the cycle, because the testbench checks every C2V write against the
   reference model's cycle.

Steps 1 to 3 met timing: the first 1 GHz layout placed with +24.2 ps of
slack and routed with +38.1 ps by the flow's own timing, so no RTL change was
made, and both grades are built from the same RTL. The clock tree's
insertion delay was the only miss that the flow and the clock tree check
showed on that layout, and the tree settings of the 1 GHz grade (section
10.4 and the flow settings) were the fix. The C2V write stage keeps its
reserve of section 10.5 in this grade too, so that the threshold ECO can be
made on its layout. Revision B is built in the 900 MHz grade only.

11 Floorplan
============

11.1 Outline
------------

The outline is a rectangle twice as wide as tall. It was sized at the RTL
freeze for 52% starting utilization and is fixed from then on, because the
die area is a target of the block. The core keeps a margin of 2.16 um (eight
rows and forty sites) on every side. With A the standard-cell area of the
synthesized netlist plus the macro area, divided by 0.52, and m twice the
margin, the die height h solves (2h - m)(h - m) = A, and the core height is
rounded up to whole rows. The table gives the figures of the frozen netlist.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
standard cells, as synthesized         8,818.8 um2
standard cells, with scan flops        9,738.7 um2
macros (18 SRAMs)                      8,739.4 um2
core                                   262.44 x 129.06 um (478 rows)
die                                    266.76 x 133.38 um
die area                               35,580 um2
starting utilization, as sized         51.8%
starting utilization, with scan flops  54.6%
=====================================  ===================================

The size was derived from the netlist as synthesized, before the floorplan
swaps its 12,619 flops for their scan twins, which are 0.073 um2 larger each.
The figures with scan flops were printed by the floorplan stage on the
synthesized netlist of run route-3. The floorplan stage prints the starting
utilization of every netlist with its scan flops, and stops when it exceeds
the placement density of 62%, since global placement cannot spread such a
netlist and the taps, the clock tree and repair still add to it.

The table gives the starting utilization of each grade's netlist by the
same definition, as printed by the floorplan stage in runs release-1.2 and
release-1.3 (the same netlists), and with the spare cells of section 11.3,
which are placed after global placement.

=====================================  ==============  ==============
Figure                                 900 MHz grade   1 GHz grade
=====================================  ==============  ==============
standard cells, as synthesized         7,912.1 um2     7,957.0 um2
standard cells, with scan flops        8,870.5 um2     8,915.5 um2
starting utilization, as synthesized   49.16%          49.29%
starting utilization, with scan flops  51.99%          52.12%
the same with spare cells              52.57%          52.70%
=====================================  ==============  ==============

11.2 Placement
--------------

The codeword buffer spans the south band from west to east as five bank
pairs. The hard SRAM of each pair is mirrored (MY), so that the pin edges of
both face one shared channel of 10 um, which holds that bank's I/O registers
and their hold buffers. Of the band's spare width, 60% is left at the
southwest corner for the clock entry, the reset synchronizers and the scan
ports. Above the band the units follow the data flow from west to east:
ingest by the ``in_`` pins, the row decoder, the candidate SRAM pair, the VNU
and outer control, the C2V SRAM pair, the CNU in the northeast in a region of
its own, the re-decode and record SRAMs, and the output by the ``out_`` pins.
The register block sits under the ``s_axi_`` pins at the north centre. Every
macro is found by a query on its master and instance names, keeps a 2 um
halo, and is placed with its pins on the M4 tracks. Signals route on M2 to
M7, and the power grid ends on M7 with M7 straps as the block's supply pins,
M5 and M6 straps, and M5 straps over each SRAM's M4 rails.

11.3 Spare cells
----------------

Spare cells in the base layers let a late fix be made in a few metal masks.
Their count follows from the size of such a fix. Revision A1 (section 14)
needs 3 flops and 41 two-input gates and inverters, within about 30 um of
the register block. A fix of a few register bits or a status flag elsewhere
needs about 4 flops and 20 gates within reach of its unit. The netlist's own
cell usage sets the mix: inverters and buffers are 29% of its cells, and most
other logic is AND-OR and OR-AND forms. With inputs tied, an OAI21, OAI22
or AOI21 serves as a NAND2, an AOI21, AOI22 or OAI21 as a NOR2, and any of
them with one input as an inverter, so these form most of an island. The kit has no two-input multiplexer, so AO22 with an inverter is
the island's multiplexer.

The islands stand on a grid of 14 by 7 squares over the core, each 18.7 x
18.4 um, so every point of the core lies within 18.6 um (Manhattan) of its
square's centre. The bounds are a spare flop of its own clock within 30 um of
every register, and an island with every gate kind within 20 um of every
cell. The table lists one island.

==========================  ======  ==========================================
Cell                        Count   Purpose
==========================  ======  ==========================================
NAND2x1, NOR2x1             2, 2    two-input logic
AOI21x1, OAI21x1            1, 1    three-input logic, or two-input with a tie
AOI22x1, OAI22x1            1, 1    four-input logic, or two-input with ties
XNOR2x1                     1       parity, or an inverter with a tie
AO22x1                      1       multiplexer with an inverter, AND2, OR2
INVx1, INVx3                2, 1    inverters of two drives
BUFx2, BUFx4                1, 1    buffers of two drives
TIEHIx1, TIELOx1            1, 1    the island's own ties
SDFHx1 on ``clk``           1       spare register, in a scan chain
SDFHx1 on ``clk_axi``       0 or 1  in the squares that hold AXI registers
==========================  ======  ==========================================

Every cell is RVT, so the islands lower the SLVT share. The 98 islands hold
1,470 gates, 196 ties, 98 ``clk`` flops and 8 ``clk_axi`` flops, 195.8 um2
or 0.58% of the core, which takes the starting utilization with scan flops
from 51.99% to 52.57% in the 900 MHz grade and from 52.12% to 52.70% in the
1 GHz grade.

A stage after global placement places the islands by query over the
floorplan. Each island takes two rows of free sites nearest its square's
centre, clear of taps and of a two-row margin around each SRAM, and its cells
are fixed there. Every gate input is tied through the island's own tie cells
and every gate output is open. The flop's data input is tied low, its scan
enable is ``scan_en``, and the chain stitching that follows takes it into
one of the eight chains by place, so a flop used later changes no chain. A
``clk`` spare flop hangs on a free-running branch of its own, built by the
tree builder after the main tree from one buffer on the root's tree and
levelled like a unit gate, so a change can give it any enable. As sinks of
the root the flops took its tree from four levels to six and every register
80 ps later. A ``clk_axi`` spare flop is a sink of the ``clk_axi`` tree, which
no gate follows. The gates and ties are protected from repair, resizing and
removal from the start, and the flops once the tree stands.

The project's own spare check (``make check-spares``) reads the final layout
of each level. It counts the spares by kind, used and unused, and fails
where an unused gate input or flop data input is not tied, a spare flop is
not on a free-running leaf of its clock or not in a chain, a spare is not
fixed, or a register or cell lies beyond the bounds above.

12 Verification
===============

The reference model (Python) implements this specification. It encodes test
codewords, decodes them bit for bit, and models every C2V write and decision
of a check-node unit to the cycle. It writes the test cases, which the
testbench reads. The top-level testbench is written from this specification
and the interface datasheet. Its runs are listed below.

=================  ============================================================
Run                Content
=================  ============================================================
workload           sustained mixed workload at full rate, the activity for
                   power
stream             clean stream, prints ``stream_cycles_per_codeword``
outer              eight converged codewords at one to four iterations, each
                   with the same six re-decoded rows, sent one at a time;
                   prints ``outer_iteration_cycles`` and
                   ``outer_average_cycles``
backpressure       random gaps on ``in_valid`` and ``out_ready``; one run adds
                   codewords built for rich candidate lists, ties and costs
                   near saturation, and one sends the outer case followed by
                   the re-decode cases (rows R1, R2, R5, S1, S2, S4)
uncorrectable      codewords that do not converge
framing            dropped and extra beats, a missing ``in_first``
registers          register access, CTRL change in mid-codeword
resets             each reset alone, together, in mid-traffic and at its
                   minimum length, with an access in the first cycle after
=================  ============================================================

A directed testbench of its own (``make bench-ctrl``, and the same run on
revisions B and A1) checks the CTRL copy point of section 7.1 from the ports.
Three codewords that do not converge are sent at full rate while CTRL's
max_iter goes from 15 to 4 during the second and to 7 when the third's first
beat has waited 200 cycles for its slot row, and the third must leave with
four iterations. A CTRL write is then placed from six cycles before to six
after a first beat's transfer, with the beat entering its slot at once,
waiting in the head register and waiting in the skid register, and each
codeword's iteration count must show the value of CTRL at its first beat's
transfer (interface datasheet, section 4).

``outer_iteration_cycles`` is the least-squares slope of a codeword's latency
(its first output beat less its last input beat) over its number of
iterations, taken over the outer run's converged codewords, which span four
iteration counts. ``outer_average_cycles`` divides the codewords' cycles
beyond the clean latency by their iterations, so it also holds the re-decode.

A CNU unit testbench compares every C2V write (address, data, cycle) and
every decision with the model. It starts the checks of the case back to back,
36 cycles apart and at longer spacings, and runs whole iterations of 16
checks.

The sign-off command's mutant run of route-7 left five mutants alive, three
of the 30 over all modules and two of the 20 in control logic. The table
gives each with the reason. The mutant run uses the top-level testbench
only.

=======  ====================================  ====================================
Mutant   Change                                Reason it survives
=======  ====================================  ====================================
7        ECS E1: one bit of the column         A six-step round never takes bubble
         compare of the sum two columns on     2 onto this path
12       ECS E1: entry validity inverted for   Same path of bubble 2
         the sum two columns on
14       re-decode power table: reset value    The index is loaded before every
         of the bit index                      use, so its reset value is never
                                               read
91       ECS E0: the count test of the         Needs a candidate of symbol 0 while
         duplicate compare stuck at 1          fewer than three entries are kept,
                                               which no top-level case reaches. The
                                               CNU unit testbench kills it (20
                                               mismatches, first at check 35)
96       ingest clock enable stuck at 1        Changes power only
=======  ====================================  ====================================

The overlapped schedule leaves the ECS units unchanged, so mutants 7 and 12
are no more reachable than before.

The mutant draw follows the RTL, so release 1.1's register-group gates
changed it. The sign-off command sets aside, by its rules, a clock gate's
test enable held at 0 (18), which only shift mode shows, and a VNU candidate
address bit inverted at every access (28), and draws others in their place.
With the runs above alone it catches 26 of the 30 mutants over all modules
and 17 of the 20 in control logic. Two cases add runs of the same testbench
under back-pressure, which the sign-off configuration lists as an extra
bench: the records case (section 12.1, ``+test=backpressure +seed=4
+case=records``) and the zeros case (section 12.2, ``+test=backpressure
+seed=5 +case=zeros``). With them the command catches 27 of 30 and 19 of 20.
The table gives the survivors and the three mutants that only these runs
catch.

=======  ====================================  ====================================
Mutant   Change                                Reason
=======  ====================================  ====================================
8, 12    ECS E1: the sum two columns'          Survive. The bubble 2 paths of
         compare and entry validity            mutants 7 and 12 above
15       re-decode power table: reset value    Survives, as mutant 14 above
         of the bit index
97       ingest clock enable stuck at 1        Survives. Changes power only, as
                                               mutant 96 above
31       output: corrections applied to a      Caught by the records run.
         raw (framing error) codeword          Synthesis folds the record's mask
                                               term onto the raw flag, so the
                                               mutant adds only the stored
                                               positions of a stale record. The
                                               framing run's framing-error
                                               codewords take slots that no
                                               corrected codeword has used
108      codeword buffer bank 1: plane of      Caught by the records run. A
         the re-decode read inverted in the    missed reliability read of bank 1
         reliability SRAM's read enable        hands the re-decode unit a stale
                                               word, which changes a test
                                               pattern's cost. Only a row with
                                               two passing patterns of close
                                               cost shows it at the output
90       ECS E0: the count test of the         Caught by the zeros run. The
         duplicate compare stuck at 1, for     drawn change is one compare, of
         bubble 2 and entry 2                  bubble 2's candidate with entry
                                               2, so it needs symbol 0 from
                                               bubble 2 while two entries are
                                               kept, which only the third
                                               codeword of the case gives
=======  ====================================  ====================================

The locked runs leave mutants 31, 90 and 108 alive because no case reaches
the conditions above. This was found by simulation of the mutated RTL with
probes in every run, for mutant 31 also from the sign-off command's own
mutated model, and for mutant 90 from that model alone, with which the zeros
run fails at codeword 0x92 (status 0x24 for 0x14).

Revision B's runs are the same, on revision B's sources and cases (section
13.5). The 1 GHz grade runs the same RTL, bench and extra bench at its own
period, and its draw is the same: the sign-off command gave it the same
catches (27 of 30 and 19 of 20, 26 and 17 by the design's bench alone) and
the same survivors 8, 12, 15 and 97 (run ghz-3).

12.1 Records case
-----------------

The records case holds five codewords. The first needs the outer code for
one row with an empty list, whose re-decode passes the true flip set and,
at test pattern 0, a wrong set that costs 6 more. The wrong set's strong
position and one weak position of the true set lie in words of bank 1, so
the wrong set would win if the reliability words of bank 1 read as all
zeros or as all ones. Rows 62 and 63 of the first codeword, and every row of
the second, hold a stored position. The third codeword lacks ``in_first`` on
its first beat and the fourth drops beat 300, and they take the slots of the
first two, so no stale stored position may reach their raw output. The last
codeword is clean. The run takes 8,557 cycles.

12.2 Zeros case
---------------

The zeros case holds three all-zero codewords, in which every true symbol
is 0 in the check domain as well. In each, rows on one check rank their true
candidate second or third, so the forward steps of that check keep a wrong
symbol first and find the true symbol 0 behind one or two kept entries. An
ECS holds symbol 0 at cost 63 in the entries past its count, so a duplicate
compare that also read those entries would drop the true path, and the
codeword would need a second iteration, which the status of every output
beat shows. The codewords reach this from bubble 0, bubble 1 and bubble 2 in
turn. Bubble 2 is chosen with entries to spare only at the third step of a
round, after bubbles 0 and 1 in column 0, so the third codeword holds a row
whose true candidate is third. Bubble 3 is never chosen while fewer than
three entries are kept. Each codeword converges in one iteration. The run
takes 7,481 cycles.

13 Revision B
=============

13.1 Function
-------------

Revision B adds a 4-bit threshold T to the message formation of section 4.5.
T is the CTRL field threshold (bits 31:28, interface datasheet, section 4).
In the message of edge k, an entry m from 1 to 3 that is valid by section 4.5
and whose relative cost r_m = O[m].cost - O[0].cost exceeds T is written
invalid, with r_m = 63. Its symbol field keeps O[m].symbol. Entry 0 is never
forced.

kappa does not change. It is computed as in section 4.5 from the last of the
p entries of Ok, forced entries included. Because Ok is sorted, the forced
entries are always the last entries of the message, and kappa is at least
the relative cost of each of them, so a symbol of a forced entry costs kappa
instead of its own relative cost.

Every reader takes the message as written. The VNU (section 4.3) treats a
forced entry as invalid, so its symbol joins Q only from the candidate list
and costs kappa there. The decisions of section 4.6 use the written message,
with the forced entries invalid. The iterations and the stopping rule are
unchanged.

13.2 Reset value
----------------

T resets to 15. After reset, entries with a relative cost of 16 or more are
written invalid, and entries with relative costs of 0 to 15 are kept. With
T = 0 only entries of the same cost as entry 0 are kept. Relative costs reach
62, so no value of T gives revision A's messages.

13.3 Taking effect
------------------

T travels with the rest of CTRL. It is taken with the codeword's first beat
at its transfer and copied into the codeword's buffer slot when that beat
enters the slot (section 7.1). The outer controller takes it from the slot
with max_iter and kappa_offset when the codeword's outer decoding starts, and
the CNU holds it for each check with kappa_offset, in the check's register
and its tail copy (section 7.2). A write therefore acts on exactly the
codewords whose first beat is transferred after the write takes effect, as
for every CTRL field.

13.4 Pipeline and cost
----------------------

The forcing is part of the message formatting of the CNU, in the cycle after
a round ends and before the C2V write register loads (section 7.2). This is
the stage that revision A keeps for it (section 10.5). The formatting feeds
both the C2V write register and the decision lookup, which reads it directly
for the first message of a round, so the written word and the decision
always agree. No pipeline stage is added, and the write and decision cycles
of section 7.2 are unchanged.

Each of the four message formatters compares its three relative costs with T
and selects 63 where a cost is higher. The compare follows the subtraction
that forms the relative cost, so the path from the ECS output registers to
the C2V write register grows by a 6-bit compare and a select, which section
10.5 estimates at 210 to 340 ps at SS. In run eco-7 the C2V write stage
keeps 291.2 ps of slack at SS, against 480.0 ps in revision A's run gate-6
(release 1.1: 309.7 ps in eco-6, 480.2 ps in gate-5; release 1.0: 132.6 ps
in eco-2, 428.8 ps in route-7).
The decision lookup of the first message of a round reads the same
formatting logic, so the compare lies on the decision paths as well, which
the reserve of section 10.5 did not cover. The ECO stage's repair of the
changed cones closed them (design review, row E1).

The table lists the registers that revision B adds.

==============================  =====  ============================  ===========
Register                        Bits   Unit                          Clock
==============================  =====  ============================  ===========
threshold_q                     4      register block                clk_axi
write_data_q bits 31:28         4      register block                clk_axi
head_config bits 31:28          4      ingest, head register         clk
skid_config bits 31:28          4      ingest, skid register         clk
codeword_start_config 31:28     4      ingest, codeword start        clk
slot_config bits 31:28          8      outer control, both slots     clk
cnu_threshold                   4      outer control, engine         clk
threshold, tail_threshold       8      CNU                           clk
==============================  =====  ============================  ===========

The C2V message registers, the decision lookup registers and the read data
register of the AXI4-Lite port keep their names and widths but change their
function, so their input cones change with the new registers.

13.5 Verification
-----------------

The reference model forms revision B's messages, and revision B's test cases
are written by the same generator, changed with the model, into the copy of
the sources that the build makes. The testbench runs of section 12 run
unchanged on revision B with these cases. The table lists the tests that
concern the threshold.

=================================================  ============================
Test                                               Case or run
=================================================  ============================
relative costs below, at and above T, for T = 7    CNU case, checks 39 to 41
and 15, and at and above T = 0
the same lists under T = 0, 15, 4 and 9            CNU case, checks 42 to 45
a random T for every random check                  CNU case, checks 0 to 9
T = 0 and T = 6 written in mid-codeword, acting    registers run
from the next codeword, then 15 written back
CTRL bits 31:28 read back, alone and with          registers run
other bytes, and reset to 15
reset value 15 in outer decoding                   every other run, with
                                                   CTRL not written
CTRL bits 31:28 travel with the first beat, and    CTRL copy point run
the copy point of section 7.1 holds, judged by     (section 12); T stays 15
max_iter
a codeword that needs 6 iterations where           redecode case, tag 0x49
revision A needs 5
a codeword whose result changes when entries at    redecode case, tag 0x4A
T are forced or entries one above T are kept
=================================================  ============================

The CNU unit testbench compares every C2V write of revision B, forced entries
included, and every decision with the model, to the cycle. Its start sequence
sets checks 36 cycles apart with different thresholds, so a check's last
messages are formatted with its tail copy of T while the next check runs.

Revision B's bench also runs the records and zeros cases of sections 12.1
and 12.2, and its framing run sends a raw codeword in the slot of a
corrected one. Revision B's mutant draw differs from revision A's. The
sign-off command catches 26 of 30 over all modules and 19 of 20 in control
logic with the two extra runs (26 and 17 without them). Its survivors are
mutants 8, 12, 15 and 97 of section 12 and one of its own (32): the row
decoder's grant of record SRAM 0 held at 0. The row decoder then keeps its
request up and writes the same record again until its next row. A re-decode
write to that SRAM comes from a codeword of slot 0 after its last row, and
the request has moved on by then, because a complete codeword's last row is
odd and a codeword that is cut short is never re-decoded. No write is lost
or delayed. The change was simulated in a copy of revision B's RTL with
every run of the testbench and both extra runs: each run passed and ended
in the same cycle as without it, while the RTL's assertion on a waiting
record write fired in every run (64 to 362 times). The mutant run leaves
assertions out, so nothing it judges changes.

13.6 ECO stage
--------------

Revision B is made on revision A's routed database by a script. It finds
the changed end points (register, clock gate and macro inputs and output
ports) by proof: both synthesized netlists are cut at register, clock gate
and macro outputs, paired by name, and a SAT sweep of one miter with an
output for each end point marks it equal, different or undecided, where an
undecided end point counts as changed. A register that synthesis named with
another suffix is paired by the name before it. The equivalence checker then
proves both netlists equal with the listed end points cut, so a missed change
stops the build. For revision B the compare finds 132 changed end points, all
in the CNU and the read data, and 80 new ones, the data and clock pins of the
40 flops of the table in section 13.4. The stage copies the changed
end points' cones from revision B's synthesized netlist, places the copies
at the median of their pins, removes the dead logic, and repairs and routes
the result. It moves, removes and resizes no spare cell, and takes no spare
cell for its new logic.

14 Revision A1
==============

14.1 Function
-------------

Revision A1 is revision A of the 900 MHz grade with STATUS bit 3
(``uncorrectable``) and the ID 0x4743_0002, as the interface datasheet gives
them in its section 4. The register block gains three flops, which mirror
the framing error's: a clear request on ``clk_axi``, set by a STATUS write
with byte lane 0 and bit 3 written 1 and cleared by the AXI reset, its copy
on ``clk`` one cycle later, and the sticky bit on ``clk``. The sticky bit is
set by an event whose status bit 0 is set, at the point where UNCORR_COUNT
counts, cleared by a request seen for the first time, with the set taking
precedence, and cleared by the core reset. The register block's clock
enable also holds while a request or its copy is high, as for the framing
error's. The changes are a patch on revision A's RTL, model and testbench,
applied to a copy, so the build still makes revision A from its own sources.

14.2 Metal-only change
----------------------

Revision A1 is made on revision A's routed database by spare cells and
wiring alone: no cell is added, removed, moved or resized, fill included, and
M1 with every layer below it, and M5 to M7 with V4 to V6, are unchanged. The
masks that can change are V1, M2, V2, M3, V3 and M4. The stage has four
steps.

1. The patch. The changed end points are found by a SAT proof of revision
   A's synthesized netlist against revision A1's (the compare of section
   13.6): the three new registers, the data inputs of ``s_axi_rdata[0]``,
   ``[1]`` and ``[3]``, and the enable of the register block's clock gate.
   The patch lists the logic for exactly these over signals of revision A:
   register outputs, the address ports behind their buffers, and the nets
   that drive the changed pins. It has 41 two-input gates and inverters,
   the two reset inverters included, and the stage stops unless its
   registers and outputs are exactly the compare's end points.
2. Mapping. Each register takes the nearest free spare flop of its clock,
   and each gate the nearest free spare that can serve its function (a
   NAND2 on a NAND2, or on an OAI21, OAI22 or AOI21 with inputs tied; a NOR2
   on a NOR2, AOI21, AOI22 or OAI21; an inverter on an INV, an XNOR2 or a
   two-input gate; AND2 and OR2 on AO22). A patch input is taken from the copy of its
   signal through buffers nearest the gates that read it, and a reset from
   the nearest copy of its tree, through an inverter of the patch where that
   copy is inverted.
3. Routing. The touched nets are routed on M2 to M4 in a copy of the layout
   where every other net is held as fixed shapes. A touched net with wires
   only on V1 to M4 is routed again whole. A net with wires on other layers
   keeps them: the stub to a pin that it lost is cut back on M2 to M4, and a
   branch joins its new pins to its nearest cell pin. The routes are copied
   into the patched layout, and the held layers of the kept nets are
   compared before and after.
4. Finish. The flow's finish and GDS steps run on the result.

The C2V write stage keeps its 350 ps reserve in revision A1, since the
threshold logic is revision B's. The new paths start at registers of the
register block, at the two resets and at the read address ports, and end at
the three new flops, three read data flops and the register block's clock
gate, one to eight gates apart. Two of them cross between ``clk`` and
``clk_axi`` (the clear request to its copy, and the sticky bit to read data
bit 3). The spare flops' branch is levelled to the latest register of the
clock, so a spare flop is clocked no earlier than the registers that it
reads. Hold on these paths is judged by the sign-off command at every corner
and mode, and a miss would be mended with the islands' spare buffers, never
with a new cell. Revision A1 is made in the 900 MHz grade on revision A
only; it is not built in the 1 GHz grade or on revision B.

14.3 Verification
-----------------

The testbench checks of revision A1 are written from the interface
datasheet as a patch on the testbench. The sign-off command runs the bench,
coverage and mutants on revision A1's RTL, proves the routed netlist equal
to the resynthesized RTL and to the RTL, and judges the frozen layers and
cells against revision A's routed layout. The project proves the routed
netlist equal to the RTL in three proofs that chain through two netlists:
the RTL against revision A1's synthesized netlist, with the synthesis stages
as hints, as for revision A; that netlist against revision A's synthesized
netlist with the patch written in as plain library cells, register by
register, a clock gate of the synthesized netlist standing for the enable
logic that the patch gives its new flops; and the patched netlist against
the routed netlist from the reset on, as for revision A's routed netlist. A
direct proof of the routed netlist against revision A1's synthesized netlist
finds no relation between their registers within its budget, since the one
is revision A's netlist with a patch and the other is made afresh; the
patched netlist is written by a script from the same patch file that the
metal-only stage maps, and any difference between the patch and the RTL
shows in the second proof, which fails on a patch with one gate of another
function. The project also simulates the scan shift and the four-state
bench on revision A1, and lists the masks that differ by a per-layer XOR of
the two GDS files. The sign-off command's mutant draw on
revision A1 is revision A's, and so are its survivors (8, 12, 15 and 97 of
section 12): it catches 27 of 30 over all modules and 19 of 20 in control
logic with the two extra runs, and 26 and 17 by the design's bench alone.

15 Square-outline derivative
============================

15.1 Outline
------------

The derivative ``gcdec_sq`` is revision A's RTL in the 900 MHz grade, laid
out in a square outline for a controller that places each decoder in a
square slot between the PHYs of its two channels. Revisions B and A1 and the
1 GHz grade are not built on it. The outline follows the rule of section
11.1 with a square in place of the 2:1 rectangle: with A the area of the
900 MHz netlist as synthesized plus the macro area, divided by 0.52, the
core side is the square root of A, rounded up to whole rows and to whole
sites, and the die adds the same margin of 2.16 um on every side. The die
may not be larger than 33,611 um2. The table gives the figures.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
standard cells, as synthesized         7,912.1 um2
macros (18 SRAMs)                      8,739.4 um2
core area needed at 52%                32,022 um2 (side 178.95 um)
core                                   179.01 x 179.01 um (663 rows of
                                       3,315 sites)
die                                    183.33 x 183.33 um
die area                               33,609.9 um2
starting utilization, as synthesized   51.96%
starting utilization, with scan flops  54.95%
=====================================  ===================================

The rows of 0.27 um and the sites of 0.054 um both divide 179.01 um, so the
core is exactly square. The floorplan check fails on any outline that is not
square or not this size.

15.2 Placement
--------------

The units keep revision A's order along the data flow, from ingest on the
west to the output on the east, with the register block at the north
centre. Only what no longer fits the narrower core is placed anew, and every
macro is still found by a query and placed with its pins on the M4 tracks.
Coordinates below are in um from the core's southwest corner.

The five bank pairs of the codeword buffer (43.44 um wide each, 43.94 um
apart) no longer fit one band of the 179 um core with room left for the
southwest corner. The floorplan puts as many pairs in the south band as the
core's width takes with 12 um to spare, which is five in revision A and
three here, and stacks the other two on top of the first two, 0.4 um above
them. Each bank is read and written by the ingest and output streams in
turn (section 8.2), so no bank is nearer one of them than the others, and
the stacked pairs keep the block compact: 131.3 by 84.4 um. The bands' 10 um
channels line up, so the I/O registers of an upper bank sit in the channel
above those of the lower one, and the signals of both leave the channel at
its north end or cross the SRAMs on M5 to M7. With both banks of a column,
about 540 nets leave each of the two western columns, against about 1,580
vertical tracks on M5 and M7 over the column's 43.4 um, before the straps;
the congestion map of global routing judges it. The southwest corner keeps
60% of the first band's spare width (47.2 um with the trailing gap), 28.3 um,
which is more than revision A's 25.6 um, and the east end 19.4 um.

=========================  ======================  ============================
Group                      Place (x, y)            Reason
=========================  ======================  ============================
banks 0 to 2               28.3 to 159.6, 0 to 42  south band, pins into the
                                                   three channels
banks 3 and 4              28.3 to 115.7, 42.4     second band on banks 0 and
                           to 84.4                 1, channels above theirs
record SRAMs               156.9 to 163.0, 46.0    by the output, above bank 2,
                           to 98.8                 pins turned east (MY)
candidate pair             14.1 to 57.5, 157.1     north edge, above the row
                           to 178.7                decoder (centre at 0.20 of
                                                   the width)
C2V pair                   60.6 to 104.1, 157.1    north edge, between the VNU
                           to 178.7                and the CNU (centre at 0.46)
CNU region                 106.1 to 154.9, from    east of the C2V pair, 16 um
                           the north edge down     above the bank bands
=========================  ======================  ============================

The units above the bands follow the data flow as in revision A: ingest in
the west beside its pins, the row decoder in the northwest under the
candidate pair, the VNU and outer control under the two list pairs, the CNU
in the region east of the C2V pair, and the re-decode and the output in the
east, between the CNU region, bank 2 and the ``out_`` pins. The CNU region
is 48.8 um wide. Its floor stays 16 um above the highest bank band under it
(the second band's, at 84.4 um), so that a corridor of placeable rows joins
the west and the east of the core between the bands and the region, where
the buses from banks 0, 1, 3 and 4 to the output and from ingest to bank 2
(about 640 nets) and their buffers pass. That leaves the region 78.6 um
tall, and its fill rises from 60% to about 67%, within the 80% of section
11.2. In revision A the rule changes nothing, since its region ends 32 um
above the band. The farthest CNU cell lies about 150 um (Manhattan) from the
C2V pair's channel, about as far as in revision A, so the C2V write stage's
350 ps reserve of section 10.5 is planned as there. The register block sits under the
``s_axi_`` pins, which the north edge holds at its centre (78.6 to 104.7 um
on the die), under the C2V pair as in revision A.

The soft blockage over the southwest corner (26.3 by 42 um) keeps logic away
from the clock entry, the reset synchronizers and the scan port buffers. The
placement density stays at 62%, above the 55.7% that the netlist takes with
scan flops and spare cells (section 15.4).

15.3 Pins
---------

Each edge carries revision A's ports in revision A's order, so the two pin
order files differ only in positions: ``in_`` on the west edge from 36% of the die height to 2 um below
its top, ``out_`` on the east edge over the same span, ``s_axi_`` at the
north centre at 0.24 um pitch, and the clock, resets and scan ports along the
south edge from 3 um off the southwest corner at 0.864 um pitch. The sign-off
configuration holds the pin order to revision A's routed layout.

15.4 Spare cells
----------------

The islands of section 11.3 stand on a grid of 11 by 11 squares of 16.3 um,
so every point of the core lies within 16.3 um (Manhattan) of its square's
centre, against 18.6 um in revision A. The squares whose centres fall on an
SRAM put their islands in the nearest free rows along the row, mostly in the
bank channels. A grid of 10 by 10 squares (17.9 um) was planned first, but
its fifth row of centres lies on the upper bank band and the sixth 14 um
above it, so in the first placement (run sq-1) cells in the corridor above
the bands lay up to 21.5 um from a complete island, against the bound of
20 um. With 11 by 11 the sixth row of centres lies 5 um above the band. The
bounds of section 11.3 are unchanged and are judged on the placed and the
final layout. The 121 islands hold 1,815 gates, 242 ties, 121 ``clk`` flops
and 8 ``clk_axi`` flops (241.1 um2, 0.75% of the core), which takes the
starting utilization with scan flops from 54.95% to 55.71%. Islands are
fixed cells, so they stand inside the CNU region too.

15.5 Power grid
---------------

The grid of revision A is kept: M1 and M2 rails, M5 and M6 straps at 5.4 um,
M7 straps at 10.8 um as the supply pins, and M5 straps at 2.7 um over every
SRAM, all placed by query over the core and the macros. The M7 straps run
north to south and are the block's supply pins, which the top level feeds
along their length, as the sign-off drop check does. The drop then follows
the pitches and the local current density, not the outline. The density
rises by 5% with the smaller core, and by more over the stacked banks, where
an M7 strap crosses two 1.2 mW SRAMs; against revision A's 0.65% of 3%, no
denser grid is planned, and the drop check judges it.

15.6 Clock entry and root
-------------------------

The clock pins enter at the southwest corner as in revision A, and the root
is built by the same rule as revision A's (section 10.4): the root's tree
from the ``clk`` pin to the unit gates and the root registers, the unit trees
below the gates, each balanced alone and levelled to the latest register,
and the SRAM clock pins on taps of their unit trees. The farthest sinks, the
``out_`` registers near the northeast corner, lie about 355 um (Manhattan)
from the ``clk`` pin against about 387 um in revision A, so the insertion
delay of 350 ps is planned as there.
