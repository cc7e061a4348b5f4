015 Survivors of the mutant draw
================================

The mutant check of the 4-lane RTL of commit c7cd810 caught 27 of 30 mutants
and 19 of 20 in control logic (build/signoff_mut4). We looked for a test at
the ports for each of the four survivors. None has one. Three change nothing
that can reach an output, and the fourth changes only when a configuration
arrives, inside the time that the interface allows. The RTL, the sign-off
configuration and the draw are unchanged.

Two survivors break a rule at a unit's own interface, so the unit benches now
check those rules, and each check fails on its mutant. The configuration
survivor also showed a gap in the testbench, which now checks that an
iteration limit written after a set has run is taken by the next set. The
arguments below are ours and were not proved by the tool.

=====  ================================  ===========================================  ===============================
draw   place                             mutant                                       answer
=====  ================================  ===========================================  ===============================
6      ``rfe_iter.v:581``                ``status_iteration_cycles`` cleared to 8     argument
26     ``rfe_handshake_receive.v:25``    configuration acknowledge not held           argument, control bench check
27     ``rfe_sram_512x64.v:16``          ``A_REN`` of ``u_pass3.u_sym`` stuck at 1    argument
100    ``rfe_fuse.v:73``                 ``~start`` stuck at 1 in ``fill_request``    argument, fusion bench check
=====  ================================  ===========================================  ===============================

Survivor 6, cleared value of ITER_CYCLES
----------------------------------------

The register is the largest iteration count of a set, a running maximum that
``start_decode`` clears. The mutant shows only if no iteration of a set
finishes with a count above 8 before the snapshot is loaded. That never
happens, because the last iteration is always large.

* The snapshot is loaded only after ``stop`` and the 21 counting cycles.
  A set that a core reset cuts short never loads one, and the enable bit
  holds off a set before it opens, so neither leaves a cleared value behind.
* Every set ends with ``stop`` while the last window is open, so the last
  iteration always finishes. Its count is the window's cycles less two for
  each word that its C1 and C2 passes write. The window holds each decode-port
  access of the last iteration, one a cycle.
* If decoding stops after a clean C1 pass, that pass wrote nothing and read
  each word twice at 4 lanes, so the count is at least 1,024.
* If it stops after a C2 pass, the window holds 1,024 C1 reads, 512 C2 reads
  and the W words written, so the count is at least 1,536 - W. C1 writes at
  most 8 words a row (2e + f <= 8), 256 in all. C2 writes at most 24 rows a
  group (f erased rows and (6 - f) / 2 errors in each of 8 columns, 24 - 3f
  rows at most), 384 in all. The count is therefore at least 896.

At 8 lanes the same sum gives 384. A proof would have to follow a set through
more than a thousand cycles, which is likely why the tool left it undecided.

Survivor 26, configuration acknowledge
--------------------------------------

We read the mutant in the check's flat netlist. With the mutant on, the next
acknowledge is the copy strobe alone::

    assign _11122_ = _10826_ & ~(_11261_[26]);   // request_sync & acknowledge
    assign _10827_ = _11122_ | _12182_;          // | copy

So the core does acknowledge. While it sees the request high, its acknowledge
toggles every cycle and it copies the held register every other cycle. The
register side drops its request once its synchronizer has seen the
acknowledge high, and transfers go on. The held register cannot change under a
copy. The register side reloads it one ``clk_reg`` edge (20 ns) after its
request fell at the earliest, and by then the core's synchronized request has
been low since the second ``clk_core`` edge (16.7 ns). Every copy therefore
takes the value that was sent. Only the arrival time of a write changes.

A throw-away bench of the register file (build/unit_m/latency) wrote the
threshold 4,000 times at random intervals, from 12 ``clk_reg`` phases, and
counted the ``clk_core`` cycles until the core's copy showed each value:

==========  =================================  ================================
RTL         worst after ``reg_ack`` rose       worst after ``reg_ack`` fell
==========  =================================  ================================
design      18 to 21 cycles                    11 to 14 cycles
mutant 26   18 cycles                          11 cycles
==========  =================================  ================================

The interface promises the new value to a set that opens 64 cycles after the
write, and leaves either value open before that. The mutant was never slower
than the design here, and it cannot stall a transfer, because the
acknowledge is high in every other cycle while the request is seen. No test
that keeps to the interface can therefore fail on it. The
config run's threshold check, and the iteration limit check added below, pass
with it. In the flat netlist of the mutant run, the config run with mutant 26
on passed with the same set times as with no mutant.

The mutant does break the crossing rule of the specification, that the
acknowledge falls only once the request is seen low. The control bench holds
the whole register file, so it now checks both receivers at the falling edge
of their clocks. A receiver must copy once for each request it sees, and keep
its acknowledge high while it still sees the request. The design gives 1,284
configuration and 1,185 status copies under the rules. With the mutant applied
to a copy of the RTL (build/unit_m/rtl_m26, the configuration receiver
only), the bench fails with 11,966 errors and 6,842 copies::

    ERROR 92000: configuration acknowledge fell while the request was still seen high
    ERROR 92000: configuration copied twice in one transfer
    FAIL control_tb: 11966 errors

Every other check of the control bench passed on the mutant, five sets and
1,950 words.

