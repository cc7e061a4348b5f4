019 Answers to the mutant survivors
===================================

The mutant draw on the gated RTL of release 1.1 leaves five survivors, each
with only a written argument so far. We answered each one again, by a proof
where the equivalence check could give one, and otherwise by an assertion in
the unit bench of the unit that holds it. The RTL, the locked testbench and
the sign-off configuration are unchanged, so the draw and its score are too.

One survivor is now proved equal to the design. Three are killed in their
unit benches, by assertions that fail on the mutant itself. The fifth is not
killed by any test. Its hiding invariant is an assertion of the control
bench, which fails on an RTL copy that breaks it.

=====  ================================  ==========================================  ==========================
draw   place                             mutant                                      answer
=====  ================================  ==========================================  ==========================
6      ``rfe_iter.v:635``                ``status_iteration_cycles`` cleared to 8    invariant asserted
7      ``rfe_align.v:562``               ``u_align.fill_end_row`` never reset        proved equal
27     ``rfe_handshake_receive.v:25``    configuration acknowledge not held          killed in the control bench
28     ``rfe_sram_512x64.v:16``          ``A_REN`` of ``u_pass3.u_sym`` stuck at 1   killed in the fusion bench
101    ``rfe_fuse.v:73``                 ``~start`` stuck at 1 in ``fill_request``   killed in the fusion bench
=====  ================================  ==========================================  ==========================

Each mutant is a patch in tests/cases, written from the change that
mutants/mutants.csv of build/mut/signoff_mut0 gives. ``make
unit-invariant-cases`` runs the unit bench cases and ``make mutant-proofs``
the proofs. Both are described in the last section.

How the proofs were run
-----------------------

The proof script synthesizes the patched copy, with no power-up value
assumed for a register that has no reset, and proves it against a reference
written from the RTL. Both designs start from a reset held for 4
clock ticks and are compared cycle by cycle at the ports of the unit or the
block, with the registers free. Every other input is free, including the
clock gates' test enable. For the whole block ``scan_en`` and ``test_mode``
were held at 0. An unknown value of the reference may take any value. Glitches
on clocks and resets are not judged.

Each attempt had a budget of 600 s on 4 threads. Only a proved result counts.
A proof that runs out of budget is reported as not decided.

Proofs of the whole block are out of reach in that budget. The unchanged RTL
against itself was not decided after 558 s, and again after 524 s with the
registers kept as written and no power-up value assumed
(build/mut/equiv_design_top and
build/mut/equiv_design_top_keep). The two block attempts below therefore say
nothing about their mutants. They ran before the power-up flag was added,
which could only have made the synthesized copy more general.

Survivor 6, ITER_CYCLES cleared to 8
------------------------------------

Not proved and not killed, and its invariant is now asserted.

* The unit proof of ``rfe_iter`` failed in 4 s at ``status_iteration_cycles[3]``.
  The unit's decoder inputs are free there, so a set can end after a few
  cycles, and the mutant then shows.
* The whole block was not decided within its budget (591 s,
  build/mut/equiv_iter_top). The argument of the release 1.0 record (015
  Survivors of the mutant draw, section Survivor 6, cleared value of
  ITER_CYCLES) still stands. The last iteration of every set counts at least
  896 cycles at 4 lanes.

