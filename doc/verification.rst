Markdorf-RFE verification
=========================

The top-level testbench (``tb/rfe_tb.sv``, module ``rfe_tb``) drives ``rfe``
at its ports only. It plays the read channel, the buffer manager and the
register host. It was written from the specification and the interface
specification, not from the RTL. The expected words and status of each set
come from the reference model, which writes them into ``tests/cases/``
(``model/gen_cases.py``). The bench adds checks of its own that need no
model.

Testbench
---------

The bench has one driver or receiver for each link, and every one of them
runs through the whole run:

* The read-channel driver presents the beats of a case with their own gaps,
  and adds random gaps of its own. While ``rc_ready`` is low it may offer a
  junk beat instead of the waiting one. A junk beat carries ``rc_first``,
  ``rc_last`` and ``rc_final``, so a design that takes it anyway gains a set or
  loses one. The first cycle in which ``rc_ready`` is low always gets one.
* The corrected-data receiver drives ``cd_ready`` at random, with a chance of
  25% to 100% per cycle, and compares every word with the model.
* The register host follows the four-phase handshake. It changes
  ``reg_we``, ``reg_addr`` and ``reg_wdata`` at random once ``reg_ack`` is high.
  A status poller reads the 18 status registers in a loop from a random start
  and gives way to every other access.

Clocks are ``clk_core`` at ``+period_ns`` (8.333 ns in sign-off) and
``clk_reg`` at 20 ns, from a phase drawn from the seed. Inputs change 1 ns
(``clk_core``) or 2 ns (``clk_reg``) after the rising edge. Outputs are sampled
at the edge, so the bench sees the values of the cycle that the edge ends. A
watchdog ends a run after 3 ms of simulated time, and any wait fails once no
beat and no word has moved for 20,000 cycles.

Both resets are asserted at time 0, released for four ``clk_reg`` cycles once
the clocks run, and then asserted again for the real power-up. A reset net that
starts low never falls in a two-state simulation, and a flop behind a clock gate
that is off during reset (the C1 write-back slot pointer, for example) would
keep its start value. Outputs are judged only once the second reset has acted.

A run ends in ``BENCH PASS`` or in ``BENCH FAIL`` with the reason, followed by
``$error``. The bench writes no file, uses no DPI and reaches nowhere inside
``dut``. A case that is missing, short or inconsistent fails the run.

Checks
------

Besides the compare with the model the bench checks these rules at the
ports:

* Every word leaves exactly once and in order, 390 to a set, never before the
  set's last beat was accepted, and nothing leaves after the last set.
* While ``cd_valid`` is high and ``cd_ready`` low, the word stays, unchanged.
* No beat is taken in a cycle that began with ``rc_ready`` low (the junk
  beats above). ``rc_ready`` and ``cd_valid`` are low while ``rst_core_n`` is
  asserted and in the first cycle after it ends. ``rc_ready`` must rise within
  16 ``clk_reg`` plus 16 ``clk_core`` cycles after the reset ends, and never
  before the sixth ``clk_core`` edge that samples the reset high.
* While ``enable`` is 0, ``rc_ready`` must be low at every ``clk_core`` edge
  later than 64 cycles after the ``clk_reg`` edge on which the write of 0
  took effect, inside an open set or not, and until the write of 1 takes
  effect. This is judged in every run (section Revision 1.3).
* ``reg_ack`` at a ``clk_reg`` edge equals ``reg_req`` two edges before, which
  is the interface's timing for a host that holds its request until the
  acknowledge. ``reg_ack`` is low during a register reset, and ``reg_rdata``
  holds while ``reg_ack`` is high. After a register reset the port samples
  ``reg_req`` from the third edge that sees the reset high, so an access
  begun before then, or held through the reset, must get ``reg_ack`` on
  exactly the fourth edge.
* Every status read is checked against the set whose sequence number it
  carries, so registers with equal numbers must describe one set. The numbers
  never go back in one register, and a register reads 0 only until the first
  report after a register reset. Once traffic ends, each set must have been
  seen whole by the poller.
* The pass mask in ``SET_STATUS`` equals the passes that the bench opened, and
  the counters of a pass outside the mask are 0.
* The cycle registers of every set keep to the limits below, on every read.
  ``LANES`` is read from the ID register, which must read 0x524602 and then 4
  or 8.

Cycle limits scale by 8 / ``LANES``. In the table ``I`` is the set's
iteration count and ``W`` the words it wrote (``C1_WORDS`` plus
``C2_WORDS``).

