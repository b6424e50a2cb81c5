.. ============================================================================
.. sizing.rst : trial synthesis for the number of check-node units
.. ============================================================================

==============================
Sizing trial: NUM_CNU 1 to 3
==============================

The full RTL was synthesized at the SS corner with one, two and three
check-node units (``make size-trial``), from the same sources and
constraints, before any layout. The counts below are the synthesis
summaries of that run. SRAMs are counted as cells and area, as the
synthesis reports them.

=========  =======  =========  ==========  =================================
NUM_CNU    Cells    Registers  Area (um2)  Layout estimate at 1,111 ps
=========  =======  =========  ==========  =================================
1          61,605   12,619     17,321.7    missed by 8 ps
2          78,391   15,585     19,697.2    met, 1 ps to spare
3          94,530   18,551     22,025.0    met, 1 ps to spare
=========  =======  =========  ==========  =================================

Each check-node unit adds about 16,500 cells against the planned 8,000,
mostly its list and intermediate registers (2,965 flops a unit) and the
multiplexers that load them. The rest of the block also came out above its
estimates (about 45,000 cells against 37,000), for the same reason.

NUM_CNU is set to 1, the setting nearest the planned 50,000 cells. An outer
iteration then takes about 810 cycles instead of about 420 with two units
(sections 7.1 and 7.2 of the specification); the clean stream, which sets the
locked throughput goal, does not use the check-node units.
