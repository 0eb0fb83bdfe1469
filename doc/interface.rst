Spey-DFE interface
==================

This document gives what is seen at the ports and registers of ``spey_dfe``,
fully enough to verify the block from. The function behind it is in the
specification.

Ports
-----

All ports except the ring ports are synchronous to the rising edge of ``clk``.
A valid/ready transfer happens at a rising edge where both are high. While
valid is high and ready low, the sender holds its data.

=====================  ===  =====  =======================================================
port                   dir  bits   function
=====================  ===  =====  =======================================================
``clk``                in   1      main clock, 140 MHz
``rst_n``              in   1      main reset, active low, asynchronous assertion
``smp_valid``          in   1      sample valid
``smp_ready``          out  1      sample accepted at the next edge if valid
``smp_i``, ``smp_q``   in   10     sample, two's complement
``smp_sof``            in   1      first header sample of a frame
``smp_eof``            in   1      last payload sample of a frame
``mc_valid``           in   1      one cycle per MODCOD, no ready (see Resets)
``mc_modcod``          in   5      MODCOD, numbering of the specification
``cr_phase_err``       out  12     phase error of the last strobed symbol
``cr_strobe``          out  1      one-cycle pulse per output symbol
``cr_hold``            in   1      sampled in strobe cycles: stop tap updates
``cr_freeze``          in   1      sampled in strobe cycles: stop tap and centroid updates
``sym_valid``          out  1      soft symbol valid
``sym_ready``          in   1      demapper takes the symbol at the next edge if valid
``sym_i``, ``sym_q``   out  16     soft symbol ``z``, LSB = 1/8 sample LSB
``sym_point``          out  5      decided point index
``sym_modcod``         out  5      MODCOD of the symbol's frame
``sym_first``          out  1      first symbol of a frame
``sym_last``           out  1      last symbol of a frame
``ring_clk``           in   1      register-ring clock, at most 20 MHz, asynchronous to ``clk``
``ring_rst_n``         in   1      ring reset, active low, asynchronous assertion
``ring_in_valid``      in   1      ring byte valid, on ``ring_clk``
``ring_in_data``       in   8      ring byte
``ring_out_valid``     out  1      ring byte valid, on ``ring_clk``
``ring_out_data``      out  8      ring byte
``test_mode``          in   1      test mode: bypasses the reset synchronizers
``scan_en``            in   1      scan shift enable
``scan_in``            in   9      scan chain inputs; chain 8 is on ``ring_clk``
``scan_out``           out  9      scan chain outputs (low in the RTL, stitched in the flow)
=====================  ===  =====  =======================================================

In normal operation ``test_mode`` and ``scan_en`` are low. While
``sym_valid`` is low, every other ``sym_*`` output is 0, and while
``ring_out_valid`` is low, ``ring_out_data`` is 0.

Sample link and frames
----------------------

A frame is 180 header samples, the first marked ``smp_sof``, then the payload up
to the sample marked ``smp_eof``. The block stores each payload until its
MODCOD is paired, then equalizes it. Soft symbols leave in order, one per
payload sample pair, with ``sym_first`` on the first and ``sym_last`` on the
last symbol of each output frame. A frame that is discarded gives no symbol.

``smp_ready`` is low:

- while ``rst_n`` is low and until the centroid table is initialized, about
  1,040 cycles after ``rst_n`` rises;
- while the delay line is full;
- while two frames wait in the delay line, for every sample from the cycle
  after the second one's ``smp_eof`` until the older one starts being read. A
  frame that ends by ``smp_sof`` lets that ``smp_sof`` in, and the new frame
  stops at its sample 179 until fewer than two frames wait;
- for a header's sample 179 while an earlier frame waits for its MODCOD inside
  its window. With ``h`` the cycle in which the waiting frame's sample 179 was
  accepted, the next sample 179 can be accepted from cycle ``t + 2`` when the
  MODCOD is accepted in cycle ``t``, or from cycle ``h + 323`` when the window
  ends without one.

Otherwise samples are accepted at one per cycle. ``smp_ready`` depends on no
input combinationally.