Survivor 27, read enable of a pass store
----------------------------------------

With ``A_REN`` high during writes, the macro model passes the written word to
its output (write-through), where the design keeps the last read. The capture
register behind it loads on every edge of the store's gated clock, so it takes
that word at the next edge with the gate open. Nothing uses it:

* The aligner writes a pass store only after ``stores_free``, which comes
  with fusion's last write, so no read of the store is in flight while it is
  written (the store also asserts that read and write never meet).
* The first edge of a fusion read loads the stale word into the capture
  register, and the next edge (``capture`` holds the gate open) replaces it
  with the read data. Fusion writes a decode bank only from slots that
  ``in_flight`` marks as reads, five cycles after each read, so the stale
  word passes through the vote logic and is never written.
* The decode banks are the only path from fusion to the output stage, and the
  pass stores feed nothing else.

The stale word is also not defined at the store's ports. The interface of a
pass store gives read data only two cycles after a read, so a unit check of
its value after a write would test a choice that the specification does not
make. We added none.

Survivor 100, extra cycle of fill_request
-----------------------------------------

``fill_request`` is high in the cycle of the grant, whose edge starts fusion.
With ``~start`` stuck at 1 it stays high one cycle more, while ``busy`` is
already set. Iteration control raises ``fill_grant`` from ``start_fill =
fill_request & ~(|bank_filling) & (|bank_free)``. In both cycles the bank that
the grant gave the fill role is still filling (its role is fill and
``bank_ready`` is clear until ``fill_done``, over 1,000 cycles later), so
``start_fill`` cannot fire a second time, whatever the other bank does. Fusion
takes a grant only with ``fill_grant`` high, which comes a cycle after
``start_fill``. The extra request therefore changes no register.

At the fusion's own interface the request is wrong, because a taken set no
longer waits. The fusion bench now checks that ``fill_request`` is low from
``set_taken`` to ``fill_done``. With the mutant (build/unit_m/rtl_m100) it
fails in each of the 12 sets::

    fuse_tb: 16620000: fill_request in set 0 after the set was taken
    fuse_tb: FAIL with 12 errors

Iteration limit in the config run
---------------------------------

The config run wrote a threshold after a set had run and checked it, but an
iteration limit was only ever written at power-up, or in flight and restored.
The run now writes a limit of 1 once its earlier sets have left, opens a set
of one pass whose three failed rows (5, 12 and 20) hold eight wrong symbols
for C2, and writes a limit of 4 while that set is in flight. The first set must
show one iteration, three failed rows and no clean stop in ``SET_STATUS``, the
second two iterations and a clean stop. ``append_built_set`` gives the limit-1
outcome, where it used to refuse such a set.

On a copy of the RTL whose core takes the limit only from its first transfer
after reset (build/bench_m/rtl_limit), the run fails::

    -      config_limit     <= config_held[12:10];
    +      if (!config_valid)
    +        config_limit   <= config_held[12:10];

    BENCH FAIL status register 10 of set opened under limit 1 reads 050000a1, expected 05000311

The bad copy is kept in the build folder only, because tests/cases was not
ours to change.

Results
-------

=========================================  ===================  ==========================
run                                        result               folder
=========================================  ===================  ==========================
bench in Verilator (10 runs, seed 1)       10 of 10 pass        build/bench_m/verilator
bench in the simulator, four states        10 of 10 pass        build/bench_m
unit benches, 4 lanes                      6 of 6 pass          build/unit_m/all
fusion and control benches, 8 lanes        2 of 2 pass          build/unit_m/l8
sign-off bench and coverage                pass                 build/signoff_cov_m
sign-off mutants                           pass, 27 of 30       build/signoff_mut_m
=========================================  ===================  ==========================

The config run now has 6 sets instead of 4 and 16,581 core cycles. All ten
runs took 23 s in Verilator. Coverage did not move. The whole sign-off run in
build/signoff_w1 took its coverage from the bench before this change, and its
list of uncovered points is identical to ours:

==========  ===========================  ===========================
coverage    before                       after
==========  ===========================  ===========================
lines       same 9 points uncovered      99.435 %, 1,583 of 1,592
branches    same 15 points uncovered     98.201 %, 819 of 834
==========  ===========================  ===========================

The mutant check ran once on the new bench, in 292 s. The draw and every
verdict are those of build/signoff_mut4, which the bench changes could not
move, since the draw follows the RTL's text::

    PASS  mutants      2 of 2 items passed, 292 s

=================  ==========================  ==========================
draw               before (signoff_mut4)       after (signoff_mut_m)
=================  ==========================  ==========================
all modules        27 of 30, 90 % (bar 85)     27 of 30, 90 % (bar 85)
control logic      19 of 20, 95 % (bar 70)     19 of 20, 95 % (bar 70)
survivors          6, 26, 27, 100              6, 26, 27, 100
=================  ==========================  ==========================

Open
----

- The four survivors stay. Our arguments for them are not proved by the tool,
  which gave up after about a minute on each.
- The bad copy for the limit check is not in tests/cases.
- The control bench check reads signals inside the register file. Sign-off's
  mutant check runs only the top-level bench, so it counts neither unit
  bench check.
- The run table and the unit bench table of the verification notes do not
  name the new checks yet. Their mutant section does.
