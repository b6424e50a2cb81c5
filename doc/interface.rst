.. ============================================================================
.. interface.rst : ports, transfers and registers of gcdec
.. ============================================================================

==========================================
Ashgabat-GCD decoder: interface datasheet
==========================================

1 Overview
==========

The decoder ``gcdec`` takes codewords of 576 beats on the ingest port, corrects
them and returns them on the output port in arrival order. Every port is
registered at the block's edge. All transfers use valid/ready handshakes, and a
transfer happens on a rising edge of its clock where valid and ready are both
high. The algorithm and the internal timing are in the specification; this
document gives what can be seen at the ports and registers.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The table lists the clock, reset and scan ports. They sit at the southwest
corner, the scan ports on the south edge next to it.

============  =====  =====  ===================================================
Port          Dir    Width  Function
============  =====  =====  ===================================================
clk           in     1      core clock, 900 MHz
axi_phase     in     1      high in every second ``clk`` cycle, phase of the
                            fabric's 450 MHz clock
rst_n         in     1      core reset, active low, asynchronous
axi_rst_n     in     1      AXI4-Lite reset, active low, asynchronous
scan_en       in     1      scan shift enable, 0 in functional operation
scan_in       in     8      scan chain inputs
scan_out      out    8      scan chain outputs, meaningful in shift only
============  =====  =====  ===================================================

``clk_axi`` is ``clk`` passed by a clock gate: when ``axi_phase`` is sampled
high at rising edge m of ``clk``, ``clk_axi`` rises at edge m + 1. With
``axi_phase`` high in every second cycle, ``clk_axi`` runs at 450 MHz. ``clk_axi`` is never
reset and runs through both resets.

2.2 Ingest port
---------------

The ingest port is on the west edge and is clocked by ``clk``.

==========  =====  =====  ====================================================
Port        Dir    Width  Function
==========  =====  =====  ====================================================
in_valid    in     1      beat offered
in_ready    out    1      beat accepted where ``in_valid`` is high
in_first    in     1      first beat of a codeword
in_id       in     8      codeword tag, sampled at the first beat
in_hard     in     64     hard decisions, bit k is row bit 64b + k of beat b
in_rel      in     64     reliability flags, 1 marks a weak bit
==========  =====  =====  ====================================================

A codeword is 576 beats: row r (0 to 63) is beats 9r to 9r + 8. Bit k of beat
b of a row is row position j = 64b + k.

2.3 Output port
---------------

The output port is on the east edge and is clocked by ``clk``.

===========  =====  =====  ===================================================
Port         Dir    Width  Function
===========  =====  =====  ===================================================
out_valid    out    1      beat offered
out_ready    in     1      beat accepted where ``out_valid`` is high
out_first    out    1      first beat of a codeword
out_last     out    1      last beat of a codeword (beat 575)
out_id       out    8      tag of the codeword, on every beat
out_status   out    8      status of the codeword, on every beat
out_data     out    64     corrected bits, same order as ``in_hard``
===========  =====  =====  ===================================================

Every codeword leaves as exactly 576 beats, in the order in which the
codewords arrived. The status is the same on every beat of a codeword.

=====  ==================  ====================================================
Bit    Name                Meaning
=====  ==================  ====================================================
0      uncorrectable       the data is not a corrected codeword
1      framing_error       the codeword was cut short or lacked ``in_first``
2      outer_used          the outer code was decoded
3      reserved            0
7:4    iterations          outer iterations run, 0 when none, saturating at 15
=====  ==================  ====================================================

2.4 AXI4-Lite port
------------------

The register port is on the north edge and is clocked by ``clk_axi``. It is
an AXI4-Lite slave with a 12-bit byte address and 32-bit data and without the
PROT signals.