After a frame's last sample the datapath keeps stepping on zero padding, so
with ``sym_ready`` high since ``rst_n`` was released the frame's last symbol,
with ``sym_last``, leaves at most 600 cycles after its ``smp_eof`` was
accepted (or after its MODCOD, if that came later), whatever follows on the
link. For a frame closed by
``smp_sof`` inside its payload, the bound counts from that ``smp_sof``.

With ``sym_ready`` high and the link at full rate, a frame's symbols leave
exactly two cycles apart. The figure ``cycles_per_symbol`` of the workload run
is the largest, over its frames, of (cycle of the last symbol minus cycle of the
first) divided by (symbols - 1).

MODCOD pairing
--------------

``h`` is the cycle in which a frame's header sample 179 is accepted. A MODCOD in
cycle ``t`` pairs with the oldest stored frame that has none and has
``h < t <= h + 320``. The outcomes:

======================================  ==================================================
case                                    outcome
======================================  ==================================================
MODCOD 1 to 28 inside the window        frame released and equalized
MODCOD 0 or 29 to 31 inside the window  frame discarded, dummy/reserved count + 1
no MODCOD by ``h + 320``                frame discarded, timeout count + 1
second MODCOD for a frame               dropped, dropped count + 1 (frame keeps its first)
MODCOD with no frame in its window      dropped, dropped count + 1
MODCOD in the cycle ``h`` itself        dropped (the window starts at ``h + 1``)
``smp_eof`` on a header sample          frame discarded, malformed count + 1, and the
                                        frame has no MODCOD window
odd payload                             padded with one zero sample, output with
                                        ``sym_last``, write-back skipped, malformed + 1
``smp_sof`` inside a payload            running frame closed at the previous sample,
                                        malformed + 1, new frame starts
======================================  ==================================================

Carrier port
------------

``cr_strobe`` pulses once per output symbol, in output order, and never twice
for one symbol, whatever the stalls. ``cr_phase_err`` changes only in a strobe
cycle and holds until the next. ``cr_hold`` and ``cr_freeze`` are read only in
strobe cycles; the values read at the strobe of symbol ``n`` govern the updates
driven by symbol ``n + 4`` of the same frame, and those read at a frame's last
strobe also decide the frame's write-back (``cr_freeze`` high: none).

Register ring
-------------

The ring is a daisy chain of byte-wide links on ``ring_clk``. A packet is 8
bytes on 8 consecutive cycles with ``ring_in_valid`` high:

====  ==============================================================
byte  content
====  ==============================================================
0     bit 7: 1 write, 0 read; bit 6: 0; bits 5..0: node address
1     register address bits 15..8
2     register address bits 7..0
3     data bits 31..24
4     data bits 23..16
5     data bits 15..8
6     data bits 7..0
7     status, sent as 0 by the master
====  ==============================================================

This block is node 1. Each packet is received whole and then sent on
``ring_out`` with ``ring_out_valid`` high for 8 consecutive cycles. A packet
for another node leaves unchanged. A packet for node 1 is executed first: a
read replaces bytes 3 to 6 with the register's value, a write leaves them as
sent, and the status byte becomes:

=====  ===================================================================
bit    meaning
=====  ===================================================================
0      1: executed by this node
1      1: error, no effect (``clk`` side in reset, or unknown address);
       read data is then 0
7..2   0
=====  ===================================================================

The master sends a packet only when the previous one has left ``ring_out``,
with at least one idle cycle between packets. A packet is held from its first
byte until its last byte has left ``ring_out``, and a packet that starts while
an earlier one is held is dropped. A packet whose ``ring_in_valid`` falls
before its eighth byte is dropped. A write to a read-only register has no
effect and returns status 0x01.

While ``rst_n`` is low, a packet for node 1 whose last byte arrives more than
three ``ring_clk`` periods after ``rst_n`` fell is answered with status 0x03,
except that a packet whose last byte arrives in the last ``ring_clk`` period
before ``rst_n`` rises may be executed after the release and answered 0x01.
The order of ``cr_strobe`` against ``sym_valid`` is free: only the order of
strobes among themselves is specified.

Registers
---------

Registers live on ``clk``. The settings are shadow registers: a write takes
effect at the settings step of a frame change (step 2 of the frame-change
sequence in the specification), and a read returns the shadow.