================= ==================================================== ======= =======
register          limit                                                8 lanes 4 lanes
================= ==================================================== ======= =======
``FUSE_CYCLES``   exactly 512 * 8 / ``LANES``                          512     1,024
``ITER_CYCLES``   at most 1,100 * 8 / ``LANES``                        1,100   2,200
``ITER_CYCLES``   at least 512 * 8 / ``LANES`` - 2 ``W`` - 4
``DECODE_CYCLES`` at most ``I`` * 1,100 * 8 / ``LANES`` + 2 ``W`` + 64
``DECODE_CYCLES`` at least ``I`` * 512 * 8 / ``LANES`` - 2
================= ==================================================== ======= =======

``ITER_CYCLES`` is read with two cycles already taken off for each word
written in its iteration, so the specification's budget applies to it as it
stands, and the two cycles per word do not scale with the lane count. The
bench cannot see which iteration was the largest, so the lower bound, one C1
read pass, allows for all the words of the set. Each run prints its largest
``ITER_CYCLES`` and the ``DECODE_CYCLES`` nearest its bound, with the set.

The sets added to the align, fusion, decode and core_reset runs are built by
the bench itself, position by position, and their expected words and status
follow from the specification's fusion rule and the decoders' capacities,
without the model.

Several runs also use sets of data 0, whose outcome follows from the fusion
rule alone, because the all-zero array is a codeword of both codes. With
``n`` passes of reliability ``r`` every symbol has the confidence
min(7, n r / 4). If that is below the threshold, every row has 128 erasures,
fails in C1 and leaves ``SET_STATUS`` with 32 failed rows. Otherwise the first
C1 pass is clean. The rows-failed field therefore shows which threshold a set
captured.

Runs
----

The bench takes ``+test=NAME`` and optionally ``+seed=N``. Sign-off runs the
twelve runs below, as ``design.json`` lists them.

============ ================================================================== ==========
run          what it exercises                                                  findings
============ ================================================================== ==========
workload     case ``workload``, four sets of four passes back to back,          R1, R2,
             ``cd_ready`` at 75%, status polled throughout. Prints the          R10
             figures ``lanes``, ``fuse_cycles`` and ``iteration_cycles``
             (largest over the run) and gives the activity for power.
align        case ``align_anchors``: lost, spurious and inserted                R3
             anchors, rule 2, dropped rows, ``rc_first`` inside a pass,
             a repeated pass index; then a set with stray beats before,
             between and after its passes, some of them with ``rc_last``
             and ``rc_final``
fusion       case ``fusion``: pass masks 0001 to 1111, split votes,             R4
             ties, passes that end early, threshold 3 and split margin 6;
             then four sets at the flag boundaries (a margin equal to the
             split margin and one step inside it, margins 19 and 20 at
             threshold 5), with lane and dissenting pass changing by row
decode       case ``decode_capacity``: C1 and C2 at capacity, a word            R1
             corrected by C2 in all 8 lanes, up to 4 iterations,
             ``cd_ready`` at 25% so that both banks fill; then sets with
             seven failed rows (C2 errors-only, 2 and 3 errors a column,
             one group whose three errors sum to zero), exactly six failed
             rows, and five failed rows plus a row that holds a C1
             codeword
limits       cases ``decode_limits`` and ``clean``: rows beyond the             R5
             erasure limit, C2 errors-only, a limit of 1 (written as 1),
             the one-pass set that ends at row 20, early stop
regs         every address after power-up, fields, the clamp of the             R6
             iteration limit, writes to read-only and unmapped
             addresses, the enable bit with no set open, in an open set
             (which must pause and go on) and after a set has closed,
             with the status of both sets polled
core_reset   ``rst_core_n`` alone, once 24 words into the output of a           R6, R7
             set and once while one decodes, each time with the next
             set half received and passes 0 and 3 stored. The set after
             the reset has passes 1 and 2 only, must show mask 0110 and
             the programmed threshold, and its first beat is offered in
             the first cycle after the reset. Four more resets fall
             700 * 8 / ``LANES`` + 81 n cycles after a set closes, at
             different points while C1 corrects four words of every
             row. Last, a reset follows the first word of a set, whose
             status must then reach ``SET_STATUS`` within 64 reads.
reg_reset    ``rst_reg_n`` alone with a set in flight: a read held              R6
             through the reset, defaults afterwards, the set in flight
             keeps its threshold, the next set takes the default, and a
             write in the first cycle after a second reset takes effect
config       the first two sets of case ``fusion``, each with a far-off         R6
             configuration written while it is in flight and the case's
             own restored before the next, then a threshold written in
             flight
xcheck       short four-state run: no output is unknown once reset has
             acted (``scan_out`` aside)
revision     ID version 0x02, a write of 0 to the iteration limit,
             case ``limit_zero`` (section Revision 1.3)
