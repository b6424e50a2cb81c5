.. ============================================================================
.. closure_revision_a.rst : runs route-5 to route-7, revision A closure
.. ============================================================================

=================================================
Runs route-5 to route-7: revision A closure
=================================================

1 Changes
=========

Revision A was closed again after two RTL changes at the fixed outline of
the RTL freeze (die 266.76 x 133.38 um). The CNU overlaps consecutive checks
(specification, section 7.2), because the bench's outer iteration figure was
810 cycles a sweep against the target of about 640. The ingest unit's
weak-position and weak-count registers are named alike in the RTL and the
netlist, so the sign-off configuration no longer lists them under
``[[retimed]]``. The flow gained a stage that measures and trims the SRAM
clock leads on the routed, extracted layout. Every run started from the
synthesized netlist with the same flow settings.

The table gives each synthesis with its starting utilization: standard
cells plus the 18 macros (8,739.4 um2), over the core of 33,870.5 um2. The
outline was sized on the netlist as synthesized, before the floorplan swaps
each flop for its scan twin, which is 0.073 um2 larger.

=========================  ======  ==========  ==========  ===========  ===========
Synthesis                  Cells   Registers   Scan flops  Start, as    Start, with
                                               add, um2    synthesized  scan flops
=========================  ======  ==========  ==========  ===========  ===========
RTL freeze (route-4)       61,605  12,619      919.9       51.8%        54.6%
overlapped CNU (route-5)   63,258  13,146      958.4       52.6%        55.4%
renamed ingest registers   63,321  13,146      958.4       52.6%        55.4%
(route-6 and route-7)
=========================  ======  ==========  ==========  ===========  ===========

The CNU change adds 527 registers (the tail copies of lists 0, 1, 6 and 7,
the tail counter, the tail check number and kappa_offset) and raises the
starting utilization by 0.8 points, within the one point that the closure
allows without area recovery.

2 Run route-5
=============

The overlapped CNU, the fixed outline, and the SRAM clock taps of the clock
tree stage with their fitted route loss. The whole sign-off passed every
check but ``record``, which compares with the figures of route-4 and was not
rewritten in this run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 279 s
   PASS  clocks       13 of 13 items passed, 615 s
   PASS  mutants      2 of 2 items passed, 1172 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       9 of 17 items passed, 0 s

Every own check of the final layout passed (clock tree, C2V reserve, layout
targets, SLVT). The ECS loop slack at SS was +81.3 ps (E0), +117.8 ps (E1),
+135.4 ps (E2) and +117.7 ps (E3).

3 Run route-6
=============

Route-6 added the renamed ingest registers and the SRAM clock trim stage.
Placement, the tree, routing (0 violations) and the routed timing passed
(setup +33.0 ps, hold +15.2 ps), but the trim stage failed:

.. code-block:: text

   sram_clock_trim: after clk slow, registers 266.5 to 332.1 ps, skew over all sinks 77.8 ps
   sram_clock_trim: u_output.gen_record[2].u_record_ram.u_macro lead 38.2 ps outside 40 to 60 ps
   sram_clock_trim: u_output.gen_record[3].u_record_ram.u_macro lead 38.1 ps outside 40 to 60 ps
   sram_clock_trim: u_vnu.u_cand_high_ram.u_macro lead 39.0 ps outside 40 to 60 ps
   sram_clock_trim: u_vnu.u_cand_low_ram.u_macro lead 39.6 ps outside 40 to 60 ps

An SRAM clocked 40 ps before its I/O registers must still lie within 80 ps
of the latest register, so its I/O registers must lie within 40 ps of that
register. The register arrivals spread over 65.6 ps, and the latest 1% were
all in the CNU, on 14 leaf buffers at 330 to 332 ps. Tracing their clock
path showed the cause: the tree builder had hung 23 leaf buffers at x = 161
um on a level buffer at (240.6, 118.8), 79 to 91 um away, while another
buffer of the same level under the same parent stood at (160.9, 108.0),
beside them. Their input wire alone made them about 30 ps later than the
rest of the CNU's tree.

The clock tree stage now moves a leaf buffer to the nearest buffer of its
level under the same parent when that is at least 30 um nearer than its own
(46 leaves on this placement), before the SRAM taps, the port balance and
the repair. On route-6's placement with estimated wires, the spread of the
register arrivals fell from 63.4 to 44.7 ps.

4 Run route-7
=============

Route-7 is route-6 with the leaf move. It is the run that signs off
revision A.

``make signoff`` gave SIGNOFF PASS, with the new goals met and no
``[[retimed]]`` entry, and every own check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 302 s
   PASS  clocks       13 of 13 items passed, 704 s
   PASS  rtl          7 of 7 items passed, 1282 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gcdec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS func slow clk skew: 70.7 ps over 13107 sinks , limit 80 ps
   PASS func slow clk port registers: 470, the farthest -24.6 ps from the mean 293.0 ps, limit 30 ps
   PASS c2v_slack: CNU 0: worst slack 428.8 ps at SS
   check_layout: 15 passed, 0 failed

The release bars (``signoff run --release``) on the same layout, with
nothing open and the record compared:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gcdec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The registers span 267.8 to 316.4 ps at SS after the trim, and the trim
resized buffers only. The ECS loop slack at SS is +96.9 ps (E0), +83.9 ps
(E1), +109.1 ps (E2) and +118.2 ps (E3). The three thin margins of route-4
all grew: hold at FF from +10.2 to +15.2 ps, skew from 77.2 to 70.7 ps, and
the port registers from 26.6 to 24.6 ps from their clock's mean.

5 Figures
=========

The table compares the runs. Slack is at SS in the functional mode, hold
the worst over modes and corners, leads and skew at SS from the clock tree
check of the final layout.

===============================  ==========  ==========  ==========  ==========
Figure                           route-4     route-5     route-6     route-7
===============================  ==========  ==========  ==========  ==========
setup WNS, func SS               +49.8 ps    +78.9 ps    +33.0 ps    +58.1 ps
                                                         (routed)
hold WNS, worst                  +10.2 ps    +13.9 ps    +15.2 ps    +15.2 ps
                                                         (routed)
clk insertion, SS                304.7 ps    317.8 ps    332.1 ps    316.4 ps
skew over all sinks, SS          77.2 ps     75.2 ps     77.8 ps     70.7 ps
port registers from mean         26.6 ps     25.5 ps     n/a         24.6 ps
SRAM leads, SS                   41.6 to     43.7 to     from        43.8 to
                                 47.3 ps     50.3 ps     38.1 ps     49.1 ps
C2V write stage slack            404.5 ps    411.0 ps    n/a         428.8 ps
SLVT share                       2.6%        4.6%        n/a         3.2%
placed cells                     73,064      75,082      n/a         74,194
utilization, placed              57.8%       58.8%       n/a         58.7%
power, sign-off workload         50.1 mW     54.4 mW     n/a         54.2 mW
IR drop                          0.60%       0.66%       n/a         0.66%
outer_iteration_cycles           1,093       600         600         600
                                 (average)
sign-off verdict                 PASS        FAIL        not run     PASS
                                             (record)
===============================  ==========  ==========  ==========  ==========

Route-6's figures come from its trim stage on the routed layout; it made no
final layout, so its own checks and sign-off did not run. DRC and LVS were
clean and the router left no violation in route-5 and route-7.