The control bench now checks the invariant at each snapshot. Its stand-in C1
reads all 512 words in every pass, so the last iteration counts at least 512
cycles less two for each word the set writes::

    a_iteration_cycles: assert property (@(posedge clk_core) disable iff (!rst_core_n)
        status_load |-> int'(status_iteration_cycles) >= 512 - 2 * (expect_c1_words[set_loaded] + expect_c2_words[set_loaded]))
      else $error("set %0d: ITER_CYCLES %0d at the snapshot, below one read pass less the writes",
                  $sampled(set_loaded), $sampled(status_iteration_cycles));

tests/cases/invariant_iter_window.diff restarts the window count at every C1
read, so the last iteration counts a few cycles. The bench stops at the first
snapshot::

    [13155000] %Error: control_tb.sv:608: Assertion failed in control_tb.a_iteration_cycles: set 0: ITER_CYCLES 3 at the snapshot, below one read pass less the writes

The mutant itself (tests/cases/mutant_iter_cleared.diff) passes the control
bench with the design's figures, the largest iterations of its five sets
ranging from 1,025 to 3,946 cycles. The case target expects that pass.

Survivor 7, fill_end_row never reset
------------------------------------

Proved equal. tests/cases/mutant_align_end_row.diff drops the register from
the reset branch, which the reference reads as a register with no reset, the
change of the draw. ``rfe_align`` with the patch was proved equal to the
design in 25 s (build/mut/mutant_proofs)::

    equivalence proved in 25 s: build/mut/mutant_proofs/mutant_align_end_row/rtl against rtl, top rfe_align

Since the unit's outputs agree in every cycle after a reset, under any
inputs, the block's outputs agree too. The proof assumes that the unit
starts from a reset, which the core reset gives.

The proof must fail when the invariant behind it is broken.
tests/cases/invariant_align_end_row.diff also drops the load of
``fill_end_row`` for the fill at the end of a set, which then ends at a
stale row. It differed after 4 s, at ``set_ready``::

    designs differ after 4 s: build/mut/mutant_proofs/invariant_align_end_row/rtl against rtl, top rfe_align

Survivor 27, configuration acknowledge
--------------------------------------

Killed in the control bench, not proved. The proof of ``rfe_regs`` with the
mutant failed in 3 s at ``config_enable``, because the configuration reaches
the core at another cycle. No proof of the whole block was tried, since the
arrival time of a write differs there too.

The crossing rules of the control bench were checks that counted errors. They
are now immediate assertions, so the bench stops at the first one that fails::

    assert (!(crossing_ack[k] && crossing_seen[k] && !ack))
      else $error("%s acknowledge fell while the request was still seen high", name);
    assert (!(copy && crossing_copied[k]))
      else $error("%s copied twice in one transfer", name);

tests/cases/mutant_handshake_hold.diff changes the configuration receiver
alone, as the draw did. It gives ``u_config_receive`` a copy of the module
whose acknowledge falls whenever it does not copy::

    [92000] %Error: control_tb.sv:495: Assertion failed in control_tb.crossing_check: configuration acknowledge fell while the request was still seen high

Survivor 28, read enable of a pass store
----------------------------------------

Killed in the fusion bench, not proved. The macros are compared at their
pins, and the proof of ``rfe_pass_store`` failed within 1 s at
``u_sym.u_macro.A_REN``. The wrapper never uses the macro's write-through
mode, so the fusion bench now checks both macros of its four pass stores::

    a_symbols_read: assert property (@(posedge clk) disable iff (!rst_n)
        g_store[p].u_pass.u_sym.u_macro.A_WEN |-> !g_store[p].u_pass.u_sym.u_macro.A_REN)
      else $error("pass store %0d: symbol macro read during a write", p);

The same rule is asserted for ``u_rel``. tests/cases/mutant_sram_read_enable.diff
ties ``A_REN`` high in ``rfe_sram_512x64``. The draw changed only
``u_pass3.u_sym``, but a patch of the module reaches every store of the
bench, and the first write fails::

    [36000] %Error: fuse_tb.sv:116: Assertion failed in fuse_tb.g_pins[0].a_symbols_read: pass store 0: symbol macro read during a write

This rule kills the mutant but is not the invariant that hides it at the
ports. That invariant, that the captured word of a write is replaced before
fusion uses it, remains our argument (015 Survivors of the mutant draw,
section Survivor 27, read enable of a pass store).

Survivor 101, extra cycle of fill_request
-----------------------------------------

Killed in the fusion bench, not proved. The proof of ``rfe_fuse`` failed in
1 s at ``fill_request``, an output of the unit. The whole block was not decided
within its budget (591 s, build/mut/equiv_fuse_top). The check that
``fill_request`` stays low from ``set_taken`` to ``fill_done`` is now an
immediate assertion::

    assert (!((set_taken || fusing) && fill_request))
      else $error("fill_request in set %0d after the set was taken", set_number);

With tests/cases/mutant_fuse_request.diff the bench fails in the first set::

    [16620000] %Error: fuse_tb.sv:318: Assertion failed in fuse_tb: fill_request in set 0 after the set was taken

Case targets
------------

Each case in tests/cases names its expected end on its first line, and on its
second line either the unit bench or the unit, clock and reset of a proof.

* ``make unit-invariant-cases`` copies the RTL, the benches and the unit
  bench script into a folder of each case, patches the copy and runs the named
  bench there. Four cases must fail with their message, and
  mutant_iter_cleared.diff must pass. The five cases run in sequence and took
  121 s, with other work on the machine (load about 3.6), so the target can
  join CI.
* ``make mutant-proofs`` proves mutant_align_end_row.diff and must see
  invariant_align_end_row.diff differ. It took 33 s.
* Both targets were seen to fail on a wrong expectation, with the first line
  of one case changed for a single run. ``make unit-invariant-cases`` stopped
  at mutant_fuse_request.diff (``unit fuse failed without 'a message the bench
  never prints'``), and ``make mutant-proofs`` stopped when
  invariant_align_end_row.diff was expected to be proved.

Results
-------

==============================================  ====================  ============================
run                                             result                folder
==============================================  ====================  ============================
unit benches, 4 lanes, empty folder             6 of 6 pass, 101 s    build/mut/unit
fusion and control benches, 8 lanes             2 of 2 pass           build/mut/unit_l8
``make unit-case``                              fails, as it must     build/mut/unit_case
``make unit-invariant-cases``                   5 of 5 as expected    build/mut/unit_cases
``make mutant-proofs``                          2 of 2 as expected    build/mut/mutant_proofs
unit proofs of survivors 6, 27, 28 and 101      4 differ, 0 to 4 s    build/mut/unit_level
block proof of survivor 101                     not decided, 591 s    build/mut/equiv_fuse_top
block proof of survivor 6                       not decided, 591 s    build/mut/equiv_iter_top
block proof of the unchanged RTL                not decided, 558 s    build/mut/equiv_design_top
sign-off mutants, before                        26 of 30              build/mut/signoff_mut0
sign-off mutants, after                         26 of 30              build/mut/signoff_mut
==============================================  ====================  ============================

Sign-off's mutant check runs only the top-level testbench, so the unit bench
assertions cannot move its score. The draw follows the RTL's text, and both
runs drew the same 30 and 20 mutants.

=================  ==========================  ==========================
draw               before (signoff_mut0)       after (signoff_mut)
=================  ==========================  ==========================
all modules        26 of 30 (bar 26)           26 of 30 (bar 26)
control logic      19 of 20 (bar 14)           19 of 20 (bar 14)
survivors          6, 7, 27, 28, 101           6, 7, 27, 28, 101
=================  ==========================  ==========================

Open
----

* Survivor 6 is neither proved nor killed. Its argument rests on the real
  decoders, which the control bench stands in for, and the assertion checks
  it only against those stand-ins.
* Survivors 27, 28 and 101 are not proved equal, and each differs at its
  unit's ports. They are killed only in unit benches, which sign-off does
  not count.
* The proof of survivor 7 covers ``rfe_align`` after a reset. It does not
  judge glitches, and it takes the reference's one unknown constant as free.
* Markdorf-RFE verification (sections Mutants and Unit benches) still calls
  all five survivors unproved arguments, and does not name the new
  assertions or case targets.