pause        ``enable`` at 0 inside an open set, each case of the
             interface that meets it, case ``enable_pause`` (section
             Revision 1.3)
============ ================================================================== ==========

Findings R8, R9 and R12 to R15 concern layout, timing and scan, and are covered
there. R11 (the fused write 5 cycles after its read) cannot be seen at the
ports. The bench checks only its consequence, that fusion takes exactly
512 * 8 / ``LANES`` cycles.

Running
-------

``tools/sim.mk`` builds the bench and runs each run in Verilator
(``make tb-verilator``, or ``make tb-verilator-NAME``) and in the four-state
simulator (``make tb-sim``, ``make tb-sim-NAME``). ``make tb-xcheck`` is the
four-state reset check. ``+cases=DIR`` reads cases from another folder. Both
targets run all twelve runs.

Results
-------

The sign-off run of release 1.1 ran the bench in Verilator with seed 1 on
the gated 4-lane RTL (frozen at commit be9ed47), and all ten runs pass. The
table gives its figures. Every run also passes in the four-state simulator
on the same RTL (``make -j4 tb-sim`` on a clean checkout of commit ed34194,
5 seconds), with the same figures as in Verilator.

============ ======= ======================= =====================================
run          result  largest ``ITER_CYCLES`` set
============ ======= ======================= =====================================
workload     pass    1,563                   workload set 1
align        pass    1,560                   align_anchors set 1
fusion       pass    1,563                   fusion set 4
decode       pass    1,565                   decode_capacity set 1
limits       pass    1,606                   decode_limits set 1
regs         pass    1,542                   enable set 1
core_reset   pass    1,559                   set after the resets in C1
reg_reset    pass    1,558                   small set 1
config       pass    1,560                   set opened under limit 1
xcheck       pass
============ ======= ======================= =====================================

The limit is 2,200 at 4 lanes, so the worst set (decode_limits set 1) uses
73% of it, 803 cycles at the 8-lane scale. ``DECODE_CYCLES`` came nearest its
bound in the same run, 1,726 of 2,392 (decode_limits set 2). The workload
prints lanes 4, fuse_cycles 1,024 and iteration_cycles 1,563, which is 512
and 781.5 at the 8-lane scale. ``xcheck`` finds no unknown output once reset has
acted.

In the same sign-off run every bench run passed on the synthesized and on the
final netlist, from three random start states and from all ones (gatesim
20 of 20). Coverage reached 99.4% of lines (1,575 of 1,584) and 97.8% of
branches (788 of 806).

The clock gates changed the RTL after its freeze. ``make equiv-frozen``
proved the synthesized netlist of the gated RTL equal to the RTL of commit
c7cd810, cycle by cycle at the ports, with ``scan_en`` held at 0, the
registers free and the SRAMs compared at their pins. It compared 2,771
points (107 outputs, 24 register inputs and 2,640 SRAM pins) and found no
difference (runs/018).

The last step of ``core_reset`` first failed on the RTL of commit 8443ca3:
the status of a set was lost when the core was reset right after the set's
first word left (``SET_STATUS`` kept sequence 4 instead of 5). The snapshot
was loaded 21 cycles after decoding ended, while the output had already
started, and after a core reset the core resends only a snapshot that the
register side has reported. The same step failed with an 8-lane build. Since
commit c59f04f a set's output waits until the register side has acknowledged
its snapshot, and the step passes.

At 8 lanes, the third whole sign-off run (runs/011) passed the bench 14 of 14
items, the runs passed on the synthesized and final netlists (gatesim 20 of
20), and coverage reached 99.3% of lines and 98.0% of branches. The workload
printed lanes 8, fuse_cycles 512 and iteration_cycles 1,035.

Release 2.0 keeps revision 1.3's RTL, and the bench and its nine case folders
are locked for it (as they stand at commit f4ceaa8, pending list ``*``); none
of them was edited. In each of the four sign-off runs of release 2.0
(runs/025) the bench passed 16 of 16 items on the RTL and gatesim 24 of 24
on the synthesized and final netlists, and coverage reached 99.4% of lines
and 97.8% of branches. The bench runs ``clk_core`` at the design's 8.333 ns
in all four; the 133 MHz configurations price power on the workload run at
7.5 ns, which the bench takes from its first ``+period_ns``. The bench is
cycle based, so its checks and its cycle figures (fuse_cycles 1,024 and
iteration_cycles 1,563 at 4 lanes) do not depend on the period. The fusion
unit bench checks that each fused write leaves exactly 5 cycles after the
read of its word, which covers review finding 133-S2 on the RTL.

Revision 1.3
------------

