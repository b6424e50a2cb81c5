.. ============================================================================
.. route_signoff.rst : first routed layouts and their sign-off runs
.. ============================================================================

=========================================
Routed layout and sign-off, runs 1 to 4
=========================================

The layout flow was run from synthesis to GDS and the hand-off views on the
RTL with one check-node unit (61,587 cells after synthesis, 12,619 registers),
and ``make signoff`` was run three times on it. Each run rebuilds only the
stages whose inputs changed, and the whole chain takes 4.5 minutes on six
threads. The sign-off command takes 16 to 21 minutes of that.

Run 1
=====

The first routed database met timing at both corners, with no global route
overflow and no router violation, and the sign-off command failed on seven
checks. Two of them came from the scan stitching. Where a scan output had no
port buffer of its own, the port was moved onto the chain and the tie net
that it left kept the port's name, so the netlist that the sign-off command
writes from the DEF drove ``scan_out[0]`` twice::

    FAIL  equiv        fail registers: 1 of 12625 registers' next states differ
                       from the synthesised netlist: u_vnu.match_message_sum[6]
    FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[0]
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad
                       between: scan_out[1]

The stitching now puts a buffer on every scan output that lacks one and
renames the net that the port leaves. The shift-mode crossing entry for the
resets matched nothing, since the shift mode is not searched, and was
removed. The 19 AXI inputs that no register reads are listed with their
reason, and the ingest unit's weak-position registers, which the RTL check
names after a port alias, are listed as renamed after the flow's equivalence
check proved the placed netlist equal to the RTL.

Run 2
=====

The sign-off command failed only on mutants (22 of 30, 73%), which the
testbench changes that followed have since raised. The project's own checks
failed twice. The skew over all clock sinks at SS was 82.1 ps, because the
SRAM clock pins, the earliest sinks, had been aimed 50 ps ahead of their I/O
registers while the latest register came 32 ps after the mean. The C2V write
stage had 154.9 ps of slack at SS against the 350 ps that revision B needs::

    FAIL c2v_slack: CNU 0: worst slack 154.9 ps at SS,
         gen_cnu[0].u_cnu.u_ecs_output_high.entry[0][11]$_DFFE_PP_/CLK to
         gen_cnu[0].u_cnu.message[3][63]$_DFFE_PP_/D, under 350.0 ps

The path was plain RVT logic of minimum size, which repair leaves alone while
its slack is positive. The flow now adds the 350 ps reserve to the setup
uncertainty of the C2V write registers' clock pins (the functional
constraints, read only when the flow sets ``FLOW_C2V_RESERVE``), so that
repair works those paths to the reserve. The SRAM taps aim at 45 ps instead
of 50.

Run 3
=====

The sign-off command passed (SIGNOFF PASS, 28 checks passed, 6 not
applicable). The table compares the runs.

=================================  ==========  ==========  ==========
Figure                             Run 1       Run 2       Run 3
=================================  ==========  ==========  ==========
sign-off verdict                   FAIL (7)    FAIL (1)    PASS
setup slack, func SS               +51.2 ps    pass        +64.2 ps
hold slack, worst (shift FF)       +12.2 ps    pass        +7.4 ps
global route overflow              0           0           0
router violations, DRC             0, 0        0, 0        0, 0
clock insertion, clk SS            n/a         302.7 ps    307.0 ps
skew over all sinks, clk SS        n/a         82.1 ps     78.2 ps
port registers from mean, SS       19.9 ps     26.7 ps     27.7 ps
C2V write stage slack, SS          n/a         154.9 ps    427.7 ps
SRAMs outside 40 to 60 ps lead     n/a         not read    6 of 18
utilization                        57.7%       57.9%       57.8%
IR drop                            0.60%       0.60%       0.60%
power (sign-off workload)          50.1 mW     50.1 mW     50.2 mW
=================================  ==========  ==========  ==========

Run 1's own checks ran on a layout rebuilt after the sign-off command had
judged the first one, because the scan stitching was edited during the run,
and their port register figure was wrong (the scan paths were counted), so
the clock rows of run 1 are left out. The port register figure of run 1 is
the sign-off command's.

Run 4
=====

The six short SRAM leads of run 3 came from the SRAM clock taps, not from
the skew limit. The tree stage chose each tap and chain of delay buffers on
the placement estimate, which models clock wires on M5, and the routed clock
wires climb to M6 through via stacks, so each chain lost delay in routing:
1.4 to 3.0 ps for the SRAM's own buffer alone, 5 to 7 ps with two buffers and
4 to 12.5 ps with three. Banks 1 and 2 had three-buffer chains accepted at an
estimated 40.4 to 43.6 ps. The tap stage now judges every lead as it will be
after routing (the estimate less 2.5 ps and 3 ps per delay buffer, fitted to
run 3), aims at 44 ps, and trims the size and threshold voltage of the SRAM's
buffer and its delay buffers to the lead nearest 44 ps. The tree itself is
unchanged.

=================================  ==========  ==========
Figure                             Run 3       Run 4
=================================  ==========  ==========
sign-off verdict                   PASS        PASS
setup slack, func SS               +64.2 ps    +49.8 ps
hold slack, worst (shift FF)       +7.4 ps     +10.2 ps
clock insertion, clk SS            307.0 ps    304.7 ps
skew over all sinks, clk SS        78.2 ps     77.2 ps
port registers from mean, SS       27.7 ps     26.6 ps
SRAM leads, SS                     32.5-52.7   41.6-47.3
SRAMs outside 40 to 60 ps lead     6 of 18     0 of 18
C2V write stage slack, SS          427.7 ps    404.5 ps
SLVT share                         3.7%        2.6%
=================================  ==========  ==========

Every own check of ``make signoff`` passed in run 4 (clock tree in both modes
at both corners, C2V reserve, layout targets, SLVT share, scan shift
simulation, four-state bench), so the design is signed off for revision A.

What is still open
==================

The correction figures of the SRAM taps were fitted to this layout; a large
change of placement or routing can move them, so the printed leads must be
read against the routed ones after such a change. The skew is 77.2 of 80 ps,
with the candidate and message SRAMs as the earliest sinks, and the fast
corner's leads are smaller (25 to 35 ps at the tree stage); hold into every
SRAM is met at FF. The ECO stage found routed timing met in every run and
made no change, so its repair round has not been run on this design, and
every figure that involves an SRAM rests on the typical-only fake SRAM views
and is an estimate.
