Markdorf-RFE specification
==========================

Markdorf-RFE is the retry engine of an enterprise tape drive controller. When a
sub data set fails, the drive reads it again up to four times. The engine
places each read (a pass) by its sync anchors, fuses the passes symbol by
symbol into one array with erasure flags, and corrects that array in place with
an iterated C1/C2 Reed-Solomon product-code decoder. The corrected user data
leaves on a valid/ready link to the buffer manager.

The block is one flat level, ``rfe``, in IHP SG13G2. It runs at 120 MHz from
``clk_core`` and has a register port in its own 50 MHz clock ``clk_reg``. It
holds twelve single-port SRAMs. The requirements estimate about 31,000
standard cells. The planned size, corrected after trial synthesis, is the count
measured at 4 lanes (see Lanes). The engine is built once at full size.

This document is the plan of record. The port and register tables, the link
handshakes and the outcome of colliding requests are in the interface
specification. Figures in this document are targets unless a run is named.

This is revision 1.3. It changes three points of release 1.2 in the metal and
via layers alone: the ID version reads 0x02, a write of 0 to the iteration
limit stores 4, and ``enable`` at 0 stalls the read channel inside an open set
too. Section Revision 1.3 gives the reasons and how the change is built.

Set format
----------

A sub data set (a set) is 32 rows of 128 symbols of 8 bits, 4,096 symbols in
all. Every store of the block holds one set as 512 words of 8 symbols. Row ``r``,
column ``c`` is kept at word address ``16r + c/8`` (integer division), lane
``l = c mod 8``. A lane holds symbol bits ``[8l+7:8l]`` of a 64-bit word and
4-bit fields ``[4l+3:4l]`` of a 32-bit word.

Both codes use GF(256) with the field polynomial
p(x) = x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and primitive element alpha = 0x02.

* C1 is RS(128,120) on each row. Columns 120 to 127 are parity. Column ``c``
  is the coefficient of x^(127-c), so the first symbol in stream order is the
  highest-degree coefficient, and column ``c`` has the error locator
  alpha^(127-c).
* C2 is RS(32,26) on each column. Rows 26 to 31 are parity. Row ``r`` is the
  coefficient of x^(31-r) and has the locator alpha^(31-r).
* The generator of C1 has the roots alpha^0 to alpha^7 and that of C2 the
  roots alpha^0 to alpha^5. Syndrome ``S_i`` of a codeword is its value at
  alpha^i.

User data is rows 0 to 25, columns 0 to 119 (390 words). Only user data is
sent on the output link.

Lanes
-----

``LANES`` is the number of symbols that fusion and the C1 syndrome units
process per cycle. Only 4 and 8 are legal, because a 64-bit word must hold a
whole number of lane groups. Cycle counts scale by ``8/LANES``, and the
throughput limits are stated at the 8-lane scale. The ID register reports
``LANES``.

``LANES`` is 4. Trial synthesis counted 73,883 cells at 8 lanes and 68,525 at
4, against the estimate of about 31,000, and 4 is the legal value nearest the
estimate. On the frozen RTL the counts are given in the table below (runs/,
lane count record). The difference from the estimate is the two decoders,
about 53,000 cells at either count, whose structure this specification fixes
(two C2 key-equation solvers, 8 Forney units, a C1 solver for up to 8
erasures). The design is neither padded nor cut to meet the estimate, and the
estimate is not a limit.

============================== ====================
size                           cells
============================== ====================
estimate (requirements)        about 31,000
planned, measured at 4 lanes   69,636 synthesized
============================== ====================

At 4 lanes fusion reads every pass-store address twice and fuses one half-word
per cycle, so a set fuses in 1,024 cycles. C1 reads a row in 32 cycles. C2
keeps its 8-column groups, so an iteration takes about 1,600 cycles, about 800
at the 8-lane scale.

Read channel and passes
-----------------------

The read channel sends one beat per cycle at most. A beat carries 8 symbols
(``rc_data``, lane 0 first in stream order), 8 reliabilities of 4 bits
(``rc_rel``), 8 anchor marks (``rc_anchor``), the pass index ``rc_pass`` and
the framing marks ``rc_first``, ``rc_last`` and ``rc_final``. A beat is
accepted in a cycle in which ``rc_valid`` and ``rc_ready`` are both high.

Framing
~~~~~~~

* A pass begins with an accepted beat that carries ``rc_first``. Its lane 0 is
  row 0, column 0, and ``rc_pass`` of that beat names the pass. ``rc_pass`` is
  taken from the first beat only.
* A pass ends with the beat that carries ``rc_last``. A beat with both
  ``rc_first`` and ``rc_last`` is a pass of one beat.
* A beat with ``rc_first`` while a pass is open first ends the open pass, as if
  the previous beat had carried ``rc_last`` without ``rc_final``.
* A set opens with the first pass after the previous set closed (or after a
  core reset). It closes at the end of a pass whose last beat carries both
  ``rc_last`` and ``rc_final``. ``rc_final`` without ``rc_last`` has no effect.
* Beats while no pass is open (after a core reset, or between passes, before
  the next ``rc_first``) are accepted and dropped. They are counted nowhere.
* A pass whose index is already stored in the open set overwrites that pass.
  Its counters restart at zero.
* The pass mask of a set is the set of pass indices that began in it.

Configuration of a set
~~~~~~~~~~~~~~~~~~~~~~

The block captures its current configuration (confidence threshold, split
margin and iteration limit) when the beat that opens a set is accepted. The set
is fused and decoded with that copy, whatever is written later. A change of
configuration therefore applies to the next set to open.

