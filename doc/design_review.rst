.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

==========================================
Ashgabat-GCD decoder: design review record
==========================================

1 Scope
=======

The plan was reviewed against the requirements for faults in ordinary
operation, at limits, on errors and mode changes, and against its budgets.
Each row below was shown with a failing case, and the specification carries
its fix. The last column names the test or run that shows the fix holds.
Rows R1 to R13 come from the first review of the plan, rows S1 to S5 from a
second reading of the plan and the requirements, and rows C1 to C6 from the
review of the overlapped check-node schedule (specification section 7.2),
which was given only the requirements and the changed sections and worked
the cases of those sections through cycle by cycle: VNU reads against CNU
writes, the message swap at an iteration boundary, decisions and stopping,
short and invalid lists, and a CTRL write and each reset in mid-iteration.
The codewords of the ``redecode`` case, named in the last column, run in the
bench's back-pressure run with case ``outer``. Row E1 was found by the
revision B ECO stage. Rows G1 to G8 come from the review of the register-group
clock gates (specification sections 9.4 and 10.6), which was given only the
requirements, the changed sections and the list of gates, and worked through
resets, the divided clock, scan, the SRAM clock leads, revision B's new flops,
the tree budget and the enable budget. Rows H1 to H5 were found while the
1 GHz grade was built and in the findings on release 1.1's run record. No
RTL changed with them, so no unit needed a reviewer of its own. Rows I1 to
I7 come from the review of the spare cells (specification section 11.3),
revision A1's registers (interface datasheet, section 4) and its metal-only
change (specification section 14), which was given only the requirements
and those sections and worked through the grid's counts and distances, the
metal-only rules, the new paths' timing across clocks and corners, scan, the
clock tree, and the register's corner cases and resets. Rows Q1 to Q7 come
from the review of the square-outline derivative's plan (specification
section 15), which was given only the requirements and the derivative's
sections with those that they build on, before the derivative's first
layout, and worked through the outline's figures, the macro places and
overlaps, the channels, the CNU region, the pin spans, the spare grid, the
power grid and the clock distances.

2 Findings
==========

The table lists every finding with its severity and the test that covers it.

====  ========  ==========================================  ==========================================  ===========================
ID    Severity  Failing case                                Fix                                         Test or run
====  ========  ==========================================  ==========================================  ===========================
R1    high      A row with three strong errors and none on  Ingest writes a summary word per row (S1,   case ``redecode``: row with
                its test positions has an empty list; its   S3, S5, first three weak positions) into    three strong errors
                syndromes were computed 600 cycles earlier  spare hard-plane words 1,152 to 1,279
                and stored nowhere, so it cannot be
                re-decoded.
R2    high      Two test-position and two strong errors     The re-decode runs the same eight patterns  case ``redecode``:
                give a four-flip true candidate ranked      for three errors with the chosen S5 and     four-flip true candidate
                second; a plain three-error decoder then    keeps the cheapest result                   ranked second
                sees a weight-4 syndrome.
R3    high      Four 16-bit entries fill the 64-bit C2V     Costs of entries 1 to 3 are relative to     CNU unit bench, every
                word and leave no room for a compensation   entry 0, with a 6-bit compensation value;   message word, short lists
                value or an invalid mark.                   relative cost 63 marks an invalid entry     included
R4    medium    A V2C list takes two reads of one           Entries 0 to 3 and 4 to 7 are striped over  ``outer_iteration_cycles``
                single-port SRAM, so an iteration needs     two SRAMs, so a list is one read            figure; sizing record
                256 cycles at least.
R5    medium    A row with more than eight weak bits costs  The row decoder keeps the row's 576 flags   case ``redecode``: twelve
                corrected weak positions as strong, so the  and costs every position exactly            weak bits
                true candidate ranks low.
R6    high      A divider started by reset runs on even or  ``clk_axi`` is ``clk`` gated by the         bench ``resets``: AXI
                odd edges at random, so AXI transfers miss  registered ``axi_phase``, never reset       transfers aligned with
                the edge the constraints time.                                                          ``axi_phase`` after each
                                                                                                        reset
R7    high      With the divider held in a joint reset the  ``clk_axi`` runs through every reset; the   bench ``resets``: each
                AXI synchronizer never releases and the     AXI reset's minimum length is in            reset alone and together at
                AXI valid outputs keep power-up values.     ``clk_axi`` cycles                          minimum length
R8    high      One dropped beat shifts every later         Framing restarts on ``in_first``; short or  bench ``framing`` and
                codeword against ``in_first``; a beat       unframed codewords leave with a framing     ``resets``
                offered in reset can be accepted and lost.  error; ready and valid are gated by the
                                                            synchronized reset (see S3)