Revision 1.3 changes three points: ID reads version 0x02, a write of 0 to the
iteration limit stores 4 (it stored 1), and ``rc_ready`` is low while
``enable`` is 0 inside an open set too, where it used to be low only with no
set open. The set in flight pauses. Two runs cover these points, and one check
of the enable rule runs in every run.

Enable check
~~~~~~~~~~~~

The host knows the edge on which each write takes effect, the ``clk_reg`` edge
that raises ``reg_ack``, which is one edge before the host sees it. From a
write that clears ``enable`` until a write that sets it, ``rc_ready`` must be
low at every ``clk_core`` edge later than 64 cycles after that edge. It is
judged each cycle, whether a set is open or not, through core resets, and it
ends at a register reset, which sets ``enable`` again. A pulse of 0 shorter
than 64 cycles is never judged, because the interface lets the core miss it.
The enable rule of release 1.2 fails this check in the regs and pause runs.

Run revision
~~~~~~~~~~~~

* ID must read 0x5246_02 followed by ``LANES``, at power-up as in every run
  and once more after it.
* Every limit from 0 to 7 is written with random upper bits and must read back
  4, 1, 2, 3, 4, 4, 4, 4. A 0 written over a 1 must read 4.
* A built set whose three failed rows need a second iteration is opened under
  a limit of 1 and must stop after one iteration.
* Case ``limit_zero`` then writes 0 over that limit. Its first set needs four
  iterations (C1 miscorrects rows 0 to 3, and C2 fails 9 columns until the
  limit), and its second needs two. The model decoded both under a limit of
  4, so ``SET_STATUS`` must show 4 and 2 iterations, which a limit of 1 cannot
  give.

Run pause
~~~~~~~~~

The bench sends case ``enable_pause`` without gaps, so a beat is in
flight whenever ``rc_ready`` falls. The case holds one set twice. Its pass 0
has 30 rows cut to 66 to 88 symbols, so the next anchor takes rule 1 and the
aligner fills the row, and its pass 1 loses 70 symbols of row 5 (rule 2). The
bench checks that both copies have the same words and status in the case
files, sends the first straight through and pauses the second, which must
then give the same words and status. Each pause holds for at least 150
cycles after the 64-cycle limit, in which no beat may be taken, and after the
write of 1 ``rc_ready`` must rise within 64 cycles wherever nothing else holds
it low.

.. list-table::
   :header-rows: 1

   * - interface case
     - stimulus
     - checked
   * - ``enable`` falls with beats in the skid buffer
     - ten pauses in pass 0 of the second copy, one every 37 beats
     - words and status equal to the first copy's, so no beat is lost or
       taken twice
   * - ``enable`` falls while a lost row is filled
     - the same pauses, and one 40 beats ahead of the rule 2 refill of pass 1
     - the filled symbols and ``FILLED_p`` as in the first copy, and
       ``rc_ready`` low after the fill
   * - ``enable`` rises again
     - the end of each pause
     - ``rc_ready`` high within 64 cycles, and the set goes on as the first
       copy did
   * - ``enable`` written 0 and 1 within the crossing
     - three pairs of writes back to back in pass 1, about 10 ``clk_core``
       cycles apart
     - the set's outcome only
   * - ``enable`` falls in the cycle a pass closes
     - a third set whose passes 0, 1, 2, 0, 1, 2 end at row 26 and are
       filled for six rows before its last pass, with a pause written 0 to
       75 cycles after each of their last beats
     - no beat taken in the pause past the 64-cycle limit, and the mask and
       words show that no beat with ``rc_first`` was dropped
   * - ``enable`` falls in the cycle a set closes
     - two sets built by the bench, paused 30 beats before the closing beat
       and right after it
     - the set leaves whole while the next set takes no beat
   * - core reset while ``enable`` is 0
     - a set paused after 600 beats, then a core reset
     - the paused set is lost, and the next set takes no beat for 400 cycles
       after the reset and runs once ``enable`` is 1

The bench cannot see when ``enable`` reaches the core, so it places the pauses
by the counts above and judges afterwards where each one fell. The model marks
each beat whose anchor makes the aligner fill (bit 109 of a case beat, which
never reaches the block). A pause began in a fill when ``rc_ready`` fell right
after such a beat or the one after it, and then both skid entries are taken.
It fell at a pass close when ``rc_ready`` stayed low from the pass's last beat
on. The run fails unless it has placed at least one pause in a fill, one while
beats stream, one at a pass close and one at a set close. Over seeds 1 to 21
it placed 5 to 9 pauses in a fill, 2 to 6 while beats stream, 4 to 6 at a
pass close and 1 or 2 at a set close.