Each entry of the skid buffer holds the configuration beside its beat, sampled
as the beat leaves the link register in the cycle after acceptance. An opening
beat that waits in the skid buffer while the set before it is fused, or while
both banks are busy, therefore opens its set with the configuration of its own
acceptance. Two opening beats can wait together (a one-beat set followed by the
next set's first beat), and each keeps its own copy.

Flow control
~~~~~~~~~~~~

``rc_ready`` comes from a register, and a two-entry skid buffer stands behind
it, so a beat presented in the cycle that ``rc_ready`` falls is still taken.
``rc_ready`` is low:

* during a core reset, and after it until the core holds a configuration
  received from the register side,
* while the aligner writes fill words,
* from the close of a set until fusion has read that set from the pass stores,
* while the ``enable`` bit is 0, inside an open set too (revision 1.3; up to
  release 1.2 only while no set was open).

A set in flight pauses while ``enable`` is 0. The aligner keeps its row,
symbol count, pass and counters, places the beats already in the skid buffer,
and finishes a fill that has started. It goes on with the next beat once
``enable`` is 1 again. A set that has closed is fused and decoded as usual.
The pause lets the drive stall the read link at once, without ending a pass.
The interface specification, section Requests that meet, gives the outcome
where ``enable`` changes next to a fill or the close of a pass or set.

Anchor aligner
--------------

The aligner places each pass into its own pass store, so that a slip of the
symbol count stays inside the row where it happened. It works on the symbols
of a pass in stream order. For each pass it keeps a row index ``row``, a count
``count`` of symbols placed in the current row, and whether the current row was
started by an anchor. Row 0 counts as started by an anchor.

Anchors
~~~~~~~

``rc_anchor[l]`` marks lane ``l`` as the first symbol of a C1 codeword. Only
the lowest set bit of a beat is honoured. Every other set bit of the beat is an
ignored anchor. An anchor on lane 0 of the beat that begins the pass is the
start of row 0. For an honoured anchor on any other symbol the aligner applies
the first rule that fits:

#. ``count`` is 64 or more. The current row ends and the anchor's symbol starts
   the next row, which is started by an anchor.
#. ``count`` is below 64, the current row was started by count, and an anchor
   was ignored in the row before it at exactly the column ``count``. That
   earlier anchor was real and symbols had been lost before it, so the data
   from it onward was placed one row too early. Every position from the
   ignored anchor's column to the end of its row, and every position of the
   current row, is filled. The anchor's symbol then starts the row after the
   current row, which is started by an anchor.
#. ``count`` is below 64 and the current row was started by count. Symbols
   were inserted. The current row restarts at column 0 with the anchor's
   symbol, and it is now started by an anchor.
#. ``count`` is below 64 and the current row was started by an anchor. The
   anchor is spurious and is ignored. The aligner remembers its column (only
   the latest one of each row) for rule 2. Only anchors ignored by this rule
   are remembered. The extra set bits of a beat are not.

When ``count`` reaches 128 without an anchor, the next symbol starts the next
row by count, so a lost anchor costs nothing. An anchor that falls on the
first symbol of a row started by count (``count`` = 0) takes rule 3 and only
marks the row as started by an anchor.

A spurious anchor at a count of 64 or more can't be told from a real one. It
moves the rest of its pass one row late, and the pass's last row is dropped.
Fusion outvotes such a pass when the other passes hold the rows.

Rule 2 is the fix for a row that lost more than 64 symbols. Without it, the
next anchor falls below 64 in a row started by an anchor, is taken as spurious,
and every later row of the pass lands one row early with full reliability.

Placement and fill
~~~~~~~~~~~~~~~~~~

* A symbol is placed at (``row``, ``count``) with its reliability, and
  ``count`` then rises by one.
* Symbols for row 32 and later are dropped.
* When a row ends before column 128, its positions from ``count`` to 127 are
  filled. When a pass ends, the rest of its current row and every later row up
  to row 31 are filled.
* A filled position holds symbol 0 with reliability 0. Fill is written one word
  per cycle and stalls ``rc_ready``.

Counters
~~~~~~~~

For each pass of the set the aligner counts, with saturation at 65,535:

* ignored anchors (rule 4, and every extra set bit of a beat),
* dropped symbols (rows 32 and later),
* filled symbols (every position written with fill, rule 2's refills
  included).

Pass stores
-----------

Each pass index has one store, ``u_pass0`` to ``u_pass3``, of one 512x64 SRAM
for symbols and one 512x32 SRAM for reliabilities. The aligner writes whole
words. A read capture register sits beside each macro's outputs. Each store
has its own clock gate. A core reset clears the pass mask, so that no pass of
an earlier set takes part in fusion.

Fusion
------

Fusion reads the 512 words of a closed set from all four pass stores at once,
one address every two cycles at 4 lanes (one half-word per cycle), and writes
the fused half-word into the decode bank that holds the fill role under a lane
group's bit mask. For each symbol position the passes of the
set's pass mask whose reliability ``rel_p`` is not zero are the voters, so
filled and lost symbols take no part. Let ``N`` be the number of voters, and
for each value ``v`` held by a voter let ``n(v)`` be the number of voters that
hold it and ``sum(v)`` the sum of their reliabilities.

* With no voter (``N`` = 0) the fused symbol is 0, its confidence is 0, and it
  is flagged.
* If a value has ``2 n(v) > N``, it wins (majority).
* Otherwise the value of the voter with the highest reliability wins. A tie
  goes to the lower pass index.
* ``best`` is ``sum`` of the winner. ``other`` is the largest ``sum(v)`` over
  the other values held by voters, or 0 if there is none.
* ``margin`` is ``best - other``, clamped at 0. It lies between 0 and 60.
* The confidence is ``min(7, margin / 4)`` (integer division), 3 bits.
* The erasure flag is set when ``N`` = 0, when the confidence is below the
  set's confidence threshold, or when ``other`` is not zero and
  ``best <= other + split margin``.

The map word of a decode bank keeps ``{flag, confidence[2:0]}`` of lane ``l``
in bits ``[4l+3:4l]``.

From the read of the pass stores to the write of the decode bank, fusion takes
5 cycles:

===== ===========================================================
edge  stage
===== ===========================================================
0     the eight pass macros sample the read address
1     read data captured beside each macro
2     384 bits registered at the fusion inputs in the spine
3     pairwise compares, agreement counts and reliability sums
4     winner, confidence and flag; write data registered
5     decode bank macros sample the write
===== ===========================================================

The fusion cycle count of a set is the number of cycles from its first
pass-store read to its last, both included (1,024 at 4 lanes, 512 at the
8-lane scale).

Decode banks
------------

The decode array is double-buffered in ``u_bank0`` and ``u_bank1``. Each bank
holds one 512x64 SRAM of fused symbols and one 512x32 SRAM of map words. A
bank has one of four roles at a time, in this order: fill (fusion writes it),
decode (C1 and C2 read and correct it), output (the output stage reads it), and
free. Fusion of set n+1 can therefore run while set n decodes or leaves. The
banks' write masks are set by lane group. The map is written by fusion only.
Symbol reads return data two cycles after the address is presented, and map
reads three cycles after, through one more register stage on the way to the
C1 decoder.

Decoding
--------

Decoding iterates a C1 pass over the 32 rows and a C2 pass over the 128
columns, up to the set's iteration limit (1 to 4). Each correction is a
read-modify-write of one symbol word, and all corrections to one word within a
pass are merged into one write.

C1 pass
~~~~~~~

* The erasures of a row are its flagged symbols in the first iteration. In
  later iterations they are its flagged symbols in the columns that the
  previous C2 pass left failed.
* A row with more than 8 erasures is not decoded and counts as failed.
* Otherwise the row is decoded with errors and erasures. With ``f`` erasures
  it is corrected when a codeword of C1 differs from it in ``e`` non-erased
  positions with ``2e + f <= 8``. That codeword is unique, and the row is
  replaced by it. If no such codeword exists, the row fails and is left
  unchanged.
* A decoder computes a locator and finds its roots by a search over the 128
  columns. A row's corrections are written only after the search over the
  whole row has found exactly as many roots as the locator's degree, all in
  columns 0 to 127, so a row that fails is never changed.
* In terms of the decoder, a row with ``f`` erasures is corrected when the
  error locator found by the key equation has a degree ``d`` equal to its
  register length, with ``2d + f <= 8``, and exactly ``d`` distinct roots, all
  in non-erased columns 0 to 127. Any other outcome is a failure. This is the
  same as the codeword rule above. The test on the register length is needed,
  because a locator of lower degree can pass the root count while the result
  is not a codeword.
* A row has zero syndrome when all eight syndromes of the row as read are zero.
* A word is written only when it has at least one non-zero correction. The
  count of words written by a pass counts exactly these writes.

C2 pass
~~~~~~~

* The erasures of every column are the rows that failed in the C1 pass of the
  same iteration, if there are at most 6 of them. With more, C2 decodes errors
  only.
* A column is corrected when a codeword of C2 differs from it in ``e``
  non-erased positions with ``2e + f <= 6``. Otherwise it fails and is left
  unchanged. The decoder's test is as for C1, with ``2d + f <= 6`` and roots
  in non-erased rows 0 to 31.
* C2 works on groups of 8 columns (one word column, ``g`` = 0 to 15). For each
  group it reads the 32 rows, solves the 8 columns, and then sweeps the 32
  rows, so that the corrections of one row in all 8 columns leave as one
  merged write. Corrections are written only after a first sweep of all 32
  rows (three rows a cycle) has confirmed each column's root count. A failed
  column is never changed. A group with nothing to write skips the second
  sweep.
* Each column's solution waits in a store for the sweeps. At 4 lanes the
  second sweep restarts from the stored locator, so the store keeps a group's
  solution until its first sweep ends, and the next group is solved after
  that (release 2.1). At 8 lanes each lane keeps a copy of its locator terms
  from the load, so the store is free from then on and a solved group takes
  its 32 reads.
* A column's failure is known once its group's first sweep ends. The failed
  columns of the latest C2 pass are kept for the next C1 pass and for the
  status of the output.

Iteration control
~~~~~~~~~~~~~~~~~

* A C1 pass is clean when every row had zero syndrome, no row failed, and the
  previous C2 pass (if any) left no failed column.
* A C2 pass is clean when every column had zero syndrome and none failed.
* Decoding stops after a clean pass, or after the C2 pass of the iteration
  that reaches the limit.
* The iteration count of a set is the number of C1 passes that ran.

Word interlocks
~~~~~~~~~~~~~~~

A pass may start reading before the previous pass has finished, but a read
waits for the words it needs.

* C2 reads row ``r`` of any group only once C1 has written (or left unchanged)
  row ``r`` in the same iteration.
* In iterations 2 to 4, C1 reads word (``r``, ``g``) only once the previous C2
  pass has written (or left unchanged) row ``r`` of group ``g``. At 8 lanes it
  reads no word until the previous C2 pass has written its last word, so that
  the next C1 pass opens its iteration window neither in a gap of the C2 reads
  nor while that pass still writes corrections.
* A pass starts only once the pass before it is known to be unclean (the
  first row or column with a non-zero syndrome or a failure shows it), and
  never beyond the iteration limit.

Unresolved symbols
~~~~~~~~~~~~~~~~~~

A symbol is reported unresolved on ``cd_status`` when its column failed in the
latest C2 pass of its set, whatever its row's result. A zero-syndrome C1 pass
is not clean while such columns remain. If decoding stopped after a clean C1
pass in the first iteration, no symbol is unresolved.

Cycle budget
~~~~~~~~~~~~

=============================================== ============== =============
part of one iteration                           4 lanes        8 lanes
=============================================== ============== =============
C1 reads, 32 rows x 16 words                    1,024          512
C1 to C2 wait (row 31 through solve and search) about 4        about 4
C2 reads, 16 groups x 32 rows                   512 to 592     512 to 514
C2 to C1 wait (group 15 through the sweeps)     about 45       about 41
start and control                               at most 16     at most 16
total, before 2 cycles per corrected word       about 1,600    about 1,075
=============================================== ============== =============

C2 keeps its 8-column groups at 4 lanes, so only the C1 reads double. At 4
lanes a group whose columns need solving takes at least 37 cycles (release
2.1), because its solve waits for the first sweep of the group before. A
group with 3 or more corrected words was already that long, and a group with
zero syndromes is not solved. The next C1 pass may read its first word in a
gap of the C2 reads, which opens its window early, so sets with corrections
in all 16 groups count up to 2,148 of the 2,200 cycles allowed (cases
all_groups and many_groups).

At 8 lanes C1 and C2 each fill the decode port for a whole pass, which leaves
76 cycles of the 1,100 for every wait. C2 therefore keeps its restore copy,
so that a solved group takes its 32 reads, and the next C1 pass reads its
first word only once C2 has written its last. Every window then holds one C1
pass and one C2 pass with all their corrections, and group 15's solve, root
count and sweeps, and no word of another iteration. The largest window of
each of the bench's runs and cases counts 1,030 to 1,087 cycles (``make
bench-lanes8``, with 64 sets of scattered errors in cases scattered_errors_1
to 8).

