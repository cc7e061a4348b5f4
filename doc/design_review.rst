Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case, and the plan was fixed before the RTL was written. A
second reading of the plan against the requirements gave the findings S1 to
S6, which were settled in the specification the same way. S7 was found later
by the testbench and settled the same way. G1 to G5 are the hazards of the
clock gates added for power after the RTL freeze, each with the run that
covers it. SP1 to SP4 are the hazards of the spare cells and of the
metal-only fix stage. RV1 to RV8 are the hazards of revision 1.3, the
functional change made in metal and vias alone. 133-S1 to 133-S4 are the
findings S1 to S4 of the plan's review, section Speed grade at 133 MHz,
renamed here because S1 to S7 above are older findings. A1 to A6 are the
findings of the plan's review, section Area recovery (release 2.1), and C2-1
to C2-5 the hazards found in the review of the C2 change that release 2.1
makes (the restore copy removed). D1 to D5 are defects found in release
2.1 and fixed in release 2.2, each with a test that fails on release 2.1 and
passes on release 2.2. D6 to D8 are defects found in release 2.2 and fixed in
release 2.3 in the same way, and D9 is a fault of the flow found in release
2.3's first layout. D10 is a defect found in release 2.3 and fixed in
release 2.4, with a test that fails on release 2.3 and passes on release
2.4. No requirement was eased.