Changed checks
~~~~~~~~~~~~~~

The older runs and benches checked the release 1.2 function in these places,
which now follow revision 1.3:

.. list-table::
   :header-rows: 1

   * - place
     - release 1.2
     - revision 1.3
   * - ID at power-up (every run), in regs and in reg_reset
     - 0x524601
     - 0x524602
   * - register model of the bench, clamp loop of regs
     - a limit of 0 stores 1
     - stores 4
   * - regs, ``enable`` written 0 after 100 beats of an open set
     - the set ran to its end
     - the set must take no beat in the last 300 of 600 cycles and go on
       once ``enable`` is 1, which is then cleared after the close as before
   * - case ``decode_limits``
     - DECODE written 0 for a limit of 1
     - written 1, with the same words and status
   * - control unit bench
     - ID, and a limit written 0 reads 1
     - ID, and a limit written 1 then 0 reads 1 then 4
   * - top_smoke unit bench
     - ID
     - ID
   * - model, configuration from the registers
     - a limit of 0 is 1
     - a limit of 0 is 4

The aligner unit bench keeps its check that ``rc_ready`` is low while enable
is 0 and no set is open. It also drops enable while about 320 beats inside a
pass are presented (a fifth of them right after a beat that starts a fill),
and fails when ``rc_ready`` is high in an open set from the first edge that
samples enable at 0. The pass stores and counters of every set must still
match the model, and the bench must reach a beat in flight, a fill and a full
skid buffer with enable at 0.

Results and bad inputs
~~~~~~~~~~~~~~~~~~~~~~

On the RTL of revision 1.3 (commit eae8f0d) all twelve runs pass with seed 1,
in Verilator and in the four-state simulator, with the same figures. The
revision run takes 16,571 ``clk_core`` cycles and the pause run 30,596, 2.3 s
and 3.1 s in Verilator, and all twelve runs took 32 s there. The sign-off
bench passed 16 of 16 items, with 5.7 s of simulation for the twelve runs
against 4.5 s for the ten of release 1.2, and coverage did not move: 99.4%
of lines (1,575 of 1,584) and 97.8% of branches (788 of 806). The model's 50
tests pass, and so do the six unit benches at 4 and at 8 lanes. The mutant
check, whose flat netlist must pass every run with no mutant on, caught 27 of
30 and 19 of 20 in control logic, as before. Sign-off's gate-level check,
run on a synthesized netlist of revision 1.3 that was at hand, passed all
twelve runs from its four start states. No final netlist of revision 1.3 was
there to run.

Each new check was seen to fail on a bad copy of the RTL, made in the build
folder only. The patches stand in ``tests/cases/bench_bad`` and are applied by
hand to a copy of ``rtl``:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - first failure
   * - release 1.2
     - ``rfe_align.v`` and ``rfe_regs_port.v`` of commit 6517b23
     - Every run fails at power-up: ID reads 52460104, expected 524602.
   * - ``identity_version_one``
     - ID version 0x01
     - Every run fails at power-up, as above.
   * - ``limit_zero_one``
     - a limit of 0 stores 1
     - revision and regs: register 03 reads 00000001, expected 00000004.
   * - ``enable_open_set``
     - ``enable`` at 0 lowers ``rc_ready`` only with no set open (the rule
       of release 1.2)
     - pause and regs: rc_ready is 1 541.0 ns (535.4 ns in regs) after
       enable was written 0, beyond 64 clk_core cycles. The aligner unit
       bench, on the aligner of release 1.2: rc_ready while enable is 0
       inside an open set.
   * - ``enable_link_take``
     - the link register takes a beat only while ``enable`` is 1, so the
       beats in flight when it falls are lost
     - pause: word 0 of the paused copy has cd_status ff, expected 00.
       regs: FILLED_0 of enable set 1 reads 01000010, expected 01000000.
       The aligner unit bench: set 0 pass 0 filled 2319, expected 2296.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and runs every bench run on each in Verilator, on a flat
netlist that Yosys writes from the RTL. Since the part-select writes were
rewritten (runs/012) that netlist passes every run with no mutant on. In the
sign-off run of release 1.1, on the gated RTL, the check catches 26 of 30
(bar 26) and 19 of 20 in control logic (bar 14).