The iteration cycle count of an iteration runs from the first read of its C1
pass to the first read of the next C1 pass, or to the last write of the set's
decoding for the last iteration. It is taken less two cycles for each word
written by C1 or C2 in that iteration. The requirement is at most 1,100 at
the 8-lane scale, which is 2,200 at 4 lanes. The sign-off goal scales the
measured count by ``LANES/8``.

Output
------

When decoding of a set ends, its bank takes the output role. The output stage
reads the 390 user words in order (row 0 to 25, word 0 to 14 of each row) and
sends each on ``cd_data`` with its unresolved flags on ``cd_status`` (bit
``l`` for lane ``l``). The bank is free once all 390 words have been read from
it. ``cd_ready`` drives the load enables of the output and skid registers
through one gate, because a sender must see the ready of the same cycle. No
path runs from an input port to an output port.

Configuration and status
------------------------

The register file lives in ``clk_reg`` and holds the configuration (enable,
confidence threshold, split margin, iteration limit) and the status of the
latest set.

Status is one snapshot, taken when the decoding of a set ends. It contains the
pass mask, iteration count, whether decoding stopped on a clean pass, rows
failed in the last C1 pass, columns failed in the last C2 pass, words written
by C1 and by C2 over all iterations, the fusion cycle count, the decoding cycle
count, the largest iteration cycle count, and the three aligner counters of
each pass. Each snapshot takes the next sequence number as it is taken (8
bits, the first set after reset is 1), and every status register carries it,
so software can detect a read that spans two sets, and a gap in the numbers
shows sets whose status was lost.

