012 Part-select writes with a constant start
=============================================

The mutant check of the sign-off run could not draw (runs/010), because
Verilator misreads the partly out-of-range selects that Yosys writes for an
indexed part-select write with a signal start. We rewrote those writes so that
every part-select of the written RTL has a constant start, under a decoded
index, and changed nothing else. With no mutant on, all ten bench runs now pass
on the flat netlist, and the draw ran.

Rewrite
-------

Each write moved into a generate block of its own slot, lane or group, with an
equality compare on the index, or, where the block has no reset, into a
``for`` loop with the same compare. A loop was kept out of the blocks with an
asynchronous reset, since Yosys then warns that the loop variable has no reset
value. Line numbers are those of the RTL at the freeze (commit 23c3133), where
the write of ``failed_columns`` stands at line 405 (runs/010 gives 414).

====================  ==========================  ===================================  ==============================
File                  Lines                       Signal                               Now written in
====================  ==========================  ===================================  ==============================
rfe_c1_writeback.v    182, 185, 189, 193          ``slot_state``                       ``g_slot``, one block a slot
rfe_c1_writeback.v    207                         ``slot_word``                        ``g_slot``
rfe_c1_writeback.v    310, 311, 314, 317, 318     ``slot_symbols``, ``slot_lanes``     ``g_slot_data.g_lane``, one block a slot and lane
rfe_c2_control.v      383, 387, 405               ``failed_columns``                   ``g_failed``, one block a group
rfe_c2_erasure.v      117                         ``list``                             ``for`` loop over the six entries
rfe_c2_erasure.v      123                         ``locator`` (a read)                 select of ``list_padded``
====================  ==========================  ===================================  ==============================

Line 311 (one bit of ``slot_lanes``) did not become a shift, but it belongs to
the same write and moved with it. The read of ``list`` at line 123 was the only
other select that could leave its vector. Its entries 6 and 7 lay past the end
of ``list``, and the multiplexer in front of it returned zero for them. The
list is now padded to 64 bits with zeros, which gives the same zero without the
multiplexer.

Selects in the flat netlist
---------------------------

The flat netlist was written as the check writes it, from its own Yosys script
in the logs of a mutant run (``read_slang`` with the check's options,
``proc``, ``flatten``, ``chformal -remove``, ``tribuf``, ``opt_expr``,
``opt_clean``, ``opt_reduce``, ``wreduce``, then ``pmuxtree``, ``bwmuxmap``
and ``write_verilog -noattr``), without a mutant. The start of every
``$shiftx`` cell was then bounded from the cells that drive it, and the select
counts as in range when the start cannot be negative and the start plus the
width fits the vector.

