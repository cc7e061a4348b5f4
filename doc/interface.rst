Markdorf-RFE interface
======================

This is what the block shows at its ports and registers, fully enough to
verify it from outside. The rules behind it (aligner, fusion, decoding) are in
the Markdorf-RFE specification.

Ports
-----

=============== ===== ===== ========= ==========================================
port            dir   width clock     use
=============== ===== ===== ========= ==========================================
``clk_core``    in    1               core clock, 120 MHz
``rst_core_n``  in    1     async     core reset, low active
``clk_reg``     in    1               register clock, 50 MHz
``rst_reg_n``   in    1     async     register reset, low active
``rc_valid``    in    1     clk_core  read-channel beat valid
``rc_ready``    out   1     clk_core  read-channel beat ready, from a register
``rc_data``     in    64    clk_core  8 symbols, lane 0 first in stream order
``rc_rel``      in    32    clk_core  4-bit reliability of each symbol
``rc_anchor``   in    8     clk_core  lane starts a C1 codeword
``rc_pass``     in    2     clk_core  pass index, read on the first beat
``rc_first``    in    1     clk_core  first beat of a pass
``rc_last``     in    1     clk_core  last beat of a pass
``rc_final``    in    1     clk_core  with ``rc_last``: the set's last pass
``cd_valid``    out   1     clk_core  corrected word valid
``cd_ready``    in    1     clk_core  corrected word ready
``cd_data``     out   64    clk_core  8 corrected user symbols
``cd_status``   out   8     clk_core  bit ``l``: symbol of lane ``l`` unresolved
``reg_req``     in    1     clk_reg   register request
``reg_we``      in    1     clk_reg   write (1) or read (0)
``reg_addr``    in    8     clk_reg   register address
``reg_wdata``   in    32    clk_reg   write data
``reg_ack``     out   1     clk_reg   register acknowledge
``reg_rdata``   out   32    clk_reg   read data, valid while ``reg_ack`` is high
``test_mode``   in    1               1 in scan: bypasses the reset synchronizers
``scan_en``     in    1               1 while shifting; clock-gate test enable
``scan_in``     in    8     both      scan chain inputs, chain 0 in ``clk_reg``
``scan_out``    out   8     both      scan chain outputs
=============== ===== ===== ========= ==========================================

Every output comes from a register. Every data input goes straight into a
register, except ``cd_ready``, which drives the load enables of the output
registers through one gate. In functional mode ``test_mode`` and ``scan_en``
must be 0. ``scan_out`` then shows the last flip-flop of each chain and has no
meaning.

Read-channel link
-----------------

A beat is accepted in each cycle of ``clk_core`` in which ``rc_valid`` and
``rc_ready`` are both high. The sender may raise or drop ``rc_valid`` at any
time, and a beat that is not accepted may change. ``rc_ready`` can fall while
the sender has a beat waiting. Passes, sets and the anchor rule are described
in the specification's sections Read channel and passes and Anchor aligner.
``rc_ready`` is low during a core reset and stays low after it until the
configuration has arrived from the register side, which takes at most 16
``clk_reg`` cycles plus 16 ``clk_core`` cycles. Counting the first rising edge
of ``clk_core`` that samples ``rst_core_n`` high as edge 1, ``rc_ready`` rises
on edge 7 at the earliest, so the first beat can be accepted on edge 8.

While the ``enable`` bit of CONTROL is 0, ``rc_ready`` is low, inside an open
set too. A set in flight then pauses with every beat it has accepted kept, and
goes on with the next beat once ``enable`` is 1 again. Sets that have already
closed are fused, decoded and sent as usual. A write of ``enable`` reaches the
core like any other configuration, so ``rc_ready`` falls, or may rise again, at
most 64 ``clk_core`` cycles after the ``clk_reg`` edge on which the write takes
effect. The sender can therefore stall the read link without ending the pass.