R9    medium    Configuration sampled at a first beat is    One CTRL copy per buffer slot, carried      bench ``registers``: CTRL
                overwritten by the next codeword's first    with the codeword                           change in mid-codeword
                beat before the earlier one is decoded.
R10   high      SRAM inputs need 58 ps of hold at FF        SRAMs clocked 40 to 60 ps before their I/O  post-tree hold at FF and
                against about 40 ps of clock to output.     registers, room for two hold buffers an     hold-buffer count
                                                            input
R11   high      The revision B compare and forcing takes    At least 350 ps of slack at SS from the     routed revision A report of
                210 to 340 ps, more than a 150 ps reserve   ECS output register to the C2V write        those paths
                on the C2V write stage.                     register
R12   high      Channels of 10 um between SRAM pairs get    The floorplan places a tap in every         ``signoff run --early`` tap
                no taps from the stock tap step.            channel row                                 rule in CI
R13   medium    An 80 ps skew target lets port registers    Port registers balanced to within 30 ps of  sign-off clocks check; own
                near the clock entry sit 60 ps early,       their clock's mean arrival at both corners  skew script
                which fails the port-register check.
S1    high      A converged codeword whose re-decode finds  A failed re-decode makes the codeword       case ``redecode``:
                no solution leaves with a good status.      uncorrectable; all re-decodes end before    converged, re-decode fails
                                                            the output starts
S2    high      An empty list stored as symbol 0 can match  Cost 63 marks an invalid candidate; a row   case ``redecode``: all-zero
                the true S5 of an all-zero codeword, which  without a first candidate always fails the  codeword with an empty row
                then passes as clean.                       first-candidate check and is re-decoded
S3    high      An asynchronously asserted reset reaches    Both reset edges pass two plain flops;      bench ``resets``: reset
                running flops and the neighbours'           flop resets and port gates come only from   asserted alone in
                handshakes in mid-cycle.                    their output                                mid-traffic
S4    medium    A five-flip true word is discarded by the   Records hold a 3-bit mask of the test       case ``redecode``: five and
                four-flip rule although both decoders       positions and three other positions; the    six flips
                found it.                                   four-flip rule is removed
S5    medium    Summary writes keep stalling the output,    The summary word waits in a register for a  bench ``stream``:
                so a clean stream needs about 608 cycles a  cycle in which its bank is free             ``stream_cycles_per_codeword``
                codeword.
C1    low       With two or three CNUs the 50-cycle slots   None: NUM_CNU = 1 is built; the slots of    sizing record (not the
                give about 426 and 310 cycles an            the sizing settings stay as they were       built setting)
                iteration, against about 320 and 220 in
                the requirements.
C2    medium    The gap between iterations and the message  Section 7.2 gives the gap (first list 11    CNU unit bench, whole
                SRAM swap were not stated, so the write     cycles after the last decision) and the     iterations; FIGURE
                cycles of later iterations could not be     swap; iteration of 600 cycles               outer_iteration_cycles
                derived.
C3    none      A CTRL write or an AXI reset in mid-        No fault: CTRL is copied into the slot at   bench registers and resets
                iteration could change kappa_offset or      the first beat (R9) and the decoder takes
                max_iter between checks of one codeword.    its fields when outer decoding starts
C4    none      A reset at minimum length would miss a      No fault: every gate enable includes the    bench resets: reset alone
                unit whose clock gate is closed.            domain's reset; section 9.1 now states it   in mid-traffic
C5    low       Section 8.3 named a message read in         Section 8.3: no message read in the first   bench outer
                iteration 1, where section 4.3 makes every  iteration
                message empty.
C6    low       The read cycles of the decision unit were   Section 7.2 states the prepare cycle and    CNU unit bench, back-to-
                not stated, although list 2 is written by   the message source of each decision         back checks at 36 cycles
                the next check in the cycle of its last
                read.
E1    medium    The revision B compare also lies on the     The ECO stage repairs the fan-in cones of   revision B routed timing
                decision lookup, which reads the            every changed register, the decision        and sign-off slack, run
                formatting logic for the first message of   registers included; section 13.4 names the  eco-1
                a round; the 350 ps reserve of R11 covers   path
                only the C2V write register. In a trial of
                the ECO stage on an earlier layout these
                paths missed the clock by up to 820 ps
                before repair.
G1    medium    The clock tree budget was not worked out    Group gates hang below their unit gate.     run gate-5: registers 253.9
                again for 190 new gates: with every group   The tree is built on the root and the unit  to 293.2 ps at SS,
                gate on the root clock and copies of 32     gates' nets only, so a group gate drives    insertion 313.5 ps with the
                flops, a far flop ends on a gate stage      its flops in place of a leaf buffer, and    late derate, skew 73.9 ps
                instead of a leaf buffer, against 6 ps of   buffer chains level the units
                insertion margin.                           (specification 10.4).