The snapshot is complete 21 cycles after decoding ends, once the failed rows
and columns are counted. The set's first word leaves, and the next set starts
to decode, only after the register side has acknowledged the transfer that
carries the snapshot, or 64 cycles after the snapshot is complete if it has
not (a register domain held in reset). A core reset after a set's first word
has left therefore loses that set's status only in one case: the transfer was
the first one after a register reset, which the register side acknowledges
without copying (section Crossings), and the core is reset before the status
is sent again.

Crossings
~~~~~~~~~

Configuration crosses from ``clk_reg`` to ``clk_core``, and status from
``clk_core`` to ``clk_reg``, in held registers qualified by a four-phase
request/acknowledge through two-flop synchronizers.

* The sending side loads its held register only while its request is low and
  the synchronized acknowledge is low. It then raises the request. The
  receiving side copies the held register when it sees the synchronized request
  high, then raises its acknowledge. The request falls when the acknowledge is
  seen, and the acknowledge falls when the request is seen low.
* Each side sends again as soon as a transfer ends, so configuration and
  status are resent continuously. A reset of either side therefore needs no
  extra handshake, and a short reset can't be missed.
* The held registers are not reset. Only the handshake controls are reset, to
  idle. After a reset of the sending side its request stays low and its held
  register unchanged for longer than three cycles of the receiving clock (3
  ``clk_reg`` cycles for configuration, 31 ``clk_core`` cycles for status),
  and the held register is reloaded only once the acknowledge has then been
  seen low. A reset of one side therefore can't change data that the other
  side may be sampling.
* These counts rest on the periods of section Clocks and modes. The status
  count holds while ``clk_reg`` runs faster than about 13 MHz with ``clk_core``
  at 133 MHz, and the configuration count while ``clk_core`` runs faster than
  ``clk_reg``.
* After a reset of the receiving side, a request that is already high is
  acknowledged but not copied, because it may carry data loaded before the
  reset. Copies start once the request has been seen low. The sending side
  still counts that transfer as delivered.

Resets
~~~~~~

Each domain has its own reset synchronizer, asserted asynchronously and
released on its clock, and bypassed when ``test_mode`` is 1. No port accepts a
transfer while the logic behind it is in reset.

* A core reset alone clears the pass mask, the set in progress, the bank roles
  and the decoders. ``rc_ready`` and ``cd_valid`` are held low, and beats are
  dropped until the next ``rc_first``. The next set holds only passes that
  arrive after the reset, and its status shows them. The core's copy of the
  configuration returns to the defaults and is not used. ``rc_ready`` stays low
  until a configuration sent after the reset has arrived from the register
  side. The register file is untouched.
* After a core reset, until the first set after the reset ends, the core
  numbers sets from the sequence number that the register side reports with
  each configuration. A configuration that reports no number, as after a
  register reset, leaves the core's count as it is; the count starts at 0
  and stays there only while no number has reached the core. The register
  side can still copy a status transfer that it had sampled before the core
  reset, also after the core has taken its first configuration. Once the
  core sees the register side acknowledge a transfer of its held status
  since the reset, or a configuration report that status's number, its count
  is that number, later reports are not followed, and the core sends its
  held status again. The first set after a core reset is therefore 1 more
  than the last number the register side has taken, also when a register
  reset follows, and 1 only when no number has reached the core since its
  reset, as after power-up or a reset of both domains at once. A register
  reset that comes before the core has taken its first configuration after
  a core reset leaves no number for the core, as a reset of both domains at
  once does.
* A register reset alone returns the configuration to its defaults and clears
  the status registers, which read 0 until the core's latest snapshot arrives.
  No snapshot older than the core's latest is shown again. The core takes the
  defaults for the next set that opens. A set in flight keeps the
  configuration it captured.
* Sets that end while the register side is held in reset take their sequence
  numbers as usual. A set's status is lost when the next set starts to decode
  before the register side has left the reset, so only the latest set's status
  can arrive after it. When that one is lost too, the status registers read 0
  until the next set ends.

Clocks and modes
----------------

============ ============ ==========================================
clock        period       use
============ ============ ==========================================
``clk_core`` 8.333 ns     every unit but the register file; 7.5 ns in
                          the 133 MHz grade (section Speed grade at
                          133 MHz)
``clk_reg``  20 ns        register port, asynchronous to clk_core
============ ============ ==========================================

In the ``shift`` mode both clocks run at 40 ns from the tester, with
``test_mode`` and ``scan_en`` at 1. In ``func`` both are 0. Full scan uses
eight chains. Chain 0 holds the ``clk_reg`` domain and chains 1 to 7 split
``clk_core`` by placement, so no chain mixes clocks. No chain ends on the first
stage of a synchronizer. The scan pins form one ordered group on the south
edge at the east end of the pass cluster: ``test_mode``, ``scan_en``, then
``scan_in[k]`` beside ``scan_out[k]`` for k = 0 to 7, west to east. Chain k
runs up the west half of its strip and down the east half, so both of its
ends lie in the strip's bottom band.

