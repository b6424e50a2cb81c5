.. ============================================================================
.. loop_restructuring.rst : restructuring of the elementary check step loop
.. ============================================================================

===================================================
Ashgabat-GCD decoder: ECS loop restructuring record
===================================================

1 Design
========

Each check-node unit (``gcdec_cnu``) holds four elementary check step units
(``gcdec_ecs``, E0 to E3). Each unit emits at most one entry of a sorted list
per cycle. It takes the least of four bubble sums, drops a symbol that is
already kept, and advances the chosen bubble. That choice sets the next
cycle's candidates, so the step is a loop of one cycle. The schedule of the
specification (section 7.2) fixes every round, C2V write and decision to the
cycle, so the loop cannot take a second cycle. It must close at 900 MHz at SS,
which leaves about 920 ps of logic after uncertainty and OCV, or 14 to 18
gate levels.

The loop was closed by restructuring alone. Every entry appears in the same
cycle as in the specification's procedure, and no latency was added.

2 Loop as specified
===================

Section 4.4 of the specification defines the step over bubble columns j_i. A
literal implementation keeps only the four column registers and the output
list, and forms the sums inside the loop. The table lists the stages of its
path from a column register back to the column and output registers.

======================================================  ===============
Stage                                                   Gate levels
======================================================  ===============
V entry multiplexer on the column (8 to 1)              3
cost sum of 6 + 6 bits                                  6
least of four 7-bit sums, ties to the lowest bubble     7
symbol of the chosen bubble                             2
compare with up to four kept symbols                    4
append decision (valid, not kept, room left)            2
write enables, column increment and drive               2
total                                                   26
======================================================  ===============

At 26 levels the literal loop exceeds the budget by about half. Synthesis of
the literal form alone at SS, with LVT and RVT cells only and the speed goal,
gave 29 cells and 924 ps from clock to the data input, before any wire or
clock-tree delay (section 5).

3 Restructured form
===================

3.1 Bubble registers
--------------------

Each bubble keeps its current sum and its successor, the sum with the next
column, so that advancing is a selection and not an addition. The table lists
the registers of one bubble.

============  =====  =========================================================
Register      Bits   Content
============  =====  =========================================================
column        4      column j_i, 0 to 8
current       18     valid, 7-bit sum and symbol of U[i] with V[j_i]
ahead         18     valid, 7-bit sum and symbol of U[i] with V[j_i + 1]
============  =====  =========================================================

A bubble is valid when U[i] and V[j] are valid and j is below 8. When bubble i
is chosen, current takes ahead, and ahead takes the sum with V[j_i + 2]. That
sum is formed from the column register and the operand lists alone, so its
multiplexer and adder run in parallel with the selection and meet it only at
the final register multiplexer.

3.2 One-hot selection
---------------------

The four keys are compared in all six pairs at once. Bubble i is chosen when
it is valid and, for every other valid bubble k, its key is at most that of
k (for k above i) or below it (for k below i). The choice is therefore
one-hot, ties go to the lowest bubble, and no priority chain follows the
comparators.

3.3 Duplicate compare
---------------------

Each bubble's symbol is compared with every kept entry (up to four) from
registers, in parallel with the key comparison. An entry is appended when
the chosen bubble's symbol is not kept and the list has room, which leaves a
single AND-OR after the one-hot choice. The output register holds cost 63 in
the entries past its count, so it can serve directly as an operand list.

3.4 First step of a round
-------------------------

In rounds 2 to 6 the first step reads a list that another unit, or the same
one, completed in the cycle before. Its sums cannot be formed a cycle ahead.
On the first step every bubble stands in column 0 and V[0] is common to all
four sums, so the U costs order the bubbles exactly as their sums would. The
first step therefore compares U costs, and forms the sums with columns 0, 1
and 2 directly from the operand lists. These load current and ahead of every
bubble, and the chosen bubble starts at column 1.

The table gives each unit's operands (U, V) per round. In rounds 2 to 6 the
lists F_r and B_(8-r) were completed in the cycle before. On the first step
they are read from the producing unit's output register, which still holds
them in that cycle. They are copied into head registers at the end of that
step.

=====  ==========  ==========  ==========  ==========
Round  E0          E1          E2          E3
=====  ==========  ==========  ==========  ==========
1      V0, V1      V7, V6      idle        idle
2      F2, V2      B6, V5      idle        idle
3      F3, V3      B5, V4      idle        idle
4      F4, V4      B4, V3      F3, B4      F4, B5
5      F5, V5      B3, V2      F2, B3      F5, B6
6      F6, V6      B2, V1      V0, B2      F6, V7
=====  ==========  ==========  ==========  ==========

Besides the two head registers, the unit keeps copies of F2 and F3 (four
entries each) and of B6 and B5 (five entries each) for the output rounds.
Forward lists are only ever the U operand, which reads entries 0 to 3, so E0
keeps four entries even where the specification computes five.