G2    low       Gates are sinks of the tree, and a gate is  No fault in the checks: skew is measured    own clock tree check; sign-
                clocked 40 to 80 ps before its flops, so a  over flop, latch and SRAM clock pins, and   off clocks check
                skew figure over all sinks fails by         gates are judged by the clock gating
                definition.                                 checks.
G3    low       With group gates on the root clock their    Group gates hang below their unit gate, so  power of the sign-off
                clock pins toggle in every cycle, which     their clock pins toggle only while their    workload, gate-5: clock 4.6
                the enable share of 20.7% leaves out.       unit's clock runs.                          mW, registers 3.7 mW
G4    medium    A codeword buffer SRAM's write data, read   Group gates hang below the unit gate whose  run gate-5: all 18 leads
                capture and address registers sit behind    tree the SRAM taps; run gate-1, with group  44.2 to 49.0 ps at SS (own
                different gates, so no single tap gives     gates on the root clock, gave these SRAMs   clock tree check)
                every one of them a lead of 40 to 60 ps.    leads of -21 to 13 ps.
G5    medium    Revision B's compare lies on the decision   The decision group's enable is the unit's   revision B bench 12/12 and
                lookup, whose output registers now sit      clock enable and the register held, so the  CNU bench; run eco-6 signed
                behind a gate; an enable taken from the     compare reaches only the data inputs. The   off
                formatted entry would lose about 100 ps     ECO must be made again on the gated
                more.                                       layout.
G6    low       Revision B's new CNU flops join tail and    The ECO stage picks a leaf of the same      run eco-6: new flops on
                list copies that may already drive their    gate or of one of its copies by distance,   existing leaves, frozen
                limit of 32 flops.                          load and arrival, and counts a full leaf    tree check passed
                                                            as farther, so a copy with room is taken
                                                            where one exists.
G7    low       scan_en reaches about 400 more test-enable  Hold from scan_en is repaired in the flow   scan shift simulation
                pins; a late fall at capture would leave a  (scan_en is free there); setup from it is   through every chain, gate-5
                gate open.                                  false, because scan_en is static in both    and eco-4
                                                            modes and changes only between shift and
                                                            capture at the test clock's rate.
G8    none      The gate table lists one CNU, where the     No fault: NUM_CNU = 1 is built (row C1).    sizing record
                requirements plan two.
H1    medium    The own clock tree check held the nominal   The check judges the insertion with the     ``make test-checks``;
                insertion delay to 350 ps, while the        late derate.                                run ghz-1 failed it at
                limit holds with the late derate, so a                                                  384.1 ps
                tree over the limit only with the derate
                would have passed.
H2    medium    At 1 GHz the codeword buffer's tree got a   The 1 GHz grade's tree takes leaf clusters  own clock tree check, runs
                root buffer and a level more than at 900    of 24 sinks within 12 um (flow settings).   ghz-2 and ghz-3: 342.1 and
                MHz, and every unit was levelled to it:                                                 341.1 ps
                384.1 ps with the late derate.
H3    low       The registers that the root drives were     They are levelled to the mean register      sign-off timing, run
                levelled to the latest register, while      arrival (specification, section 10.4).      gate-6: TT hold on
                input budgets count from the mean, so the                                               ``axi_phase`` +10.6 ps
                ``axi_phase`` input kept 7.0 ps of hold at
                TT.
H4    medium    Revision B's ECO started copied cells at    Copied cells start at the median of their   run eco-7: setup
                the mean of their pins (34 um from their    pins, and the ECO's repair does not size    +30.8 ps at sign-off
                flop) and its repair on placement           down or swap threshold voltage.
                estimates slowed revision A's shared
                gates by 142 ps: +13.6 ps in eco-6.
H5    low       The ECO compare flags end points whose      The compare decides each end point by a     ``make revb-test-compare``,
                values agree as changed where a nearly      SAT proof, and the equivalence checker      run eco-8: 132 changed end
                constant net makes it compare structure;    proves the netlists equal with the listed   points, none in an unedited
                72 such end points lie in unedited units.   end points cut.                             unit
I1    high      M1 is held, but a signal wire on M1 to a    No fault: signals route from M2 in every    run a1-2: mask XOR differs
                pin that the change must cut could not be   level, so no signal wire lies on M1. The    on V1 to M4 only; held
                cut.                                        stage stops where a net that it routes      wires of 6 kept nets equal
                                                            again has wires outside V1 to M4, keeps
                                                            the wires of the others and compares their
                                                            held layers before and after.
I2    medium    Two STATUS writes in consecutive            No fault: the write port takes a write      revision A1 bench, status
                ``clk_axi`` cycles would lose the second    only after the previous response is taken   runs (clears at every
                clear when a codeword sets the bit          (``bvalid`` holds the ready outputs low),   distance from a set)
                between them.                               so two writes are at least three
                                                            ``clk_axi`` cycles apart and every request
                                                            is seen.