Clock gates
-----------

Every clock gate is an ``sg13g2_slgcp_1`` behind the ``rfe_clock_gate``
wrapper, with ``scan_en`` as its test enable, so that every register shifts in
the ``shift`` mode. There are 42. One serves each pass store, each decode bank
and the C1 datapath, and one the last correction stages of the C2 lanes. The
other 34 gate register banks that load under one enable, so that no register
of a bank is clocked on a cycle in which it keeps its value:

===============================  ======  ==========================================
bank                             gates   enable
===============================  ======  ==========================================
C2 syndrome sums, held sums      2       accumulate, and its last word
C2 solvers, lane load, sweep     3       solver load or step, lane load, sweep step
C2 merge words                   1       capture or merge
C2 lane solution stores          8       store write of the lane
C2 failed columns                1       start or roots done
aligner skid entries             2       load of the entry
aligner ignored-anchor memory    1       an ignored anchor is placed
aligner pass counters            4       clear, or a non-zero increment
iteration record and snapshot    2       fill done, decode start
iteration result fields          1       decode start, stop, count, C1 or C2 end
unresolved columns               1       output start
failed-row and column copies     2       view open and the copy differs
output skid entries              3       a word arrives for the entry
status and configuration holds   3       request and acknowledge both low
===============================  ======  ==========================================