A set with ``k`` passes of 512 beats each takes ``512 k + k - 1`` cycles of
input, because the aligner spends one cycle at the end of each pass, plus the
fill words of short passes. After it closes, ``rc_ready`` stays low
until fusion has read the pass stores (about 1,030 cycles at 4 lanes), and for
longer if both decode banks are busy.

Corrected-data link
-------------------

A word moves in each cycle of ``clk_core`` in which ``cd_valid`` and
``cd_ready`` are both high. Once ``cd_valid`` is high it stays high, with
``cd_data`` and ``cd_status`` unchanged, until the word is taken. The receiver
may raise or drop ``cd_ready`` in any cycle. Each set sends exactly 390 words,
row 0 to 25 and word 0 to 14 of each row, in that order, and no marker
separates sets. The receiver must therefore be reset with ``rst_core_n``. A
core reset drops the words of a set that has not been fully sent.

Register port
-------------

The port is a four-phase handshake in ``clk_reg``:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and holds them until ``reg_ack`` rises.
#. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The next request may start in the cycle after.

``reg_ack`` rises on the ``clk_reg`` edge after the one that first samples
``reg_req`` high, and the access takes effect on that same edge. It falls on
the edge after the one that first samples ``reg_req`` low.
During a register reset ``reg_ack`` is low and requests are ignored. A request
that is high when the reset ends is served. Counting the first rising edge of
``clk_reg`` that samples ``rst_reg_n`` high as edge 1, the port samples
``reg_req`` from edge 3 on. A request raised before edge 3 therefore gets
``reg_ack`` on edge 4.

Registers
---------

Addresses are register numbers. A read of an address not listed returns 0,
and a write to it, or to a read-only register, has no effect. Bits not listed
read as 0.

======= =============== ====== ===============================================
address name            access fields (reset value)
======= =============== ====== ===============================================
0x00    ID              RO     [31:16] 0x5246, [15:8] version 0x02,
                               [7:0] ``LANES``
0x01    CONTROL         RW     [0] enable (1)
0x02    FUSION          RW     [2:0] confidence threshold (2),
                               [13:8] split margin (4)
0x03    DECODE          RW     [2:0] iteration limit (4)
0x10    SET_STATUS      RO     [31:24] sequence, [3:0] pass mask,
                               [6:4] iterations, [7] stopped on a clean pass,
                               [13:8] rows failed, [23:16] columns failed
0x11    C1_WORDS        RO     [31:24] sequence, [15:0] words written by C1
0x12    C2_WORDS        RO     [31:24] sequence, [15:0] words written by C2
0x13    FUSE_CYCLES     RO     [31:24] sequence, [15:0] fusion cycles
0x14    DECODE_CYCLES   RO     [31:24] sequence, [15:0] decoding cycles
0x15    ITER_CYCLES     RO     [31:24] sequence, [15:0] largest iteration
                               cycle count, less two per word written
0x18+p  FILLED_p        RO     [31:24] sequence, [15:0] filled symbols of
                               pass ``p`` (p = 0 to 3)
0x1C+p  DROPPED_p       RO     [31:24] sequence, [15:0] dropped symbols of
                               pass ``p``
0x20+p  IGNORED_p       RO     [31:24] sequence, [15:0] ignored anchors of
                               pass ``p``
======= =============== ====== ===============================================

* The version field tells the revisions apart: 0x01 up to release 1.2, 0x02
  from revision 1.3 on.
* A write of 0 to the iteration limit stores 4, the default, so that software
  that clears the register does not cut decoding to one iteration. A write of
  5 to 7 stores 4 as well. Up to release 1.2 a write of 0 stored 1.
* After a register reset, status registers read 0 until the core's latest
  status has arrived again, and never show a status older than that one.
* Every set that ends takes the next sequence number, so a gap in the numbers
  shows sets whose status was lost.
* The sequence number of the first set after a core reset is 1 more than the
  last one the register side has taken, also when a register reset follows,
  and 1 when no number has reached the core since its reset, as after
  power-up or a reset of both domains at once.
* The counters of a pass that is not in the pass mask are 0.
* The decoding cycle count runs from the first C1 read of the set to the end
  of its decoding, and saturates at 65,535.