3.5 Control
-----------

Every control is decoded from the cycle counter one cycle ahead and
registered. Each ECS unit keeps its own step and first-step flags, the latter
twice: once for the selection and once for the register updates. Each operand
multiplexer has its own copy of the round selects. Without these copies the
first-step flag alone needed three buffer stages (about 185 ps) ahead of the
selection.

4 Cycle exactness
=================

The restructured unit is exact because it keeps one invariant. At the start
of every step after the first, current and ahead of each bubble hold the
valid flag, sum and symbol of the specification's bubble at columns j_i and
j_i + 1. The output register holds the specification's list O. Under this
invariant the selection compares the same sums with the same tie rule, the
duplicate test compares with the same kept symbols, and the room test uses
the same count. The step therefore chooses, appends and advances as the
specification does. Moving ahead into current, and loading the sum with
column j_i + 2 into ahead, keeps the invariant.

The first step establishes the invariant. The U costs differ from the sums by
the common V[0] cost, so they give the same order and the same ties. The
appended cost is the saturated sum with V[0], and the registers are loaded
with the sums of the columns that each bubble stands on afterwards. A first
step that keeps nothing has no valid bubble, so no later step of that round
keeps anything either.

The four-entry forward lists are exact as well. Entries are appended in
order, so entries 0 to 3 do not depend on whether a fifth is kept, and no
later step reads entry 4 of a forward list.

Rounds occupy cycles 8 to 43 as in the specification. The messages of a
round are formatted in the next cycle into a C2V write register per unit and
written one per cycle in edge order. The decision of each edge takes two
stages. The lookup stage matches the list's symbols against the message in
the cycle before the write. The selection stage forms the sums, chooses the
least, and registers the decision at the end of the write cycle. For the
first message of a round, the lookup reads the formatting logic, because the
C2V write register is loaded in that same cycle. The table lists the cycles
of each edge, counted from the cycle of list 0.

=====  ====  ======  =====  ========
Edge   Unit  Lookup  Write  Decision
=====  ====  ======  =====  ========
3      E2    32      33     34
4      E3    33      34     35
2      E2    38      39     40
5      E3    39      40     41
0      E1    44      45     46
1      E2    45      46     47
6      E3    46      47     48
7      E0    47      48     49
=====  ====  ======  =====  ========

The last use of the V2C lists is the lookup in cycle 47, and the lists of the
next check overwrite them from cycle 50. Checks can therefore follow each
other every 50 cycles.

5 Logic depth
=============

The figures below come from synthesis of ``gcdec_cnu`` alone. The run used the
block's SS libraries and cell restrictions, a clock of 1,111 ps with 35 ps of
setup uncertainty and a 5% late derate, an ideal clock and wires estimated
from fan-out. They are pre-layout figures for this revision of the RTL. The
layout run adds the routed slack. Cells are counted after the launching
register.

The table compares the two forms of the loop, each synthesized alone with the
speed goal and with LVT and RVT cells only.

===================================  ==============  ===============
Form                                 Cells on path   Arrival (ps)
===================================  ==============  ===============
literal (section 2)                  29              924
restructured, worst path (3.4)       10              615
===================================  ==============  ===============

The next table gives the unit's path groups in two builds. The speed build
(LVT and RVT only) shows what the logic needs. The default build trades every
path's spare time for area until the worst path just meets the clock, by the
synthesis estimate of the layout. Cells are those of the speed build.

=================================  =====  ============  ==========  ============  ==========
Path group                         Cells  Arrival,      Slack,      Arrival,      Slack,
                                          speed         speed       default       default
=================================  =====  ============  ==========  ============  ==========
ECS loop (current to registers)    14     618           428         836           210
ECS first step                     18     744           302         1,027         38
C2V write stage (format)           11     581           484         976           70
decision lookup                    16     609           451         1,005         42
decision selection                 19     610           434         1,056         -9
=================================  =====  ============  ==========  ============  ==========

Arrival and slack are in ps. The speed build has 18,970 cells and the default
build 16,628, of which 2,965 are registers. In the speed build the loop proper
runs through eleven logic cells and three drive cells. Those are the key
multiplexer, the pairwise comparators, the one-hot terms, the drive of the
choice to about 40 register multiplexers, and the multiplexer itself.

6 Revision B reserve
====================

The C2V write stage holds only the relative-cost subtraction, kappa (from the
last kept cost, which the ECS unit keeps in a register) and the field
packing. Revision B needs 350 ps of slack at SS on this stage in the routed
layout. The speed build shows 484 ps before layout. The default build leaves
70 ps, because it spends spare time for area. The reserve must therefore be
held by a constraint on the paths from the ECS output registers to the C2V
write registers, and not left to the default build.