The last column names the bench run, assertion or flow run that covers the
finding. Runs are those of tb/rfe_tb.sv (``+test=NAME``), listed in
doc/verification.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - C2 corrections to one word from different columns overwrite each
       other. Column 1's read-modify-write of word 80 reads it before column
       0's write lands, so lane 0 is written back uncorrected.
     - serious
     - C2 solves the group's 8 columns and then sweeps its 32 rows with all 8
       lanes side by side, so the corrections of a row leave as one merged
       write.
     - ``decode`` (a row failed in C1 with errors in all 8 lanes of one word,
       corrected by C2), and the iteration cycle figure of ``workload``
   * - R2
     - Registering ``cd_ready`` at its pin makes the output register decide
       on the ready of the previous cycle, so a word is sent twice when ready
       rises and dropped when it falls.
     - serious
     - ``cd_ready`` drives the load enables of the output and skid registers
       through one gate.
     - ``workload`` with random ``cd_ready``, every word checked once and in
       order
   * - R3
     - The old aligner rule lost rows: a lost first anchor shifted the pass, a
       spurious anchor pushed row 31 onto row 32, which wrapped onto row 0,
       and a skipped row kept old symbols.
     - serious
     - A pass starts at ``rc_first`` as row 0. Rows advance at an anchor at
       count 64 or more, or by count at 128. Rows from 32 are dropped, and
       every unwritten position is filled.
     - ``align`` (case align_anchors)
   * - R4
     - Filled symbols voted, so two filled passes outvoted a good read.
     - serious
     - Only symbols with non-zero reliability vote. With no voter the symbol
       is 0 and flagged.
     - ``fusion`` (passes that end early while others hold the rows)
   * - R5
     - An all-filled row has zero syndrome and passed C1 under errors-only
       decoding, so zeros left with clean status and early stop fired.
     - serious
     - A row with more than 8 erasures is not decoded and fails. Early stop
       needs every codeword of a pass to have zero syndrome and none failed.
     - ``limits`` (one-pass set whose pass ends at row 20)
   * - R6
     - Toggle crossings lost updates when one domain was reset alone.
     - serious
     - Four-phase request/acknowledge per crossing, both sides reset to idle,
       continuous resending.
     - ``core_reset`` and ``reg_reset``, each with an access in the first
       cycle after the reset ends
   * - R7
     - A core reset in mid-pass let the resumed pass be placed from its next
       anchor, and passes stored before the reset still voted.
     - serious
     - After a core reset the aligner drops beats until ``rc_first``, and the
       pass mask is cleared.
     - ``core_reset`` (pass mask and output of the next set)
   * - R8
     - The ``cd_*`` move could not be made without moving registers that lay
       up to 1.6 mm from the east pins.
     - serious
     - Base ``cd_*`` pins at the east end of the north edge, output stage in
       the north-east corner, upper east edge kept free.
     - floorplan check in CI (pin sides); the ECO's first stage, which times
       the routed base at the final budgets, and the ECO's disturbance count
       (runs/016: the east pins at 4.0 ns leave +2.820 ns on the outputs and
       +1.070 ns on ``cd_ready``; 74 cells moved, 0.09%)
   * - R9
     - Registering ``test_mode`` and ``scan_en`` makes the first shift edge
       capture and leaves the reset bypass unknown at power-on.
     - minor
     - These pins are not registered.
     - ``make scan-shift`` (every chain shifted in the netlist with
       ``test_mode`` and ``scan_en`` held at 1 from the first edge)
   * - R10
     - A status read across several registers can mix two sets.
     - minor
     - Every status register carries the set's sequence number.
     - ``workload`` (status reads while sets complete)
   * - R11
     - At 4 lanes the fused write waited for both half-words.
     - minor
     - Decode-bank write masks by lane group, each half-word written 5 cycles
       after its read.
     - assertion in the fusion unit on the read-to-write latency, in every
       bench run at 4 lanes, and the fusion unit bench's half-word masks
   * - R12
     - SRAM read slack was taken from the best table entry.
     - minor
     - Budget restated as 0.67 ns at 7.07 ns with derate, capture registers
       beside the pins.
     - timing of the read paths, placed (runs/002) and signed off
       (runs/016: setup +0.722 ns at the slow corner, its worst path into
       an SRAM's pins)
   * - R13
     - The longest clock route was too long with the pass cluster at the
       north edge.
     - minor
     - Pass cluster centred, 2.7 ns of insertion budgeted.
     - ``make clock-report`` after the tree and on the final layout
       (runs/016: insertion 1.459 ns and skew 0.338 ns over 9,208
       sinks of the final layout)
   * - R14
     - Row widths left out the halos.
     - minor
     - Shared 10 um halos, 2,364 um in all.
     - floorplan check in CI (macro legality, halos)
   * - R15
     - The drop limit was taken at 1.2 V.
     - minor
     - Budget 32 mV.
     - sign-off drop figure (runs/016: 0.047%)
   * - S1
     - C2 wrote corrections as the sweep passed each row, before it knew
       whether the column decoded. A column with four errors and a locator
       with one root in row 0 changed a good symbol, and C1 needed failed
       flags that did not exist yet.
     - serious
     - Both decoders hold a codeword's corrections until a sweep over the
       whole codeword has found as many roots as the locator's degree. The
       C2 to C1 wait becomes about 48 cycles, and the iteration about 1,092.
     - ``decode`` and ``limits`` (columns beyond capacity are left
       unchanged), and the iteration cycle figure
   * - S2
     - Early stop and status ignored failed columns once every row was a
       codeword. Rows with 8 flagged symbols and one more error miscorrect,
       C2 fails those columns, and 36 wrong symbols left with clean status.
     - serious
     - Every symbol of a column that failed its latest C2 pass is reported
       unresolved, and a C1 pass is not clean while such columns remain.
     - ``limits`` (the miscorrection case)
   * - S3
     - Losing more than 64 symbols between two anchors shifted every later
       row by one, with full reliability.
     - serious
     - Aligner rule 2: an anchor that confirms an ignored anchor 128 symbols
       earlier moves the pass back to its rows and fills the misplaced
       positions.
     - ``align`` (a row that loses 70 symbols)
   * - S4
     - The first set after a core reset alone ran with the default
       configuration, and a short core reset could be missed by the register
       side.
     - serious
     - ``rc_ready`` stays low after a core reset until a configuration has
       arrived, and configuration is resent continuously.
     - ``core_reset`` (programmed threshold used by the first set after the
       reset)
   * - S5
     - A reset of one domain changed held crossing data while the other
       domain could be sampling it.
     - serious
     - Held data registers are not reset, only the handshake controls. After
       its own reset a sender keeps its request low and its held register
       unchanged for longer than three cycles of the receiving clock, and
       reloads only after it has then seen the acknowledge low (row D2).
     - ``core_reset`` and ``reg_reset``; the crossing unit bench (the case
       of row D2 and 300 random resets); crossing check of the sign-off
       command (passes once the crossings are listed, runs/008)
   * - S6
     - "Between sets" was undefined while sets overlap, so a configuration
       change could hit a set in decoding or never take effect.
     - serious
     - Each set captures the configuration when its first beat is accepted
       and keeps it through fusion and decoding. Each skid entry keeps the
       copy sampled with its beat (row D1).
     - ``config``; the set_config unit bench
   * - S7
     - Found by the bench at 4 lanes. A core reset right after a set's first
       word left lost that set's status, because the snapshot was loaded 21
       cycles after decoding ended and only a snapshot already reported is
       sent again after a reset.
     - serious
     - The set's output and the next decode wait until the register side
       has acknowledged the snapshot (64 cycles at most).
     - ``core_reset`` (a reset after the first word of a set, whose status
       must reach ``SET_STATUS``)
   * - G1
     - A gate's enable arrives after the gate's latch has closed, because
       the gate sits earlier in the clock tree than its registers, so a bank
       misses a load.
     - serious
     - Every enable is the old load condition of its bank, taken from
       registers through shallow logic. The worst enable has 1.7 ns of slack
       on the final layout.
     - sign-off slack (clock gating checks in both modes at every corner)
   * - G2
     - A gated register is read by the other clock domain or by a reset
       release. The held configuration and status words change while the
       other side samples them.
     - serious
     - The held words load only while request and synchronized acknowledge
       are both low, exactly as before the gates. Synchronizers, request and
       acknowledge registers and the reset synchronizers stay on free clocks.
     - sign-off crossings; ``core_reset`` and ``reg_reset``; ``make equiv-frozen``
   * - G3
     - A gate that is closed in shift mode cuts its registers out of the
       chains.
     - serious
     - Every gate takes ``scan_en`` as its test enable, as the gates of the
       stores and decoders do.
     - ``make scan-shift`` on both final netlists
   * - G4
     - A narrowed enable (a copy clocked only when it differs, a counter
       clocked only on a non-zero increment) misses a load that the frozen
       RTL makes.
     - moderate
     - Each narrowed enable leaves the next state of every register equal
       to the frozen RTL's.
     - ``make equiv-frozen`` against the RTL of release 1.0
   * - G5
     - A gated register that has no reset holds an unknown value after reset
       until its first load, and a control output reads it.
     - moderate
     - Such registers feed the status path only after their first load.
     - ``make tb-xcheck``; sign-off gatesim from random and all-ones starts
   * - SP1
     - A repair step resizes, uses or removes a spare, so a later fix finds a
       cell that differs from the base's record.
     - serious
     - Spares are locked in place and dont_touch from their insertion on. The
       flops are released only while the tree builder connects their clocks.
     - floorplan check on both final layouts (each spare's master, tie nets
       and open outputs); ``make check-floorplan-cases``
   * - SP2
     - A spare flop hangs on no clock tree, or on the wrong clock, so a fix
       that uses it must add a clock buffer.
     - serious
     - Spare flops are sinks of their clock's tree in the base.
     - clock report (spare flops among its sinks); floorplan check (clock of
       each spare flop); ECO clock tree comparison
   * - SP3
     - A spare flop joins a scan chain or shifts unknown data into one, so the
       chains lose their balance or their pattern.
     - moderate
     - Spare flops stay off the chains, with their scan inputs tied low.
     - ``make scan-shift`` on both final netlists
   * - SP4
     - A metal-only fix adds, moves or resizes a cell (fill, taps or antenna
       diodes included), so the base masks change.
     - serious
     - The metal-only stage compares every instance after routing and stops
       on any difference, and adds no antenna diode.
     - metal-only case runs on both revisions, judged with ``base_layers``
       frozen
   * - RV1
     - The patch for the version byte also flips bit 8 or 9 of another
       register's read, since both bits come from one read multiplexer.
     - serious
     - The patch gates both bits with the existing decode of an access to
       0x00 alone.
     - ``+test=revision`` and ``+test=regs`` on the RTL and in sign-off's
       gatesim on both patched netlists; ``make equiv-change`` with only the
       version byte of reads of 0x00 masked
   * - RV2
     - A write of 0 to the iteration limit stores 4, but a write of 1 to 7
       now stores something else, or the set decodes with the old limit.
     - moderate
     - Only the stored value of a write of 0 changes. Every value is read
       back, and a set opened after a write of 0 decodes up to 4 iterations.
     - ``+test=revision``; ``make equiv-change`` with writes of 0 held off
   * - RV3
     - ``enable`` falls with beats in the skid buffer, and a beat is lost or
       taken twice when ``rc_ready`` falls inside a set.
     - serious
     - ``rc_ready`` is a register whose skid buffer keeps room for the beat
       in flight. The pause only stops new beats, and the buffered ones are
       placed as usual.
     - ``+test=pause`` (words and status of a paused set equal those of the
       same set sent straight through); skid assertion in the aligner
   * - RV4
     - ``enable`` falls during the fill of a lost row, and the fill stops, or
       ``rc_ready`` rises when the fill ends although ``enable`` is 0.
     - moderate
     - The fill engine does not look at ``enable``, and ``rc_ready`` stays
       low after the fill while ``enable`` is 0.
     - ``+test=pause`` (it fails unless a pause fell in a fill); the bench's
       enable check in every run
   * - RV5
     - ``enable`` falls in the cycle a pass or a set closes, and the set is
       left open for ever, or the next pass's ``rc_first`` is dropped.
     - serious
     - Closing a pass or set does not depend on ``rc_ready``. A set that
       stays open waits for its next pass, and the beat with ``rc_first`` is
       accepted once ``enable`` is 1.
     - ``+test=pause`` (pauses at pass and set closes)
   * - RV6
     - ``enable`` rises again and the paused set restarts with another row,
       symbol count or pass, or its counters restart.
     - serious
     - The pause holds no state of its own. Row, count, pass and counters
       stay in their registers, which only accepted beats change.
     - ``+test=pause``; unit bench ``align`` (paused set completes unchanged)
   * - RV7
     - A short 0-1 pulse of ``enable`` is lost in the crossing, or ``enable``
       at 0 over a core reset leaves ``rc_ready`` high after it.
     - minor
     - The interface states that a pulse shorter than the crossing may not
       stall the link. After a core reset ``rc_ready`` rises only with a
       received configuration, whose ``enable`` is 0.
     - ``+test=pause`` (short pulses, core reset in a pause)
   * - RV8
     - The patch changes a cell, a base layer or the clock tree, or loads a
       net beyond its limits on the way to the spares.
     - serious
     - Two changes are pin moves on nets that reach the cells already, and
       five spares of the nearest group carry the rest. The buffer keeps the
       fanout of the read decode at 7.
     - sign-off frozen with ``base_layers`` against release 1.2 on both
       revisions; ``make mask-compare``; sign-off electrical and slack;
       sign-off equiv and rtl on the patched netlists
   * - 133-S1
     - A planned SRAM clock lead of 0.30 ns was oversized. With a register
       spread of 0.40 ns it sits on the 0.7 ns skew limit, and with a late
       launching counter the unshared clock path's derates leave the SRAM
       inputs about 5.9 ns, so an address path of 6.0 to 6.4 ns passed the
       plan and fails.
     - serious
     - The clock script builds a lead of 0.10 to 0.20 ns and none larger
       (flow/sram_lead.tcl); the skew budget is lead plus register spread
       within 0.7 ns; the input budget is 5.9 ns, with an address formed a
       cycle ahead where longer. No address needed it.
     - every SRAM's read and input paths and its lead at 7.5 ns, in run 023
       for release 1.3 and by ``make grade-timing`` on the 2.0 layouts
       (run 025); the clock report's skew on both 2.0 layouts
   * - 133-S2
     - Fusion already takes the 5 cycles from the read of the passes to the
       fused write, so a fusion stage added for timing makes 6.
     - serious
     - Fusion closes physically: each lane's transport registers and vote
       logic share a box in the spine (flow/fusion_lanes.tcl). The RTL is
       unchanged.
     - the read-to-write latency assertion of the fusion unit bench (CI
       ``unit``); the locked bench on the RTL and, as sign-off's gatesim, on
       both 2.0 netlists in all four configurations
   * - 133-S3
     - The data nets quoted from release 1.3 mixed drivers: a one-x cell is
       limited to 0.30 pF, so the 0.31 pF net is on a two-x buffer, and the
       one-x nets carry 0.13 to 0.22 pF.
     - minor
     - Figures re-quoted from release 1.3's timing on sign-off's parasitics
       (run 023). A transition limit of 0.6 ns in the constraints keeps
       one-x drivers on short nets.
     - run 023's slow-net table; sign-off's electrical check on both 2.0
       layouts, and the class report's count of nets above 0.6 ns
   * - 133-S4
     - The read stage's budget carried two buffers between each SRAM output
       and its capture register, against the rule that each output goes
       straight into a register within about 100 um.
     - minor
     - The buffers came from the router platform's copy of the 512x64
       Liberty, which writes the outputs' capacitance limit as about zero.
       The flow reads the kit's views, places the capture registers along
       the pin edge and keeps each straight net as built.
     - the SRAM table of run 023 (64 cells on each 512x64 output) and of the
       2.0 layouts (run 025); the read class of ``make grade-timing``
   * - A1
     - The named levers could not reach 54.0%. The base must lose about
       81,000 um2, release 1.3 stood at 54.3% without the 7.5 ns repair, and
       sharing ties saves about 11,000 um2, not 21,900.
     - serious
     - Every lever was sized on a layout before it was taken, against release
       2.0's table by class (scripts/area_classes.py). The layout levers
       together took 49,800 um2 off the base and 51,400 off the ECO, short of
       the 81,000 and 83,000 needed, so the C2 restore copy (384 registers)
       is removed as the structural cut, with its cycle cost derived and
       measured.
     - the lever table of run 026 with each size and the sum; the final
       figures of run 027 against it
   * - A2
     - A slower C2 sweep saves no flops, and removing the store or the copy
       makes a group take 55 to 71 cycles against about 72, with sweep
       cycles that the 2 cycles per corrected word do not cover.
     - serious
     - The cut removes the copy alone. Its cost is derived from the control
       (37 cycles a solved group, 5 more than the reads) and measured on a
       case with corrections in all 16 groups at an iteration limit of 4.
       One solver in place of two was also sized and measured, and refused,
       because it took such sets past 2,200 cycles.
     - bench case all_groups (``make bench-all-groups``): ITER_CYCLES at
       most 1,559 before the cut and 2,019 after, of 2,200 (run 026)
   * - A3
     - The floorplan check passed anything within 2 points of 54% and
       printed one decimal.
     - serious
     - The check prints the figure to four decimals and fails above 54.0%.
       A ``cell_area_um2`` goal of 1,250,862 um2 is in all four
       configurations.
     - release 2.0's base failing the floorplan check by 80,951 um2
       (``make check-floorplan-previous``); the goal in each sign-off run
       of run 027
   * - A4
     - A removal stage timed in ``func.sdc`` is blind to the mode pins, and
       the reset tree's worst path is timed only in shift.
     - serious
     - The removal stage (flow/recover.tcl) times the shift mode in a
       session of its own and the functional mode with ``scan_en`` and
       ``test_mode`` free, and keeps the mode, reset and tie nets out of
       reach. Its report lists what it left alone and why.
     - sign-off's electrical check and shift timing on the 2.1 layouts (run
       027); the stage's report reports/6_recover.rpt (run 026)
   * - A5
     - A hold target of +0.10 ns everywhere keeps the hold cells.
     - serious
     - Repairs aim at 0.05 ns and keep 0.04 ns, the stated margin, derived
       from the largest gap between the flow's timing and sign-off's. The
       SRAM inputs keep 0.10 ns through a hold uncertainty on their clock
       pins (flow/sram_hold.tcl).
     - hold by endpoint class at the fast corner and the hold cell count
       against 2.0 (``make repair-report``, runs 026 and 027)
   * - A6
     - The change-only proof of revision 1.3 compared the working RTL with
       release 1.2, so the first RTL change of 2.1 failed it.
     - minor
     - The proof compares the RTL of commit 43600f2 with that of 6517b23.
     - ``make equiv-change`` on the 2.1 RTL change, and CI on it (run 027)
   * - C2-1
     - The second sweep now restarts from the store. If the solver wrote the
       next group's solution before the restore, the sweep would correct
       with the wrong locator.
     - serious
     - The store goes from full to a loaded state at the lane load and is
       emptied only by the restore, and the solver starts only on an empty
       store.
     - the C2 unit bench (corrections against the generator's vectors, CI
       ``unit``); the locked bench's decode, limits and fusion runs and case
       all_groups; sign-off's gatesim on both 2.1 netlists
   * - C2-2
     - A group whose columns all fail or have zero syndromes ends at its root
       count. If it left the store loaded, C2 would stall.
     - serious
     - The restore comes at the end of every root count, settled or not, and
       empties the store.
     - the C2 unit bench's passes without writes (done within 56 cycles of
       the last read); case all_groups, set 3, whose second C2 pass corrects
       in 5 groups of 16
   * - C2-3
     - The wait for the restore moves the next C1 pass's first read, and with
       it the iteration count's window, by far more than the cycles added.
     - serious
     - The count is measured on the sets that correct in every group and on
       every locked run, and stays within 2,200.
     - ``make bench-all-groups`` (2,019 of 2,200); the locked bench's
       ITER_CYCLES bounds (fusion 1,967, decode 1,945, run 026)
   * - C2-4
     - A start or reset in the new loaded state must leave the store empty.
     - minor
     - Reset and ``start`` set the store empty from any state.
     - the locked bench's core_reset and xcheck runs; the four-state reset
       run of ``make tb-xcheck``
   * - C2-5
     - The 384 removed registers were on the scan chains, which are stitched
       by location and must stay whole.
     - minor
     - The chains are stitched again on the 2.1 netlist.
     - ``make scan-shift`` on both 2.1 netlists (run 027)
   * - D1
     - A set took a configuration written after its opening beat was
       accepted. The aligner copied the configuration when the beat left the
       skid buffer, and an opening beat waits there through the fusion of the
       set before it.
     - serious
     - Each skid entry holds the 12 configuration bits sampled with its beat,
       and the set takes the copy of its opening beat. Two opening beats that
       wait together keep a copy each.
     - the set_config unit bench (an opening beat that waits through a
       fusion, and a one-beat set with the next set's first beat, at 4 and 8
       lanes); the aligner unit bench's queued sets
   * - D2
     - A register reset reloaded the held configuration while the core could
       be copying it: the held register changed 3.9 ns before the core's
       copy edge, on a path bounded at 7.0 ns.
     - serious
     - After its own reset a sender keeps its request low and its held
       register unchanged for 3 ``clk_reg`` cycles (configuration) or 31
       ``clk_core`` cycles (status), longer than three cycles of the
       receiving clock, and loads only once the acknowledge has then been
       seen low.
     - the crossing unit bench: the case at 950 to 973.9 ns and 300 random
       resets of either side, failing on any load while the receiver may
       copy and on any copy less than 7.0 ns after a load
   * - D3
     - Sets that ended during a register reset took no sequence numbers,
       and after the reset the register side showed a status from before
       it, because a snapshot was numbered only when the crossing loaded it.
     - minor
     - Each snapshot is numbered as it is taken. A receiver copies only once
       it has seen the request low after its own reset. The older status is
       not resent while a snapshot is pending, and a snapshot that is lost
       before it was loaded stops its resend.
     - the status_sequence unit bench (sets A to E around a register reset,
       every expected value); the crossing unit bench's withdrawn snapshot
   * - D4
     - At 8 lanes an iteration took more than 1,100 cycles: C1 and C2 each
       fill the shared decode port for a whole pass, and a solved C2 group
       took at least 37 cycles since release 2.1.
     - serious
     - At 8 lanes C2 keeps its restore copy, and C1 of the next iteration
       waits for row 0 of C2's last group before it reads.
     - ``make bench-lanes8`` (the locked bench's workload run at 8 lanes on
       cases random_symbols and many_groups); ``make bench-all-groups`` at 4
       lanes
   * - D5
     - The hand-off ``func.sdc`` took the period of ``clk_core`` from
       ``CORE_PERIOD`` wherever that was set.
     - serious
     - The copy states its grade's period in place of the whole clock block
       and is refused when it would still read the environment.
     - ``make views-period`` on the four view folders; ``make
       views-period-cases``
   * - D6
     - At 8 lanes about one set in ten with many corrections counted 1,101 to
       1,108 cycles in an iteration. The next C1 pass opened its window at
       row 0 of C2's group 15 while that C2 pass still wrote corrections
       there, which were charged to the iteration before.
     - serious
     - At 8 lanes C1 reads its first word only once C2 has written its last,
       so each window holds the words of its own iteration alone.
     - ``make bench-lanes8`` on cases scattered_errors_1 to 8 (6 of the 8
       fail on release 2.2, largest 1,108; largest 1,087 on release 2.3)
   * - D7
     - A core reset just after a status transfer rose let the register side
       copy that status after the core had taken its first configuration,
       which still carried the older number. The next set took the number
       already shown for the set cut by the reset.
     - serious
     - Until its first snapshot after a core reset the core numbers from
       the configurations that arrive, so it follows the last number the
       register side has taken (with D10).
     - unit bench core_reset_sequence, 102 trials (fails on release 2.2 with
       sequence 46 shown for two sets)
   * - D8
     - The ECO revision's setup at 7.5 ns was +0.112 ns, below release 2.1's
       target of +0.15 ns. Every flow stage read the SDC before any
       parasitics, so its port budgets counted from a register 0.127 ns
       earlier than the routed tree's mean arrival, and the flow read the
       cd_ready paths 0.1 ns better than sign-off.
     - serious
     - Each stage reads the SDC again on its own wires. The ECO's repair
       goes on until the moved bus's paths reach 0.2 ns on extracted wires.
     - ``make grade-timing`` with the target of 0.15 ns in ``make
       release-checks`` (fails on release 2.2's ECO layout at +0.111 ns);
       sign-off's setup at 7.5 ns (run 029)
   * - D9
     - The SRAM clock lead stage moved an SRAM clock pin onto the net of a
       one-x inverter, where the placement's wires showed a lead in range.
       On extracted wires both SRAMs of pass store 3 trailed their capture
       registers by 0.3 ns (setup -0.051 ns).
     - serious
     - A one-x driver takes the four-x of its kind with an SRAM's pin, a pin
       with no net in range takes the nearest, and every lead is timed again
       after the last change.
     - the lead lines of the clock tree stage's log, and the SRAM table of
       ``make grade-timing`` (run 029)
   * - D10
     - A register reset after a core reset, before the first set after it
       ended, restarted the sequence numbers at 1. The register side sends
       configurations without a number until the core's held status
       arrives again, and the core counted from 0 on such a configuration.
       Where the held status was a set that the register side never took,
       no number came back at all.
     - serious
     - A configuration without a number leaves the core's count as it is.
       Once the register side has acknowledged the held status since the
       core reset, or a configuration names its number, the count is that
       number. The first set is 1 more than the last number the register
       side has taken, and 1 only when no number has reached the core since
       its reset.
     - unit bench run core_reset_register, 125 trials (55 fail on release
       2.3 at 4 and at 8 lanes, first 'next set 1, expected 11'), and the
       trials of core_reset_sequence with a register reset, which expect
       the number the register side held