Each enable is the load condition of its bank, from registers through shallow
logic, so it settles long before the gate's latch closes at the rising edge.
The synchronizers, the request and acknowledge registers of the handshakes and
the reset synchronizers stay on free clocks. Two of the holds are in
``clk_reg`` (configuration and the register side's status copy), the rest in
``clk_core``. Together the gates clock 7,639 of the 9,210 registers (8,023 of 9,594 until
release 2.0).

Timing budgets
--------------

* Period 8.333 ns (7.5 ns in the 133 MHz grade), setup uncertainty 0.25 ns,
  hold 0.05 ns, 5% derate early and late on cells and nets. Setup at the slow corner (1.08 V, 125 C), hold at
  the fast and slow corners.
* Port budgets (base): ``rc_*`` and ``cd_*`` 3.3 ns in and out, ``reg_*``
  9 ns, ``scan_*`` 10 ns at the 40 ns shift clock. The final budgets for the
  ECO are ``rc_*`` 4.2 ns and ``cd_*`` 4.0 ns, and the base already closes the
  ``rc_*`` inputs at 4.2 ns.
* Every output is driven from a register, and every data input goes straight
  into a register, except ``cd_ready`` (above). Clock, reset, ``test_mode``
  and ``scan_en`` are not registered.
* An SRAM read is the tightest stage. Clock-to-output is up to 7.07 ns with
  derate, which leaves 0.67 ns at 8.333 ns with 0.25 ns of uncertainty and
  0.34 ns of setup. Each macro output therefore goes straight into a capture
  register within about 100 um of its pins.
* The C1 key-equation solver completes one iteration a cycle. Its GF(256)
  multiply-and-sum loop is never split across cycles.
* Insertion delay is at most 3.0 ns and skew at most 0.7 ns. We budget 2.7 ns
  and 0.5 ns.

Floorplan
---------

The outline is a rectangle of about 1.5:1 at 54% utilization, counted as
standard cells plus macros over the core area. It was fixed at the 4-lane RTL freeze
from the measured area: 1,246,663 um2 of standard cells (with their scan
twins and 4% for repair buffers) and 1,378,934 um2 of macros give 4,862,217
um2 of core at 54%, or 2,700.6 x 1,800.4 um at 1.5:1. Rounded up to the site
grid, the core is 2,700.96 x 1,803.06 um (5,627 sites by 477 rows) and the
die 2,710.56 x 1,810.62 um (4,907,794 um2). The frozen netlist (commit c7cd810)
fills 53.9% of this core with 1,244,604 um2 of standard cells. The macros and their placement
follow the data flow:

* The twelve macros are six ``RM_IHPSG13_1P_512x64_c2_bm_bist``
  (784.48 x 191.34 um) and six ``RM_IHPSG13_1P_512x32_c2_bm_bist``
  (416.64 x 191.34 um), 1.379 mm2 together. They are never rotated, because
  their Metal4 supply pins must be crossed by Metal5 stripes. Halos are 10 um,
  shared between neighbours, with none on pin edges.
* A west strip of about 80 um holds the ``rc_*`` pins level with channels A and
  B, the link registers and the aligner.
* The pass cluster (1,231 um wide) has four rows of one symbol and one
  reliability macro. Rows 0 and 1 face channel A, rows 2 and 3 face channel B,
  and rows 1 and 2 stand back to back 20 um apart. The 140 um channels hold the
  write distribution and the read capture registers.
* A spine of about 190 um carries the transport registers, fusion and the clock
  trunk.
* The decode cluster (863 um) has D0 sym and D1 sym facing channel E (C1,
  correction, bank muxes), and the map row back to back with D1 sym, facing
  north toward C2 and the output stage.
* The north band holds C2 and, in the north-east corner, the output stage with
  the ``cd_*`` pins at the east end of the north edge. The top 640 um of the
  east edge (y 1,166.84 to 1,806.84 um on the 4-lane outline) is kept free
  for the moved ``cd_*`` pins of the ECO.
* The south band holds the register file, the crossings, the reset
  synchronizers, and the clock, reset, register and scan pins.
* Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 stripes over
  the macros and TopMetal1 stripes, which are also the block's supply pins.
  TopMetal2 is left to the top.
* Static IR drop is at most 3% of the supply per rail. We budget 32 mV, 3% of
  the slow corner's 1.08 V.

Spare cells
~~~~~~~~~~~

The base layers carry spare groups, so that a fix found after the base masks
are made can be done in the metal and via layers alone. A small fix in any
unit needs a gate or two in a control path, an inverted or re-timed bit, or a
changed constant. Each group therefore holds one cell of each common function
and two flip-flops:

==================== ===== ==================================================
cell                 count use in a fix
==================== ===== ==================================================
``sg13g2_nand2_1``   1     gate in a control path
``sg13g2_nor2_1``    1     gate in a control path
``sg13g2_inv_2``     2     inverted bit, or an inverter pair as a delay
``sg13g2_buf_2``     1     split or delayed net
``sg13g2_and2_1``    1     qualified enable
``sg13g2_or2_1``     1     extra set or clear term
``sg13g2_xor2_1``    1     conditional inversion, parity
``sg13g2_xnor2_1``   1     compare
``sg13g2_mux2_1``    1     select, or a hold path ahead of a spare flop
``sg13g2_a21oi_1``   1     two-level term
``sg13g2_o21ai_1``   1     two-level term
``sg13g2_sdfrbpq_1`` 2     re-timed bit on ``clk_core``
``sg13g2_tiehi``     1     reset pins and six gate inputs
``sg13g2_tielo``     3     every other input
==================== ===== ==================================================

* A group has 18 cells and 278 um2 of area. Every input is tied to one of
  the group's own tie cells, at most 8 a cell (the Liberty fanout limit), and
  every output is open. A changed constant is a pin moved from one tie net to
  the other.
* The groups stand on a regular grid of 260 um by 180 um, whose first point
  lies 30 um and 90 um from the core's corner. Its rows run through the south
  band, channel A (630 um), channel E (810 um), channel B (1,170 um) and the
  north band, and the spine and the west strip get a group at every row. A
  grid point on a macro or its halo moves up to 30 um sideways, or is dropped.
  That gives 87 groups. The cell mix sets the group's size and the count sets
  the pitch. At 260 um the groups take about 2% of the standard cells and
  leave every row position within about 160 um of a group. A 220 um pitch
  would bring that to 145 um, for 2.4% of the cells.
* The four groups of the bottom row under the register file (x 252 to
  1,143 um) hold two more flops on ``clk_reg``, for a fix on the register
  port side, and a fourth low tie cell.
* No group holds a spare clock gate. A gate that a fix starts to use hangs a
  new branch on a tree that was balanced without it, in a fix that may not
  move a clock buffer. An enable is made instead with the group's
  multiplexer ahead of a spare flop.
* Spares are inserted after the first global placement and the scan stitch,
  and legalized while every other cell is held. They are then locked in
  place and marked dont_touch, so no repair step can use, resize or remove
  one. The tree builder cannot connect a dont_touch flop, so the spare flops
  are released just before the clock tree is built and held again after it.
  They are sinks of their clock's tree in the base, and a fix that uses one
  changes no clock buffer, gate or sink assignment.
* Spare flops stay out of the scan chains, with their scan inputs tied low.
  On a chain a spare flop would be a shift path that hold repair buffers, and
  a fix would have to keep the chain whole. A fix that uses a spare flop
  therefore adds a register that is not scanned, and its record must say so.

ECO
---

The ECO moves the ``cd_*`` bus (74 pins) from the north edge to the upper east
edge in a pin order written at its start, and tightens ``rc_*`` to 4.2 ns and
``cd_*`` to 4.0 ns. The logic is unchanged and proved equivalent to the frozen
RTL. The clock buffers, clock gates, sink assignments, SRAMs and outline stay
as placed, and at most 4% of the standard cells are added or moved. The
``cd_*`` registers may move, on their own leaf buffers.

The pin order, pitch, layer and span are given in the Markdorf-RFE
integration notes (section Corrected-data pins, ECO). The ECO starts from the
base's final routed database and works in three stages, each of which saves
its database:

* Pins: the 74 pins move to the east edge, and each ``cd_*`` port buffer moves
  to the row level with its pin. Every other cell is locked while the buffers
  are legalized, and only the nets of the moved buffers are routed again.
* Repair: on extracted wires, slew, capacitance, setup and hold are repaired
  as in the base, with unchanged cells locked and the clock tree out of reach,
  for as long as a miss remains (three rounds at most).
* Final: placement, supply and antenna checks, then the final database, DEF,
  netlist and SPEF. The GDS is merged as for the base.

Disturbance
~~~~~~~~~~~

We count the standard cells that have a logic function: gates, buffers,
inverters, flip-flops, clock gates and tie cells. Fill cells, antenna diodes
and the SRAMs are not counted, because fill is placed afresh after every
change and neither fill nor a diode takes part in the logic. A counted cell is
disturbed when the ECO adds it, removes it, moves it (location or
orientation) or gives it another master, all by instance name against the
base's final layout. A cell that is both moved and resized counts twice. The
disturbed cells must be at most 4% of the base's counted cells.

Metal-only ECO
--------------

A metal-only ECO connects spare cells of the base layers into the design by
changing metal and vias alone, on the routed final database of either
revision. Its patch has one change a line, and ``#`` starts a comment:

============================ ==================================================
line                         meaning
============================ ==================================================
``connect SPARE/PIN NET``    a pin of an unused spare leaves its tie net and
                             joins NET
``move CELL/PIN NET``        a pin of a cell outside the spare groups leaves
                             its net and joins NET
============================ ==================================================

A NET that does not exist is created. A spare is in use once any input other
than CLK is off its group's tie nets, or an output has a net. The stage
refuses the whole patch, before any change, when a ``connect`` names a cell
that is not a spare, a spare is already in use, a pin is named twice, a line
names an unknown cell or asks for a cell change (add, remove, resize, swap),
or a net would be left with no driver or with two.

The stage routes again every net that gained or lost a pin, the spares' tie
nets included, through an incremental global route and the detailed router.
It then fails if any instance differs from the start in master, place or
orientation (fill and taps included), or if the DRC or antenna check finds a
violation, because it may not add a diode. A fix that the router can only
close with a new cell needs new base layers.

Revision 1.3
------------

Revision 1.3 changes three points after release 1.2's base masks, and both
layout revisions take it in metal and vias alone:

* The ID version reads 0x02, so that software can tell the metal revision
  from release 1.2.
* A write of 0 to the iteration limit stores 4, the default. Software that
  clears the register would otherwise cut decoding to one iteration.
* ``enable`` at 0 holds ``rc_ready`` low inside an open set too, so that the
  drive can stall the read link at once. The set in flight pauses.

The revision's RTL is synthesized with the release scripts. Against release
1.2's synthesis, five registers change their next state, and nothing else:

=========================== ============ ==========================================
register                    clock        change of the next state
=========================== ============ ==========================================
``u_align.rc_ready``        clk_core     ``enable | set open`` becomes ``enable``
``u_regs.u_port.limit[0]``  clk_reg      a write of 0 stores 0 (it stored 1)
``u_regs.u_port.limit[2]``  clk_reg      a write of 0 stores 1 (it stored 0)
``u_regs.u_port.reg_rdata`` clk_reg      bits 8 and 9 of a read of 0x00 swap
=========================== ============ ==========================================

The patch (eco/revision_1_3.patch of commit 43600f2) applies to the final
layouts of both revisions, whose cells and nets keep the same names there. Two changes are
pin moves onto nets that already carry what is needed: the gate that forms
``enable | set open`` takes its enable input twice, and the limit's bit 0 takes
the register's write enable in place of a decoded term. The other three use
five cells of spare group ``spare_03_00``, the group nearest the register file
(an AOI21 and a MUX2 for the limit's bit 2, and a buffer, a NOR2 and an OR2
for the read data). Each stands at most 134 um from the logic it joins. No
spare flop is used, so the scan chains and the unscanned register count
stay as in release 1.2. The nearby group held every cell the change needed,
so the spare plan stands as it is.

Release 2.0 carries the same function in the RTL (commit eae8f0d), built anew
at 133 MHz, so its layouts take it in their base layers and use no spare.

Speed grade at 133 MHz
----------------------

A faster drive generation runs the engine at 133 MHz, ``clk_core`` at
7.5 ns, in the same footprint. From release 2.0 on, both revisions are built
at 7.5 ns and signed off twice, at 8.333 ns against the mission's limits and
at 7.5 ns against the 133 MHz limits. The function is revision 1.3's and the
RTL is unchanged (frozen at commit eae8f0d), so the cycle counts, the fusion
latency of 5 cycles and the one-iteration-a-cycle key-equation loop stay as
they are.

* Constraints. The SDCs take ``clk_core``'s period from ``CORE_PERIOD``
  (8.333 ns when it is unset); the build and the 133 MHz configurations set
  7.5 ns. ``clk_reg`` stays at 20 ns and the shift mode at 40 ns. Crossings
  and the reset inputs are bounded at 7.0 ns in every mode, which meets both
  grades' limits. Port budgets stay in nanoseconds, so the block's share of
  each port path is 0.833 ns shorter.
* Transitions. Every net's transition is at most 0.6 ns
  (``set_max_transition`` in all four SDCs). At the slow corner a flop's
  setup then stays within 0.2 ns of its value at a sharp edge (0.51 against
  0.32 ns), and a one-x driver keeps to a short net. The trees of
  ``scan_en`` and ``test_mode``, which the functional mode holds constant,
  are repaired to the same limit.
* Footprint. Die, core, the SRAMs' places and orientations, the pins with
  their layers, shapes and order, and the power grid are release 1.3's,
  which are release 1.2's. The floorplan places every signal pin from a
  list written from release 1.2's base layout (flow/pin_places.tcl), and
  the footprint check compares each final layout with release 1.2's of the
  same revision.
* SRAM read. Clock to output is 6.78 ns with derate, setup 0.32 ns and
  uncertainty 0.25 ns, 7.35 ns in all, so each output goes straight into its
  capture register with no cell between. Capture registers are placed in a
  20 um strip along their SRAM's pin edge and moved beside their pins before
  the first repair, and each net from an output straight into its register
  is kept as built. The flow reads the kit's SRAM Liberty, whose output
  capacitance limit is 0.064 pF.
* SRAM clock lead. The clock script gives each SRAM's clock pin a lead of
  0.20 to 0.30 ns on the mean clock arrival at its capture registers: a pin
  that leads less moves up its branch of the tree to a net of the same
  polarity with room for one more load, and a pin that leads more gets a
  buffer of its own. A one-x driver takes the four-x of its kind when an
  SRAM pin joins its net, and a pin that no net brings into the range takes
  the net that comes nearest. The script judges the leads on the
  placement's wires; after routing, on sign-off's parasitics, release 2.3's
  read 0.214 to 0.375 ns (run 029). The lead
  comes off the SRAMs' input paths, whose launching registers keep about
  5.9 ns for clock to output, logic and wire; an address whose logic needed
  more would be formed a cycle ahead and registered beside its bank. None
  does. The lead adds to the SRAM inputs' hold margin at the fast corner.
  Lead and register spread stay within the 0.7 ns skew limit.
* Fusion lanes. Each lane's transport registers, its own registers and the
  gates between them are placed in a box on the west side of the spine,
  240 um wide, lane 0 at channel A's height up to lane 3 at channel B's.
  The transport cycle, which has no logic, then carries the wire from the
  capture registers along the channels, and the vote cycle stays short.
  Fusion keeps its 5 cycles from the read of the passes to the fused write.
* The C2 syndrome stage and the C1 key-equation loop are placed by timing
  alone; both meet 7.5 ns with margin.

Area recovery (release 2.1)
---------------------------

Release 2.0's final layouts held 1,331,813 um2 (base) and 1,333,693 um2
(ECO) of standard cells, 55.7% of the core with the SRAMs. Release 2.1
brings both to the outline's 54.0%, so standard cells take at most 0.54 x
4,869,992.9 - 1,378,933.8 = 1,250,862 um2, counted as the floorplan check
counts them, from the cells' LEF outlines, fill left out. The footprint is
release 2.0's, and both revisions are signed off at both grades.

* Layout. The levers and their sizes are recorded in run 026. SRAM tie-off
  pins share tie cells, synthesis's buffers are rebuilt on the placed nets,
  placement density is 0.72, clock clusters are driven by two-x buffers, a
  removal stage after the tree takes out buffers that no path needs, and the
  setup margins follow what the routes read.
* Hold. Every endpoint is repaired to 0.05 ns over the SDC's 0.05 ns hold
  uncertainty, and repair goes on until each has 0.04 ns, the stated
  margin. It covers the largest gap seen between the flow's timing and
  sign-off's parasitics (0.0383 ns, release 2.0's views). The SRAM inputs
  keep 0.10 ns through a hold uncertainty on the SRAMs' clock pins in the
  flow (flow/sram_hold.tcl), because their hold figures come from the macro
  model and they keep the margin that the flow has always given them.
