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

===========  ============  =========  =====  ========  ========  =====  ============  ==================
Run          Stage         WNS        TNS    Hold      Overflow  DRC    Cell area     Record
===========  ============  =========  =====  ========  ========  =====  ============  ==================
size-trial   synthesis     n/a        n/a    n/a       n/a       n/a    8,582 um2     sizing.rst
place-cnu2   placement     +44.5 ps   0      n/a       n/a       n/a    11,217 um2    sizing.rst
route-1      sign-off      +51.2 ps   0      +12.2 ps  0         0      10,649 um2    route_signoff.rst
route-2      sign-off      +23.5 ps   0      +10.7 ps  0         0      10,708 um2    route_signoff.rst
route-3      sign-off      +64.2 ps   0      +7.4 ps   0         0      10,669 um2    route_signoff.rst
route-4      sign-off      +49.8 ps   0      +10.2 ps  0         0      10,692 um2    route_signoff.rst
===========  ============  =========  =====  ========  ========  =====  ============  ==================

place-cnu2 is the first placement of the full RTL with two check-node units,
before NUM_CNU was set to 1 (synthesis at 11,217 um2 of cells then). The
size-trial row gives the synthesized cell area with one unit. route-4 is the
run whose figures the README quotes; ``runs/signoff.csv`` holds its recorded
sign-off figures.