Revision 1.3
------------

Revision 1.3 changes three points after the base masks of release 1.2, so it
is made in the metal and via layers alone:

* ID reads version 0x02, so that software can tell the metal revision from
  release 1.2.
* A write of 0 to the DECODE iteration limit stores 4 instead of 1.
* ``rc_ready`` is low while ``enable`` is 0 inside an open set too, and not only
  while no set is open. The set in flight pauses.

Everything else behaves as in release 1.2.

Requests that meet
------------------

=================================================== =====================================================
case                                                outcome
=================================================== =====================================================
configuration written while a set is in flight      The set keeps the configuration it captured when its
                                                    first beat was accepted. The next set to open uses
                                                    the new value if the ``clk_reg`` edge on which the
                                                    write takes effect lies at least 64 ``clk_core``
                                                    cycles before that set's first beat is accepted.
                                                    Closer than that, either value may be used.
status read while a new snapshot arrives            Each register is read whole, from one snapshot. Two
                                                    reads may come from different snapshots, which their
                                                    sequence numbers show.
pass index repeated in a set                        The later pass replaces the earlier one and its
                                                    counters.
``rc_first`` inside an open pass                    The open pass ends and is filled, then the new pass
                                                    starts.
``cd_ready`` low while the next set fuses           Fusion and decoding go on into the other bank. Once
                                                    both banks are busy, fusion waits and ``rc_ready``
                                                    stays low after the next set closes.
access in the first cycle after ``rst_reg_n`` ends  Served. A write takes effect, and the core adopts it
                                                    for the next set that opens.
beat in the first cycle after ``rst_core_n`` ends   Not accepted, because ``rc_ready`` is low until the
                                                    configuration has arrived.
``cd_ready`` in the first cycle after a core reset  Has no effect, because ``cd_valid`` is low.
core reset in mid-set                               The set is lost, the pass mask is cleared, and beats
                                                    are dropped until the next ``rc_first``. The register
                                                    file keeps its contents.
register reset in mid-set                           The set in flight keeps its configuration. The next
                                                    set to open uses the defaults unless they are written
                                                    again first. A set that opens while the register side
                                                    is in reset, or less than 64 ``clk_core`` cycles
                                                    after the reset ends, may use the configuration from
                                                    before the reset or the defaults.
sets end while ``rst_reg_n`` is asserted            Each takes the next sequence number. After the reset
                                                    the status registers read 0 until the latest set's
                                                    status arrives. Earlier sets of the reset, and sets
                                                    from before it, are not shown.
``rst_core_n`` during a configuration transfer      The core does not use that transfer, and ``rc_ready``
                                                    waits for the next one.
``enable`` falls with beats in the skid buffer      Beats already accepted, up to two in the skid buffer
                                                    and the one presented in the cycle ``rc_ready``
                                                    falls, are placed as usual. None is lost or taken
                                                    twice.
``enable`` falls while a lost row is filled         The fill runs to its end. ``rc_ready``, low during
                                                    the fill, stays low after it until ``enable`` is 1.
``enable`` falls in the cycle a pass closes         The pass closes. If it was not the set's last, the
                                                    set stays open and its next pass waits for
                                                    ``enable``. Beats with ``rc_first`` are not dropped.
``enable`` falls in the cycle a set closes          The set closes and is fused, decoded and sent as
                                                    usual. The next set waits for ``enable``.
``enable`` rises again                              ``rc_ready`` rises once the value has reached the
                                                    core and the skid buffer has room. The paused set
                                                    goes on from the next beat with its row, symbol
                                                    count, pass and counters as they were.
``enable`` written 0 and 1 within the crossing      The core may see only the last value, so a pulse
                                                    shorter than 64 ``clk_core`` cycles may not stall
                                                    the link.
core reset while ``enable`` is 0                    The paused set is lost as in any core reset, and
                                                    ``rc_ready`` stays low while ``enable`` is 0.
=================================================== =====================================================