* C2 restore copy. Each C2 lane held a 48-bit copy of its locator terms for
  the restart of the second sweep, so that the solver could write the next
  group's solution while the first sweep ran. The copy (384 registers in 8
  lanes, about 24,400 um2 with its scan flops) is removed, and the second
  sweep restarts from the store. The store now stays full from the lane load
  until the first sweep ends (10 root-count steps and the restore), and the
  next group's solve starts after that. A group that needs solving then
  takes at least 37 cycles against 32 before, which costs up to 5 cycles a
  group where the solver sets the pace. The copy is removed at 4 lanes only.
  At 8 lanes C1 and C2 each fill the decode port for a whole pass, and the 5
  cycles a group would put the iteration above 1,100 cycles, so the lanes
  keep the copy there (section Cycle budget). The worst iteration of the sets with
  corrections in all 16 groups at a limit of 4 (case all_groups) counts
  2,019 cycles against 1,559 before and the 2,200 allowed, because the next
  C1 pass starts earlier and the iteration count's window moves with it;
  the decoding of those sets grows by 116 cycles in all. The fusion and
  iteration goals of the workload are unchanged (512 and 781.5).
* A slower C2 sweep would save no registers, and one solver in place of two
  (about 62,500 um2) took sets with corrections in 15 or 16 groups to 2,208
  to 2,349 cycles, beyond the 2,200 allowed, so it is not taken.
