010 Mutant check on the flat RTL
================================

The mutant check of the sign-off run stopped before its draw. With no mutant
on, eight of the ten bench runs failed on the flat netlist that the check
writes from the RTL, and only ``regs`` and ``xcheck`` passed::

    error run: with no mutant on, run test=workload of rfe_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL status register 11 of workload set 1 reads 01000007, expected 01000008
    (test workload, core cycle 4515, 37626000)

The same bench passes on the RTL, in Verilator and in the simulator, and on the
synthesized and final netlists. The RTL is not at fault and was not changed.
The flat netlist is a correct reading of the RTL, but Verilator evaluates one
of its constructs wrongly.

First divergence
----------------

We wrote the flat netlist again from the same Yosys script, with no mutant and
with its names kept, and it failed in exactly the same way. A probe then
printed 553 signals of the top, C1 and the iteration control at every falling
edge of ``clk_core``, in the RTL and in the flat netlist, for the workload run.
The first difference is in the C1 correction slots at core cycle 2894::

    u_c1.u_writeback.slot_symbols   RTL 00000000000000000000000000550000   flat 000...000

In the cycle before, ``inverse_valid`` is 1 with slot 0, lane 2 and magnitude
``55`` in both. The flat netlist sets the lane flag in ``slot_lanes`` but drops
the magnitude, so the word is written back uncorrected. The decoding then
takes another course (from cycle 3054 C1 finishes a row that the RTL is still
correcting), and C1_WORDS of set 1 ends at 7.
The first difference lies between registers of one gated clock, so the order of
events at the gated clocks plays no part.

Cause
-----

Every indexed part-select write with a variable base becomes a mask and a
``$shiftx`` cell in Yosys, whose offset is the negated base. Yosys writes that
cell as ``value[$signed(offset) +: width]``, with a negative offset and a width
larger than the value, so the select is partly out of range. The standard
(IEEE 1800-2017, 11.5.1) returns the bits that are in range. Verilator 5.046
returns the value at bit 0 instead. This is a known Verilator fault, open in
its tracker as "Partly out of range part-select gives wrong runtime result".
Icarus gives the standard result.

The smallest example is one line of RTL::

    always @(posedge clk)
      word[8*lane+:8] <= value;

which Yosys (``read_slang``, ``proc``, ``bwmuxmap``, ``write_verilog``) writes
as::

    assign _03_ = - $signed({ 26'h0000000, _00_ });      // _00_ = 8 * lane
    assign _04_ = _19_[$signed(_03_) +: 64];             // _19_ = value, 8 bits

Writing ``11``, ``22`` up to ``88`` into lanes 0 to 7 gives:

==============================  ======================
source and simulator            ``word`` afterwards
==============================  ======================
RTL, Verilator                  ``8877665544332211``
RTL, Icarus                     ``8877665544332211``
written netlist, Icarus         ``8877665544332211``
written netlist, Verilator      ``0000000000000011``
==============================  ======================

Yosys proves the written netlist of the example equal to its RTL
(``equiv_simple`` and ``equiv_induct``, 64 of 64 bits). The same netlist with
the sign of the offset dropped is refused, with 56 bits unproven.

The flat netlist of the design holds 36 such selects. Eleven of them can have a
negative offset, and they come from these RTL lines:

* ``rfe_c1_writeback.v`` lines 182, 185, 189, 193 (``slot_state``), 207
  (``slot_word``), 310, 314, 317 (``slot_symbols``) and 318 (``slot_lanes``)
* ``rfe_c2_control.v`` line 414 (``failed_columns``)
* ``rfe_c2_erasure.v`` line 117 (``list``)

Confirmation
------------

We rewrote the 36 selects of the flat netlist as explicit shifts, with the
standard's meaning, and changed nothing else.

==================================  =================  ==================
flat netlist, no mutant             runs passing       workload C1_WORDS
==================================  =================  ==================
as the check writes it              2 of 10            7 (expected 8)
selects rewritten as shifts         10 of 10           8
==================================  =================  ==================

A trial configuration, outside the repository, kept ``rfe_c1_writeback``,
``rfe_c2_control`` and ``rfe_c2_erasure`` as instances that simulate from
their RTL. With no mutant on, all ten runs then passed twice, and the draw
ran::

    FAIL  mutants      4 of 5 items passed, 411 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught

These figures leave out the three modules and are not the sign-off figure.
Survivors of that trial:

=====================================  ==========================================================
place                                  mutant
=====================================  ==========================================================
``rfe_fuse_lane.v:149``                ``best[3]`` of lane 1 stuck at 1 in the margin subtraction
``rfe_fuse_lane.v:167``                ``clear[2]`` of lane 6, level 5, stuck at 1
``rfe_iter.v:578``                     bit 3 of the ``status_iteration_cycles`` clear value
``rfe_handshake_send.v:35``            status request released without the acknowledge
``rfe_handshake_receive.v:25``         configuration acknowledge never set
``rfe_sram_512x64.v:16``               read enable of ``u_pass3.u_sym`` held on during writes
``rfe_reset_sync.v:12``                first stage of the register reset synchronizer stuck at 1
``rfe_align.v:271``                    ``serve`` stuck at 0 in ``do_drop``
``rfe_c2_solver.v:68``                 ``!balance[3]`` stuck at 1 in the even solver's swap
``rfe_fuse.v:73``                      ``~start`` stuck at 1 in ``fill_request``
=====================================  ==========================================================

Open
----

The mutant check cannot run as configured until Verilator reads these selects
correctly or the check writes them in another form. No test was added, because
the sign-off draw over all modules has not run. The RTL benches were not run
again, since no RTL changed.