==========  ====  ======================================================  ===========
address     rw    fields                                                  reset
==========  ====  ======================================================  ===========
0x0000      r     ID: 31..16 0x5DFE, 15..8 0x01, 7..0 ``FFE_TAPS``          0x5DFE_01NN
0x0001      rw    ADAPT: 4..0 ``mu_f``, 12..8 ``mu_b``, 18..16 ``mu_c``     0x0005_1211
0x0002      rw    VOLT0: 11..0 ``v0`` I, 27..16 ``v0`` Q                     0
0x0003      rw    VOLT1: 11..0 ``v1`` I, 27..16 ``v1`` Q                     0
0x0004      r     FRAME: 15..0 frame number, 30..16 bits 14..0 of the        0
                  number of the first frame that ran with the last
                  written settings, 31 a write is pending
0x0005      r     COUNT: 7..0 dropped MODCODs, 15..8 timeout discards,       0
                  23..16 dummy/reserved discards, 31..24 malformed
                  frames; each saturates at 255. A frame adds at most
                  1 to the malformed count. A frame discarded for its
                  MODCOD or by timeout that is also malformed counts
                  in both fields.
0x8000 +    rw    CENTROID of MODCOD ``m``, point ``p``:                    ideal
``32m+p``         31..16 I, 15..0 Q                                         point
==========  ====  ======================================================  ===========

The frame number counts frame-change sequences since ``rst_n``; the first
frame after reset is frame 1. The three FRAME fields change at one edge, the
end of a frame change's settings step, so a read returns them all from before
or all from after it. Unused bits read 0 and ignore writes. An address not
listed gives the error status.

A CENTROID access reads or writes the stored table, not the working registers
of the running frame. A frame's write-back happens in the frame change of the
next released frame, so until then a read of its slot returns the values from
before the frame. The slots of MODCOD 0 and 29 to 31 are ordinary storage.

Collisions and their outcomes
-----------------------------

============================================  =========================================================
requests that meet                            outcome
============================================  =========================================================
delay-line write and read of one word         never happen in one cycle; a word is read only after it
                                              is written, and the writer stops (``smp_ready`` low)
                                              before it would overwrite an unread word
two MODCODs for one window                    the first pairs, the second is dropped
ring write to a setting while a frame runs    applied at the next frame change; FRAME reports it
ring write during a frame change              applied at that frame change if it completes before its
                                              settings step, otherwise at the next one. FRAME reports
                                              which
ring access to a bank in copy-in,             waits until the bank is free, then executes
write-back or initialization
ring write to the running MODCOD's slot       the table takes it at once; the running frame's
                                              write-back skips that entry, so it takes effect from the
                                              next frame of that MODCOD
ring read of the running MODCOD's slot        returns the stored table, which the running frame has
                                              not written back yet
``cr_freeze`` and write-back                  decided by the value at the frame's last strobe, for the
                                              whole slot
============================================  =========================================================

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers. Each must stay low for at least 4 periods of ``ring_clk`` and 4
of ``clk`` (200 ns with ``ring_clk`` at 20 MHz).

========================  ================================================================
case                      outcome
========================  ================================================================
``rst_n`` alone           ``clk`` side cleared: delay line emptied, frames lost, taps,
                          settings, counters and frame number at reset values, centroid
                          table initialized again with ideal points. ``smp_ready`` and
                          ``sym_valid`` low, ``cr_strobe`` low, ``cr_phase_err`` 0 until
                          the next strobe. The ring keeps running: packets for node 1
                          are answered as given under Register ring. A transfer between
                          the clocks in flight is abandoned; the ring side answers it
                          with status 0x03.
``ring_rst_n`` alone      ring side cleared: ``ring_out_valid`` low, a packet being
                          received or held is lost. The datapath runs on. A transfer in
                          flight either completes on the ``clk`` side with the address and
                          data that were sent, or does not happen; it never writes a
                          partial word or another address.
both together             both sides cleared as above; the table is initialized.
first cycles after reset  ``smp_ready`` stays low through initialization; a ring packet
                          that starts on the first ``ring_clk`` edge after ``ring_rst_n``
                          rises is received normally. A MODCOD in the first five ``clk``
                          cycles after ``rst_n`` rises may be ignored.
========================  ================================================================

While a domain is in reset, no port behind it accepts a transfer.