Note that the decision lookup of the first message of a round reads the
formatting logic directly. Forcing placed in front of the C2V write register
changes the written message only. A forced entry reaches a decision only
through the lookup's source.

7 Checks
========

The items below were run on this revision. None of their harnesses is part of
the repository.

- A simulation compared every C2V write (address, data, cycle) and every
  decision with the reference model. It covered the check-node case and 16,000
  random checks, with small symbol pools, equal costs, empty lists and wide
  cost gaps, presented back to back and with idle gaps. There were no
  mismatches, in two-state and in four-state simulation, through the unit's
  clock gate. Fifteen of sixteen injected faults failed it. The sixteenth only
  drops the clock enable in cycle 1, where the incoming lists keep the clock
  running, so it is equivalent under the input contract.
- An induction proof compared ``gcdec_ecs`` with the literal form of section 2
  over arbitrary operand lists and any number of rounds, using the invariant of
  section 4. It passed for four and five entries on one SMT solver. On a second
  solver it was undecided after 1,700 s, and it counts only once. Two injected
  faults gave counterexamples from reset.

The unit was not placed or routed in these runs, so none of their slack
figures includes wires, clock skew or hold buffers. The CNU unit testbench
repeats the comparison with the model in the repository.

8 Routed result
===============

The block's routed layout of run route-7 (one CNU, overlapped check schedule)
was timed at SS with its extracted parasitics and the functional
constraints. The table gives the worst path from a register of each ECS unit
back to a register of the same unit, which is the one-cycle loop, next to
the figures of route-3, the layout before the schedule changed.

======================  ===========================  ===============  ===============
ECS unit                Worst loop path, route-7     Slack, route-7   Slack, route-3
======================  ===========================  ===============  ===============
E0 (forward)            kept entry to kept entry     +96.9 ps         +75.9 ps
E1 (backward)           kept entry to entry count    +83.9 ps         +81.5 ps
E2 (output, low)        column to successor sum      +109.1 ps        +153.0 ps
E3 (output, high)       column to successor sum      +118.2 ps        +131.6 ps
======================  ===========================  ===============  ===============

The C2V write stage has 428.8 ps of slack at SS in route-7, against the 350
ps that revision B needs.

The overlapped schedule (specification, section 7.2) leaves the ECS units
and their loops as they were. Round 6 reads lists 0, 1, 6 and 7 from their
tail copies, which take the place of the originals in the same AND-OR
operand selection, so no multiplexer level is added in front of the loops.
In the block's synthesis of route-7 the CNU has 18,490 cells, 3,492 of them
registers, against 16,856 and 2,965 at the RTL freeze. The difference is
the 512 bits of tail lists with their enables, the tail counter and the
decode of both counters.

Release 1.1 gates the CNU's list, tail and copy registers by group
(specification, section 9.4). The ECS units, their loop registers and the
C2V write stage stay on the CNU's unit gate, so their paths are unchanged in
the RTL. The table gives their worst loop paths on the signed-off layout of
release 1.1, run gate-5 (``make report-ecs-loop``).

======================  ===========================  ===============
ECS unit                Worst loop path, gate-5      Slack, gate-5
======================  ===========================  ===============
E0 (forward)            kept entry to kept entry     +123.5 ps
E1 (backward)           column to successor sum      +109.6 ps
E2 (output, low)        first update to successor    +145.3 ps
                        sum
E3 (output, high)       column to successor sum      +107.2 ps
======================  ===========================  ===============

The C2V write stage has 480.2 ps of slack at SS in gate-5.

The 1 GHz grade (specification, section 10.7) uses the same RTL, so its
loops are those above, synthesized and laid out for 1,000 ps. Timed at
1,000 ps, the gate-5 layout left E1 at -1.3 ps and E3 at -3.8 ps, because its
synthesis had spent their spare time on area. The table gives the worst loop
paths of the 1 GHz layout of run ghz-3 at SS (``make report-ecs-loop
GCDEC_GRADE=1ghz``), next to gate-5 timed at 1,000 ps.

======================  ===========================  ===============  ===============
ECS unit                Worst loop path, ghz-3       Slack, ghz-3     Slack, gate-5
                                                                      at 1,000 ps
======================  ===========================  ===============  ===============
E0 (forward)            column to successor sum      +48.0 ps         +12.5 ps
E1 (backward)           kept entry to entry count    +63.9 ps         -1.3 ps
E2 (output, low)        first update to kept entry   +113.2 ps        +34.3 ps
E3 (output, high)       column to successor sum      +73.1 ps         -3.8 ps
======================  ===========================  ===============  ===============

No loop needed restructuring for the 1 GHz grade. The C2V write stage has
382.8 ps of slack at SS in ghz-3, against the 350 ps that revision B needs.