I3    medium    The reason given for needing no hold        The specification names the new paths,      sign-off timing of run
                buffer is wrong: two new paths cross        their two clock crossings and the spare     a1-2 at every corner and
                between ``clk`` and ``clk_axi``, and some   flops' levelled branch, and rests hold on   mode
                start at ports.                             sign-off timing, with spare buffers as the
                                                            only remedy.
I4    medium    The spare cells and revision A1 go beyond   No change: they are the scope of release    own layout check on each
                one functional ECO, and the spares raise    1.3 (release notes). The 52% is the         level: utilization
                the starting utilization above 52%.         outline's sizing at the RTL freeze, which
                                                            stays; the spares add 0.58% of the core
                                                            after global placement (specification
                                                            11.3). Revision B's rule on existing gate
                                                            leaves is for its own new flops.
I5    low       The RTL puts the new flops behind the       No fault: the clock enable holds the core   sign-off equivalence and
                register block's clock gate and the         reset, the event and both request terms,    RTL checks of run a1-2;
                layout on free-running spare flops, which   so with it low each new flop's next state   the second step of the
                are equal only if a low enable keeps each   is its state.                               project's proof, run a1-3
                next state.
I6    low       NAND2 and NOR2 do not stand in for each     The sentence is corrected, AOI21 serves as  run a1-2: the stage's
                other, and AOI21 (B tied 0) and OAI21 (B    a NAND2 and OAI21 as a NOR2, and the        mapping report
                tied 1) were left out as hosts.             patch's mix is given (specification 11.3,
                                                            14.2).
I7    low       STATUS bit 3 could read 1 in the first      No fault: the read masks bit 3 with the     revision A1 bench, status
                cycle of a core reset, before the flop      core reset itself, as revision A masks the  runs (STATUS reads 0x2
                clears.                                     core registers.                             during a long core reset)
Q1    medium    Between the bank bands and the CNU region,  The CNU region's floor stays 16 um above    run sq-2: region floor
                which placement keeps other cells out of,   the highest bank band under it, and its     102.6 um; run release-1.4:
                only a gap of about 5.6 by 11.6 um joined   fill rises to 67% (specification 15.2);     global route without
                the west and east of the core, and the      revision A's region is unchanged.           overflow, setup +40.1 ps
                floor rule let it shrink to 2 um; about
                640 nets (banks 0, 1, 3 and 4 to the
                output, ingest to bank 2) and their
                buffers must pass there.
Q2    medium    The stacked channels have one exit: about   Section 15.2 gives the capacity over the    run sq-3 and release-1.4:
                540 nets of two banks leave each western    column (about 1,580 vertical tracks on M5   2.4% of the die above 100%
                column through the upper channel's 10 um    and M7 against about 540 nets); the         against 5.0% in revision A
                mouth or over the SRAMs, and the plan gave  congestion map of global routing judges it
                no capacity figure.                         before detailed routing.
Q3    medium    The spare bound of 20 um is not met where   Shown in run sq-1 (21.5 um, 13 cells        own spare check: run sq-2,
                square centres fall on SRAMs: a cell in     beyond 20 um). The square outline's grid    18.1 um at placement; run
                the corridor above the bands lies about     is 11 by 11 squares of 16.3 um, which puts  release-1.4, 18.1 um
                20.5 um from a complete island.             a row of islands in the corridor
                                                            (specification 15.4).
Q4    medium    The power grid argument was wrong: M7       Section 15.5 states that the M7 straps are  sign-off drop check, run
                straps run north to south, 179 um long      the supply pins, fed by the top level       release-1.4: 0.86% against
                against 129 um in revision A, fewer of      along their length as the drop check feeds  0.67% in revision A
                them per net, and over the stacked banks a  them, so the drop follows the pitches and
                strap crosses two 1.2 mW SRAMs.             the local current density; the check
                                                            judges it.
Q5    low       The southwest corner and east end did not   Section 15.2 corrected.                     floorplan log of run sq-2
                add up: with the trailing gap the spare
                width is 47.2 um, the corner 28.3 um and
                the east end 19.4 um, not 18.9 um.
Q6    low       The CNU region's width was given as 48.9    Section 15.2 corrected.                     floorplan log of run sq-2
                um; it is 48.8 um.
Q7    low       The clock distance named the CNU's gate at  Section 15.6 argues from the farthest       own clock tree check, run
                about 250 um; the farthest sinks are the    sinks.                                      release-1.4: 340.4 ps of
                output registers near the northeast                                                     350 ps
                corner, about 355 um from the clock pin,
                against about 387 um in revision A.
====  ========  ==========================================  ==========================================  ===========================