* The C1 key-equation loop keeps one iteration a cycle and fusion its 5
  cycles. The model gives no cycle counts, so it is unchanged; the bench
  checks the counts against their bounds.

Unit boundaries
---------------

The units and their instances are:

============================================ ======================= =========================================
unit                                         instance                file
============================================ ======================= =========================================
anchor aligner and link registers            ``u_align``             rtl/rfe_align.v
pass store                                   ``u_pass0`` .. ``3``    rtl/rfe_pass_store.v
fusion                                       ``u_fuse``              rtl/rfe_fuse.v
decode bank                                  ``u_bank0``, ``1``      rtl/rfe_decode_bank.v
C1 decoder                                   ``u_c1``                rtl/rfe_c1*.v
C2 decoder                                   ``u_c2``                rtl/rfe_c2*.v
iteration control and decode-port arbiter    ``u_iter``              rtl/rfe_iter.v
output stage                                 ``u_out``               rtl/rfe_out.v
register file and crossings                  ``u_regs``              rtl/rfe_regs*.v
wrappers                                     inside the units        rtl/rfe_sram_512x64.v, rfe_sram_512x32.v,
                                                                     rfe_clock_gate.v, rfe_sync.v,
                                                                     rfe_reset_sync.v, rfe_gf_mul.v
============================================ ======================= =========================================

Timing convention between units: a memory client presents an address in cycle
``t`` from its own registers (through the bank or store multiplexer), the macro
samples it at the end of cycle ``t``, and the symbol read data is valid from a
capture register in cycle ``t+2``. Map data from a decode bank is valid in
cycle ``t+3``. Every signal between units below is driven from a register
unless it is named a grant.

Aligner to pass stores
  ``pass_write[3:0]`` (one-hot), ``pass_address[8:0]``, ``pass_symbols[63:0]``,
  ``pass_reliability[31:0]``.

Aligner to fusion
  ``set_ready`` (a closed set waits in the pass stores), ``set_mask[3:0]``,
  ``set_threshold[2:0]``, ``set_split[5:0]``, ``set_limit[2:0]``, and the
  counters ``set_filled``, ``set_dropped``, ``set_ignored`` (16 bits for each
  pass). Fusion answers ``set_taken`` (one cycle) when it starts, and
  ``stores_free`` (one cycle) after its last pass-store read, which lets the
  aligner accept beats again.

Fusion to pass stores
  ``store_read``, ``store_address[8:0]``, the same for all four. Read data
  ``store_symbols[63:0]`` and ``store_reliability[31:0]`` of each store.

Fusion and iteration control
  Fusion raises ``fill_request`` with a set waiting. Iteration control answers
  ``fill_grant`` (one cycle) and ``fill_bank`` once a bank is free and gives it
  the fill role. Fusion writes through ``fill_write``, ``fill_address[8:0]``,
  ``fill_symbols[63:0]``, ``fill_map[31:0]`` and ``fill_lanes[7:0]``, and
  pulses ``fill_done`` after the last write with the set's record (pass mask,
  limit, counters, fusion cycle count).

Decode bank ports
  ``role[1:0]`` (0 free, 1 fill, 2 decode, 3 output) selects the client. Fill
  port as above. Decode port ``decode_enable``, ``decode_write``,
  ``decode_address[8:0]``, ``decode_symbols[63:0]``, ``decode_lanes[7:0]``.
  Output port ``output_enable``, ``output_address[8:0]``. Read data
  ``read_symbols[63:0]`` (cycle t+2) and ``read_map[31:0]`` (t+3).

Decoders and iteration control
  Each decoder requests the decode port with ``request``, ``write``,
  ``address[8:0]``, ``symbols[63:0]`` and ``lanes[7:0]``, and may use it in a
  cycle in which iteration control asserts its ``grant``, which is decided in
  the same cycle. The read data of the bank in the decode role goes to both
  decoders. Iteration control starts a pass with ``start`` (one cycle). C1
  also receives
  ``first_iteration`` and ``failed_columns[127:0]``. C2 also receives
  ``failed_rows[31:0]`` of C1.

Interlock signals
  C1 reports ``rows_done[5:0]``, the number of rows from row 0 whose
  corrections are written (or which need none), and ``unclean`` once any row
  of the pass has a non-zero syndrome or fails. Iteration control adds the
  failed columns of the previous C2 pass to C1's result. C2 reports ``written_group[4:0]`` and
  ``written_row[5:0]``: every group below ``written_group`` is finished, and
  rows below ``written_row`` of group ``written_group`` are finished. It also
  reports ``unclean``, and ``failed_columns[127:0]``, whose bits of group ``g``
  are final once ``written_group`` passes ``g`` or ``written_row`` leaves 0 in
  group ``g``. Both report ``done`` (one cycle) and ``words_written[15:0]`` of
  the pass, and C1 reports ``failed_rows[31:0]``.

Iteration control and output
  ``output_start`` with ``output_bank`` and ``output_unresolved[119:0]`` (the
  failed user columns), and ``output_done`` from the output stage once it has
  read the last word.

Register file and core
  Core side: ``config_valid``, ``config_enable``, ``config_threshold[2:0]``,
  ``config_split[5:0]``, ``config_limit[2:0]``, and the status snapshot with a
  load strobe from iteration control.