=============  =====  =====  ================================================
Port           Dir    Width  Function
=============  =====  =====  ================================================
s_axi_awaddr   in     12     write address
s_axi_awvalid  in     1      write address valid
s_axi_awready  out    1      write address ready
s_axi_wdata    in     32     write data
s_axi_wstrb    in     4      write byte strobes
s_axi_wvalid   in     1      write data valid
s_axi_wready   out    1      write data ready
s_axi_bresp    out    2      write response
s_axi_bvalid   out    1      write response valid
s_axi_bready   in     1      write response ready
s_axi_araddr   in     12     read address
s_axi_arvalid  in     1      read address valid
s_axi_arready  out    1      read address ready
s_axi_rdata    out    32     read data
s_axi_rresp    out    2      read response
s_axi_rvalid   out    1      read data valid
s_axi_rready   in     1      read data ready
=============  =====  =====  ================================================

3 Transfers
===========

3.1 Ingest and output
---------------------

``in_ready`` comes straight from a register, and ``out_ready`` reaches only
one register, so each port has a skid buffer behind it. ``in_ready`` falls when
the buffer slot row that the next beat needs is still held by an earlier
codeword, and during a core reset. A beat that is offered is taken within
eight cycles of the latest of its offer, the end of a core reset, and the
output port taking the last beat of the same row of the codeword two
earlier. The source holds ``in_valid`` high and the beat stable until the
beat is taken. The block never drops or reorders an accepted beat.
``out_valid``, once high, stays high with stable data until the beat is
taken.

Framing is given in the specification (section 6.3). Every codeword that
starts leaves as exactly 576 beats, whatever its framing.

3.2 AXI4-Lite
-------------

Write address and write data are accepted independently, each into a holding
register, and ``s_axi_awready`` and ``s_axi_wready`` are high while their
holding register is empty and no write response is pending. The write takes
effect in the ``clk_axi`` cycle after both are held, and ``s_axi_bvalid``
rises with it. A read is accepted while no read response is pending, and
``s_axi_rvalid`` rises in the next ``clk_axi`` cycle. A read accepted in the
cycle in which a write takes effect returns the value from before the write.
Reads and writes are otherwise independent, and the order of a read and a
write that are accepted in different cycles is the order of acceptance.

A read of an unmapped address returns zero with SLVERR, and a write to one is
ignored with SLVERR. Writes to read-only registers are ignored with OKAY.
Byte strobes select the bytes written.

3.3 Resets
----------

Each reset is asserted and released through a synchronizer of two plain flops
in its own domain, so both edges act on the domain's clock. The table gives
each reset's minimum length and its effect.

==========  ===========================  ========================================
Reset       Minimum length               Effect
==========  ===========================  ========================================
rst_n       4 ``clk`` cycles             every codeword in the block is lost;
                                         ``in_ready`` and ``out_valid`` are low;
                                         counters, STATUS and LAST_STATUS read 0
                                         (core_in_reset reads 1)
axi_rst_n   4 ``clk_axi`` cycles         CTRL returns to its reset value; every
                                         AXI transaction in flight is dropped;
                                         all ready and valid outputs of the AXI
                                         port are low; decoding goes on
==========  ===========================  ========================================

A reset takes effect two or three rising edges of its domain's clock after
its input falls, and ends two or three edges after the input rises. The
ports gated by a reset change only at clock edges. A beat offered in the
first cycles of ``rst_n``, before the reset takes effect, can still be
accepted, and is then lost with the rest. A reset of one domain alone leaves
the other domain running. ``clk_axi`` runs through both resets.

4 Registers
===========

All registers are 32 bits at word addresses. The low two address bits are
ignored. Fields not listed read 0 and ignore writes. Counters are 32 bits,
wrap, and count in the core domain.

=======  ==============  ======  ==============================================
Offset   Name            Access  Content
=======  ==============  ======  ==============================================
0x000    ID              RO      0x4743_0001
0x004    CTRL            RW      decoding configuration (table below)
0x008    STATUS          mixed   bit 0 framing_error (sticky, write 1 to
                                 clear), bit 1 core_in_reset (RO),
                                 bit 2 busy (RO: 1 from the transfer of a
                                 codeword's first beat until its last
                                 output beat is taken, each change shown
                                 within eight ``clk`` cycles)