None of the five survivors can be told apart from the design by a test at the
ports of the block. The first four survived the draw on the RTL of release
1.0 too (runs/015), and the aligner's is new in the gated RTL (runs/018).
Each now has a proof, or a unit bench assertion that fails on a copy of the
RTL that carries the mutant or breaks the invariant that hides it
(runs/019). Sign-off counts only the top-level bench, so the draw's score
stays 26 of 30.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - answer
   * - ``rfe_align.v:562``
     - ``fill_end_row`` never reset
     - Proved equal to the design at the aligner's ports from a reset
       (``make mutant-proofs``).
   * - ``rfe_handshake_receive.v:25``
     - the configuration acknowledge falls while the request is still seen
     - Killed in the control bench, whose crossing rules are now assertions:
       a receiver copies once a request and holds its acknowledge high while
       it sees the request.
   * - ``rfe_sram_512x64.v:16``
     - read enable of ``u_pass3.u_sym`` on during writes
     - Killed in the fusion bench, which asserts that no pass store macro
       reads in a cycle that writes it.
   * - ``rfe_fuse.v:73``
     - ``fill_request`` one cycle longer after a grant
     - Killed in the fusion bench, which asserts that ``fill_request`` is low
       from ``set_taken`` to ``fill_done``.
   * - ``rfe_iter.v:635``
     - ``ITER_CYCLES`` cleared to 8, not 0
     - Not proved and not killed. The hiding invariant is asserted in the
       control bench: at each snapshot ``ITER_CYCLES`` is at least one C1
       read pass less two cycles for each word the set writes. A copy of the
       RTL that restarts the count at every C1 read fails it.

``make unit-invariant-cases`` applies each patch of tests/cases to a copy of
the RTL and expects its unit bench to fail with the named message (the
iteration control mutant itself must pass), and ``make mutant-proofs``
expects the aligner proof to pass and fail on a copy that also drops the
register's load. Both run in CI. The proofs of the whole block were not
decided within 600 s, even for the unchanged RTL, so only the aligner
survivor is proved. The iteration control's assertion is checked against the
control bench's stand-in decoders, not the real ones.

Looking into the configuration survivor showed that no run let a set take an
iteration limit written after an earlier set had run. The config run now
writes a limit of 1 once its earlier sets have left, and a limit of 4 while
the next set is in flight. The first set must stop after one iteration with
its three failed rows in ``SET_STATUS``, and the second must take two
iterations.

Release 2.1 removes the C2 restore copy, which changes cycles, so the RTL
was frozen again at commit 36835e4. The locked bench was not edited. In
Verilator and in the four-state simulator every run passes on that RTL, with these largest counts against
release 2.0's RTL (run 026):

============ =========== ===========
run          2.0         2.1
============ =========== ===========
workload     1,563       1,563
fusion       1,563       1,967
decode       1,565       1,945
limits       1,606       1,651
all_groups   1,559       2,019
============ =========== ===========

The other runs keep release 2.0's counts. Case ``all_groups``
(tests/cases/all_groups, written by model/gen_cases.py) holds four sets that
correct a column in each of the 16 C2 groups at an iteration limit of 4, as
the notes of the case say for each C2 pass. The locked bench runs it with
its workload test on that folder (``make bench-all-groups``). Its largest
count is 2,019 of 2,200, 92%, because a set whose C2 pass waits for its
solver lets the next C1 pass start earlier, and the count's window starts
with that pass. Coverage is 99.4% of lines (1,576 of 1,585) and 97.8% of
branches (789 of 807), and the mutant draw catches 27 of 30 and 19 of 20,
as on release 2.0 (``make bench``, sign-off 1.6d, on commit 36835e4).

Release 2.2 mends four defects of the RTL, and the RTL was frozen again at
commit 7c8dcc3. The locked bench was not edited, and its runs keep release
2.1's largest counts at 4 lanes. Each defect has a test of the project's
own that fails on release 2.1: the unit benches set_config, crossing and
status_sequence, and ``make bench-lanes8`` (section Unit benches). On
7c8dcc3 coverage is 99.3%
of lines (1,598 of 1,609) and 97.7% of branches (802 of 821), and the draw
catches 26 of 30 and 19 of 20 (sign-off 1.6d, runs/028). Two of the four
survivors lie in the status crossing and are killed by the crossing bench
alone (tests/cases/mutant_status_withdrawn.diff and
mutant_request_dropped.diff).

Release 2.3 mends two defects of the RTL, and the RTL was frozen again at
commit 93170e2. The locked bench was not edited. Each defect has a test of
the project's own that fails on release 2.2: the unit bench
core_reset_sequence and ``make bench-lanes8`` on cases scattered_errors_1
to 8 (section Unit benches). On 93170e2 coverage is 99.3% of lines (1,603 of
1,614) and 97.7% of branches (806 of 825), and the draw catches 26 of 30 and
18 of 20 (sign-off 1.6d, runs/029). The control draw's new survivor
``rfe_regs_core.v:92`` shows only where the held number is 0 and the
register side holds no status, and is killed by the core_reset_wrap run
(tests/cases/mutant_reported_valid.diff).