======================================  ============  ===========
Flat netlist                            RTL 23c3133   rewritten
======================================  ============  ===========
``$signed(`` in the text                49            26
selects ``x[$signed(start) +: w]``      36            24
starts that can be negative             11            0
selects that can leave the vector       12            0
masks ``$signed(s) < 0 ? m << -s``      11            0
======================================  ============  ===========

The two ``$signed(`` that are neither selects nor masks are a signed sum and a
signed difference elsewhere in the design. The netlist that the check wrote
itself in the run below holds the same 26 and 24.

Equivalence
-----------

The RTL was synthesized at LANES = 8 as ``make synth`` does, and the netlist
was proved by the equivalence tool against a reference made from the RTL of
commit 23c3133 (``make equiv-frozen``). The job is that of ``make equiv``, with
``scan_en`` held at 0, both clocks named and glitches not checked. Both
references leave a constant unknown, and the frozen one also the read past the
end of ``list``, so their unknown values are a don't care, as in ``make
equiv``. The other direction, the netlist of the frozen RTL against a reference
of the rewritten RTL, was proved as well. The equivalence tool ran on 4
threads. Yosys gave a second opinion on the three modules alone
(``async2sync``, ``equiv_make``, ``equiv_simple -seq 5``, ``equiv_induct -seq
5`` and ``equiv_status -assert``).

==========================================  ===========  ===============================  =========
Proof                                       Result       Figures                          Wall time
==========================================  ===========  ===============================  =========
frozen RTL against rewritten netlist        equivalent   2,771 of 2,771 points, 0 differ  40 s
rewritten RTL against frozen RTL's netlist  equivalent   2,771 of 2,771 points, 0 differ  34 s
Yosys, ``rfe_c1_writeback``                 equivalent   1,513 of 1,513 cells             7 s
Yosys, ``rfe_c2_control``                   equivalent   491 of 491 cells                 2 s
Yosys, ``rfe_c2_erasure``                   equivalent   396 of 396 cells                 1 s
==========================================  ===========  ===============================  =========

The 2,771 points are 107 outputs, 2,640 pins of the SRAMs and clock gates and
24 register inputs. The frozen RTL with its reset synchronizer passing the
reset pin through outside test mode (``tests/cases/equiv_frozen_bad.diff``,
``make equiv-frozen-case``) was refused as not equivalent in 99 s. Two changes
of the writeback slots in the frozen RTL (a read marking its slot for writing,
and the write lanes taken from the return slot) were not refused but ended
without an answer after 14 minutes each, which also fails the target. Yosys
left 2 cells unproven for the first of them. A job that pairs the registers one
to one ended without an answer, because some registers have no partner by
name.

Synthesis figures moved a little, on paths outside the three modules:

=================================  ============  ===========
Synthesis, LANES = 8               RTL 23c3133   rewritten
=================================  ============  ===========
cells                              75,172        74,769
registers                          10,102        10,102
area (um2)                         2,517,487     2,516,112
worst slack, ideal clocks (ns)     -1.478        -1.521
=================================  ============  ===========

The worst path before was ``u_iter.window_cycles``, and now it is
``u_c1.u_chien.list_columns``, both unchanged. No layout was run.

Benches
-------

=====================================  =======================  =========
Bench, LANES = 8                       Result                   Wall time
=====================================  =======================  =========
``make unit`` (six benches)            6 of 6 pass              6.8 min
``make tb-verilator``                  10 of 10 pass            8.1 min
=====================================  =======================  =========

The workload run prints ``fuse_cycles`` 512 and ``iteration_cycles`` 1035.
The four-state runs of the simulator were not repeated.

Mutant check
------------

``signoff run signoff/rfe.toml --only mutants`` ran in 547 s. With no mutant
on, all ten runs passed twice on the flat netlist, and the draw covered the
three modules (seven of its 52 mutants, all caught)::

    PASS  mutants      2 of 2 items passed, 547 s

======================  ============================  ========
Draw                    Caught                        Bar
======================  ============================  ========
all modules             26 of 30 (86.7 %)             85 %
control logic           19 of 20 (95 %)               70 %
======================  ============================  ========

==================================  ===========================================================
Survivor                            Mutant
==================================  ===========================================================
``rfe_iter.v:578``                  bit 3 of the ``status_iteration_cycles`` clear value
``rfe_handshake_send.v:35``         ``request && acknowledge_sync`` stuck at 1
``rfe_handshake_receive.v:25``      configuration acknowledge never set
``rfe_sram_512x64.v:16``            ``~write`` stuck at 1 (read enable of ``u_pass3.u_sym``)
``rfe_fuse.v:73``                   ``~start`` stuck at 1 in ``fill_request`` (control draw)
==================================  ===========================================================

Two more mutants of the draw were proved to change no output and were
replaced. All five survivors stood among those of the trial in runs/010. The
check notes
that nothing fails under the pending row for the mutant draw, so that row can
go.

Open
----

- The hand-made mutants of ``make mutants-own`` patched the RTL by line, and
  three of them (``c1_writeback_first_slot``, ``c1_writeback_or``,
  ``c1_writeback_slot_reset``) no longer applied to the rewritten writeback.
  Versions rebased on it were caught together with the other seven (10 of 10
  in 385 s). Since the draw now reaches the three modules, the own check was
  dropped with the commit of the rewrite.
- Sign-off as a whole, the layout and the four-state bench runs were not run on
  the rewritten RTL at 8 lanes. They ran at 4 lanes on the frozen RTL
  (runs/016).