0x00C    COUNTER_CLEAR   WO      writing 1 to bit 0 clears every counter;
                                 reads 0
0x010    CW_COUNT        RO      codewords that have left
0x014    UNCORR_COUNT    RO      of those, uncorrectable
0x018    FRAME_COUNT     RO      of those, with a framing error
0x01C    OUTER_COUNT     RO      of those, with outer decoding
0x020    ITER_COUNT      RO      outer iterations run, summed
0x024    WEAK_FLIPS      RO      weak bits corrected, summed
0x028    STRONG_FLIPS    RO      strong bits corrected, summed
0x02C    LAST_STATUS     RO      bits 7:0 ``out_id`` and bits 15:8
                                 ``out_status`` of the last codeword to leave
=======  ==============  ======  ==============================================

The CTRL fields are listed below with their reset values.

=======  ==============  =====  ================================================
Bits     Field           Reset  Function
=======  ==============  =====  ================================================
3:0      max_iter        8      outer iterations at most, 0 acts as 1
9:4      strong_cost     8      cost of flipping a strong bit
15:10    absent_cost     24     cost of a symbol missing from a candidate list
17:16    kappa_offset    2      added to a message's last relative cost
31:28    threshold       15     a C2V entry whose relative cost exceeds this
                                value is written invalid (revision B only)
=======  ==============  =====  ================================================

The threshold field exists in revision B only. In revision A, bits 31:28 read
0 and ignore writes, and CTRL resets to 0x0002_6088. In revision B they read
back as written, and CTRL resets to 0xF002_6088, so software can tell the two
revisions apart by the reset value of CTRL. The threshold is copied and takes
effect like every other CTRL field.

Each ingest beat takes the value of CTRL with it at its transfer, and a
codeword is decoded with the value taken by its first beat, however long that
beat then waits for its buffer slot. A CTRL write takes effect at the rising
edge of ``clk`` at which ``s_axi_bvalid`` rises. It acts on every codeword
whose first beat is transferred at a later edge, and on no codeword whose
first beat was transferred at that edge or before. There is no window in
which a write may act on either of two codewords. The AXI reset returns CTRL
to its reset value in the same way, from the edge at which the reset takes
effect.

Counters and LAST_STATUS change when the last beat of a codeword has been
taken, and show it within eight ``clk`` cycles. A counter clear in the same
cycle as an increment leaves the counter at 0. The framing_error bit is set
when a framing-error codeword leaves; a set and a clear in the same cycle
leave it set.

Revision A1
-----------

Revision A1 is revision A with two register changes, made in the metal
layers only. Every other port, register, field and timing is revision A's.

- STATUS bit 3, ``uncorrectable`` (sticky, write 1 to clear). It is set when a
  codeword whose ``out_status`` bit 0 is set leaves the block, at the same
  point as the UNCORR_COUNT increment and the framing_error bit, and it is
  not set by a codeword whose ``out_status`` bit 0 is clear. Writing a word
  with bit 3 set to STATUS (byte lane 0 enabled) clears it; bit 3 written 0
  leaves it as it is. Bits 0 and 3 are cleared independently, by the same
  write if both are 1. A set and a clear in the same cycle leave it set. It
  takes the same time as framing_error to show a codeword and a clear. It is
  cleared by the core reset, as framing_error is, reads 0 while the core
  reset is asserted, and is untouched by the AXI reset alone.
- ID reads 0x4743_0002. Revisions A and B read 0x4743_0001.

In revisions A and B, STATUS bit 3 reads 0 and ignores writes. Software
tells revision A1 apart from revision A by the ID, and from revision B by the
ID and the reset value of CTRL (0x0002_6088 in revision A1, as in
revision A).