Release 2.4 mends one defect of the RTL, and the RTL was frozen again at
commit ba86846. The locked bench was not edited. The defect has a test of
the project's own that fails on release 2.3: the core_reset_register run of
the core_reset_sequence bench, and that bench's trials with a register
reset (section Unit benches). On ba86846 coverage is 99.3% of lines (1,602
of 1,613) and 97.7% of branches (804 of 823), and the draw catches 27 of 30
and 19 of 20 (sign-off 1.6d, runs/030). The case
tests/cases/mutant_reported_valid.diff now sticks ``reported_valid`` at 1 in
``follow_report``, where the fix moved it, and the core_reset_wrap run
still kills it.

Unit benches
------------

The unit benches in tb/unit drive one unit or a group of units at their
ports, from vectors of the reference model where they need them
(``align_gen.py``, ``c1_gen.py``, ``c2_gen.py``). ``make unit`` builds and runs
each in Verilator at the ``LANES`` of the Makefile (4), four builds at a time,
and ``make unit LANES=8`` runs them at 8 lanes. The fusion, C1, control,
crossing and the four whole-block benches take the lane count as a
parameter. The aligner and C2 have none, because the block builds C2 with 8
lanes at either lane count. The C2 bench builds C2 without the restore copy
that the block keeps at 8 lanes, so that copy is covered only by the
whole-block runs at 8 lanes (``make bench-lanes8``). ``make
unit-case`` runs the fusion bench on a corrupted stimulus, which must fail.

=============== ==============================================================
bench           what it drives
=============== ==============================================================
align           the aligner against the model's beats and set records, 12
                sets, with ``enable`` dropped for 6 to 40 cycles while about
                320 beats inside a pass are presented
fuse            fusion with stand-in pass stores, random sets, the
                read-to-write latency, 512 * 8 / ``LANES`` reads and writes a
                set, and every symbol written once (two half-word writes a
                word at 4 lanes)
c1              C1 against the model, three rounds of passes, every word read
                8 / ``LANES`` times and once more for each correction
c2              C2 against the model, 51 passes, no write to a failed column,
                a pass without writes done within 56 cycles of its last read
control         iteration control, banks, output stage and register file with
                stand-in fusion and decoders, ``LANES`` in the ID register
top_smoke       the whole block, two one-pass sets and their status, with the
                cycle limits of the table above
set_config      the whole block, configuration writes while opening beats wait
                in the skid buffer: a set whose first beat waits through the
                fusion of the set before, and a one-beat set followed at once
                by the next set's first beat, each checked by status and
                output words
crossing        both halves of the register file with their reset
                synchronizers: a register reset 8 ns after the configuration
                request rises, 300 random resets of either side, and a
                snapshot withdrawn in the cycle in which the stuck sender
                could first load it. It fails on a load of held data while the
                receiver may copy, a copy less than 7.0 ns after a load, a
                status load after its snapshot was withdrawn, and a status
                from before a register reset read after it
status_sequence the whole block, five sets around a register reset held while
                three of them decode, every sequence number and status read
core_reset_     the whole block, 102 trials of a set whose status request
sequence        rises and a core reset 0 to 12 ``clk_core`` cycles later, 1 to
                3 cycles long, in every twelfth of the ``clk_reg`` period,
                after the snapshot, with a second core reset, and with a
                register reset after the core's first configuration. It fails
                when the set after a reset is not 1 more than the last number
                the register side took (1 only after a reset of both
                domains), when one number is shown for two sets, and on a
                word lost
core_reset_     the same bench with ``+wrap``: 256 sets, the last numbered 0,
wrap            then a reset of both domains, after which the status
                registers must read 0 until the next set, numbered 1. It
                kills ``reported_valid`` stuck at 1 in the core's
                ``follow_report`` (tests/cases/mutant_reported_valid.diff)
core_reset_     the same bench with ``+register``, 125 trials: a core reset,
register        then a register reset released 0 to 1,500 ``clk_core`` cycles
                before the next set's snapshot, with and without a set lost
                in the status crossing; a register reset one ``clk_reg``
                cycle after the register side copies a lost set's status
                late; and a register reset followed by a core reset 0 to 60
                cycles later. The first set after the core reset must take 1
                more than the number the register side held at its reset,
                and in the reverse order 1 more than the number it holds
                again, or, where it holds none, 1 more than the number it
                held before its reset, or 1. It fails unless
                10 trials have the core's last configuration before the
                snapshot carry no number (5 of them after a lost set), 2 have
                the register reset after a late copy, and the reverse order
                reaches both outcomes
=============== ==============================================================

The set_config, crossing and status_sequence benches fail on the RTL of
release 2.1 (commit 5ae28d8) at 4 and 8 lanes and pass on release 2.2's.
The core_reset_sequence bench fails on the RTL of release 2.2 (commit
cd85f4f) at 4 and 8 lanes with sequence 46 shown for two sets, and passes on
release 2.3's. On the RTL of release 2.3 (commit fd5c2ab) its main run
fails 25 of 102 trials at 4 lanes (a register reset after the core's first
copy gives the next set 1) and the core_reset_register run 55 of 125 at 4
and at 8 lanes; both pass on release 2.4's. ``make bench-lanes8`` runs the locked bench's twelve runs at 8
lanes on a copy of ``rfe.v`` whose lane default is 8, and its workload run on
the cases all_groups, random_symbols, many_groups and scattered_errors_1 to
8. It fails on the RTL of release 2.1, where the fusion, decode and limits
runs end with ITER_CYCLES above 1,100, and on release 2.2's, where 6 of the 8
scattered_errors folders end above 1,100 (largest 1,108). It passes on
release 2.3's, with every set at most 1,087.

All eleven runs pass on the RTL of commit 93170e2, at 4 and at 8 lanes. The
C++ is compiled without optimisation, which halves the builds. ``make
unit`` takes about 3 minutes at either lane count, most of it the
whole-block benches (40 to 150 s each, four builds at a time). It runs in CI
after ``bench``, and ``make unit-case`` fails at word 300, lane 5, as it
must.

Scan shift
----------

``make scan-shift`` checks the scan chains of a netlist, by default
``4_gpl.v`` of ``make ci-flow`` (``SCAN_NETLIST`` names another). We first
trace every chain with ``scripts/scan_shift.tcl`` from ``scan_in[k]`` through
SCD and Q pins, looking through buffers and inverters, to ``scan_out[k]``. The
trace fails when:

* there are not exactly eight chains, or a chain forks, loops, stops or ends
  at another port
* a flop of chain 0 is not clocked by ``clk_reg``, or one of chains 1 to 7 not
  by ``clk_core``, following each clock pin back through the tree and the
  clock gates
* a chain ends on a synchronizer's first stage (a flop named ``stage1``, or
  one whose D comes from the other clock or from a constant)
* a flop has no scan input or lies on no chain, or an SCE pin or a clock
  gate's test enable is not driven by ``scan_en``

Spare flops (names that begin with ``spare_``) are counted apart, because
they stay off the chains. The floorplan check holds their scan inputs on
their group's tie cells.

The trace writes the length of each chain, and the simulator then runs the
netlist with ``tb/scan/scan_shift_tb.sv`` on the kit's cell and SRAM models,
in four states and without timing. Both clocks run at 40 ns with ``test_mode``
and ``scan_en`` at 1, and both resets are pulsed and released. Each chain gets
0011 over its own length, followed by a 64-bit marker of its own, and its
``scan_out`` must show exactly that pattern, with no unknown bit, after as
many shifts as the chain has flops. A chain that is short, long, crossed with
another or stuck therefore fails, and the bench reports after how many shifts
the pattern was seen, if at all.

In the clean ``make signoff`` of release 1.1 the trace finds all 9,594 scan
flops of each revision's final netlist on the eight chains, 398 on chain 0
and 1,313 or 1,314 on each of chains 1 to 7 (398 + 2 x 1,313 + 5 x 1,314).
Every chain shows its pattern after as many shifts as it has flops.

``make scan-shift-cases`` runs four bad copies of the netlist, written by
``tests/cases/scan_*.tcl``:

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - trace
     - shift
   * - ``scan_swap_inputs``
     - inputs of chains 1 and 2 swapped at their first flops
     - fails, chain 1 ends at ``scan_out[2]``
     - fails, pattern never seen
   * - ``scan_cut_chain``
     - SCD of the 101st flop of chain 5 left open
     - fails, chain 5 ends after 100 flops and 1,214 flops lie on no chain
     - fails, pattern never seen
   * - ``scan_held_reset``
     - reset of the 50th flop of chain 6 tied low
     - passes
     - fails, pattern never seen
   * - ``scan_sync_last``
     - a synchronizer's first stage moved to the end of chain 0
     - fails, chain 0 ends on ``u_reg_reset.stage1``
     - passes

The shift of a case is judged against the chain lengths of the good netlist,
so that it stands apart from the trace. The cases show that each half finds
faults that the other cannot. The outcomes above are those of the placed
netlist of release 1.0.1, which has as many scan flops and the same chain
lengths. The cases were not run on the netlist of release 1.1.

