029 Release 2.3
===============

Release 2.3 mends two defects of release 2.2's RTL and the flow's reading of
the port budgets, freezes the RTL again at 93170e2 and lays both revisions
out again on release 2.0's footprint at both grades.

Defects and fixes
-----------------

================================  ==========================================  ============================
defect of release 2.2             fix                                         test, failing on 2.2
================================  ==========================================  ============================
an 8-lane iteration of a set      C1 waits for C2's last word at 8 lanes      ``make bench-lanes8``: 6 of
with many corrections counted     (7f98ed8)                                   8 scattered_errors folders
1,101 to 1,108 cycles                                                         fail, largest 1,108
a core reset just after a         the core follows every report until its     core_reset_sequence unit
status request rose gave the      first snapshot after the reset (93170e2)    bench: "sequence 46 shown
next set the lost set's number                                                for two sets"
the ECO's setup at 7.5 ns was     the SDC read again on each stage's wires,   ``make grade-timing`` with
+0.112 ns, below +0.15 ns         the ECO repaired to 0.2 ns on its bus,      ``SETUP_TARGET=0.15`` on
                                  the target in the release checks            2.2's ECO: +0.111 ns
                                  (38efea2, 64c70eb)
================================  ==========================================  ============================

8-lane budget. A cycle monitor on the iteration control (build folder only)
split each window of the 64 new sets. On 2.2's RTL the set that read 1,108
held, in its second window of 1,278 cycles, 568 C1 reads, 56 C1 writes, 552
C2 reads, 29 writes of its own C2 pass, 12 writes of the first iteration's
C2 pass into group 15 with their reads (about 23 cycles charged to the
iteration before) and 61 idle cycles. With C1 held until C2's last word those
writes fall in the first window, and the largest window of any run or case
at 8 lanes counts 1,087 (320 more sets of other seeds, not committed: at most
1,088). The idle cycles of a window with a whole C2 pass now run from 6 to
63.

=====================  =========  =========
run or case, 8 lanes   2.2        2.3
=====================  =========  =========
scattered_errors_1..8  1,095 to   1,078 to
                       1,108      1,087
all_groups             1,065      1,083
many_groups            1,067      1,083
limits                 1,078      1,083
decode                 1,063      1,082
align                  1,061      1,078
random_symbols         1,069      1,069
=====================  =========  =========

Sequence numbers. The core_reset_sequence bench failed on 2.2's RTL in 4 of
77 trials at 4 lanes and 3 at 8. A first fix took a later report only where
it named the held status, and the bench's trials with a register reset after
the core's first copy still failed in 2 of 25 (next set 46, where 47 or 1 was
due), so the core now follows every report until its first snapshot.

ECO setup. Every stage and report read the SDC before any parasitics, so its
``at_mean_arrival`` picked the register nearest the mean on bare pins. On
2.2's ECO layout that register's arrival lay 0.127 ns before the routed
tree's mean, and the flow read the ``cd_ready`` paths 0.1 ns better than
sign-off::

    before: grade timing at 7.500 ns: setup WNS 0.247 ns (cd_ready)
    after:  grade timing at 7.500 ns: setup WNS 0.111 ns, TNS 0.000 ns (slow)
    sign-off 2.2: 0.1115 slack (MET), cd_ready to u_out.cd_data[34]

Layouts
-------

The first layout with the SDC read on each stage's wires (``make gds eco``, 2
to 3 minutes, main checkout) read setup -0.051 ns: the lead stage had moved
pass store 3's symbol SRAM onto the net of a one-x inverter, whose edge was
0.35 ns on extracted wires, and both pass store 3 SRAMs trailed their capture
registers by 0.3 ns. Cell area then moved from layout to layout by several
thousand um2 with small changes, most of it at global route. Each change below
was made for a cause read in the logs, and kept or dropped on its result:

===============================================  =========  =========  ============  ====
layout (base, flow's final stage)                setup ns   hold ns    cells um2     kept
===============================================  =========  =========  ============  ====
SDC read on each stage's wires                   -0.051     +0.079     1,247,812     yes
no SRAM pin on a one-x driver                    +0.103     +0.072     1,246,531     no
one-x driver made four-x, nearest net taken      +0.191     +0.078     1,258,023     yes
setup repaired on global routes only if failing  +0.194     +0.079     1,250,690     no
final RTL (93170e2)                              +0.104     +0.074     1,252,731     yes
leads 0.15 to 0.25 ns                            +0.201     +0.079     1,259,938     no
sizing alone on global routes                    +0.207     +0.074     1,252,987     yes
hold margin 0 before the tree's routes           +0.222     +0.084     1,252,223     no
hold repairs aimed at 0.04 ns                    +0.202     +0.073     1,251,428     yes
setup margin 0.25 ns at the tree                 +0.198     +0.074     1,251,292     no
three rounds of buffer removal                   +0.161     +0.074     1,251,530     no
leads 0.20 to 0.30 ns                            +0.183     +0.071     1,249,289     yes
===============================================  =========  =========  ============  ====

The setup repair on global routes had sized the whole block for three
endpoints 0.2 ns short (720 cells resized, 1,001 buffers), after which the
faster paths took 814 hold buffers. The hold cells of the final layout are
835 at the SRAM inputs, 471 on scan hops and 309 on data inputs of registers
in other gated branches, 1,736 cells and 16,618 um2 in all (``make
repair-report``); release 2.2 had 1,932 and 19,930 um2. Setting the CTS
setup margin to 0.25 ns or a third removal round changed the area by less than
a layout's spread and were dropped. Sign-off reads the final layout's setup
at 7.5 ns as +0.290 ns, against +0.183 ns in the flow's final stage.

Mutant draw
-----------

On the RTL of 93170e2 the draw catches 26 of 30 (one proved equal, one set
aside as an SRAM read that no output uses) and 18 of 20. The survivors of the
whole draw are those of release 2.2, at their new lines (``rfe_iter.v:646``,
``rfe_regs_core.v:164``, ``rfe_handshake_send.v:60``,
``rfe_sram_512x64.v:16``). The control draw adds ``rfe_fuse.v:73``, killed by
the fusion bench since release 1.2, and ``rfe_regs_core.v:92``
(``reported_valid`` stuck at 1 in ``held_reported``). That one shows only
where the held number is 0 and the register side holds no status; the new
core_reset_wrap run kills it (``read 1 after a reset of both domains:
register 10 reads 00000098, a status from before it``).

Clean make signoff
------------------

A fresh clone of fd5c2ab with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` from 09:51 to 10:37 (46 minutes). A first clone of
c84d5c3 was stopped a minute in, when a note of the flow settings was found
not to match what sign-off had read; fd5c2ab corrects that note and nothing
else. The run rebuilt release 1.2 from 6517b23 and release 2.0 from d2c40b7,
built both 2.3 revisions to GDS and ran the four configurations two at a
time::

    SIGNOFF PASS rfe: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check was not applicable in this clone, which stood outside the
folder where the project's locked limits are kept beside it. With the locked
limits reachable from the clone, ``signoff run signoff/rfe.toml --only lock``
then passed 3 of 3 items, and the release runs below ran the lock check on
all four configurations.

``make release-checks`` then passed: the footprint check on both revisions
against release 2.0 and its cases, the floorplan check (``utilization
53.9678 % (cells 1249294.2 um2 of at most 1250862.4 um2 ...)``), the ECO's
area table (1,249,388.6 um2), release 2.0's base failing the bound, both
clock reports (insertion 1.927 ns, skew 0.468 ns), the ECO clock tree (0
differences), scan shift on both netlists (9,250 flops on 8 chains), the
four-state reset run, the freeze proof (``equivalence proved in 8 s`` against
the RTL of 93170e2), the views, their period on all four folders, the view
comparisons and their cases, the timing by class of both revisions against
the setup target (``setup WNS 0.289 ns meets the target of 0.150 ns``, ECO
0.292 ns) and the metal-only stage (10 nets rerouted on each revision, the
11 bad cases failing with their faults, frozen 8 of 8, ``MASK COMPARE PASS:
7 layers differ, all metal or via``).

Both final DEFs are those of the main checkout's layouts (sha256
0b03d7ab... for the base and 6ffa0f96... for the ECO). ``--record`` wrote
runs/signoff.csv (commit 886d919).

Figures
-------

======================================  ==================  ==================
figure                                  base                ECO
======================================  ==================  ==================
standard cells (utilization)            1,249,294           1,249,389
                                        (53.968%)           (53.970%)
under the bound of 1,250,862 um2        1,568               1,474
setup at 7.5 ns, slow (func)            +0.290 ns           +0.291 ns
setup at 8.333 ns, slow (func)          +1.123 ns           +1.124 ns
setup in shift, slow                    +4.215 ns           +4.215 ns
hold fast / typical / slow              +0.074 / +0.123 /   the same
                                        +0.194 ns
hold at the SRAM inputs, fast           +0.160 ns           +0.160 ns
worst transition                        0.519 ns            0.545 ns
power, workload, 120 / 133 MHz          39.60 / 43.92 mW    39.61 / 43.93 mW
IR drop, 120 / 133 MHz                  0.084 / 0.094%      the same
insertion / skew (clock report)         1.927 / 0.468 ns    the same
port registers from the mean arrival    0.133 / 0.030 ns    0.134 / 0.030 ns
ECO disturbance                                             10 added, 78
                                                            moved, 11
                                                            resized, 0.13%
synthesized / placed cells              60,273 / 75,709     60,273 / 75,719
views against flat timing, own /        0.0056 / 0.0269 ns  0.0041 / 0.0320 ns
sign-off parasitics
coverage, lines / branches              99.3 / 97.7%
mutants, all / control                  26 of 30, 18 of 20
======================================  ==================  ==================

The ECO's worst setup path at 7.5 ns runs from ``cd_ready`` to
``u_out.cd_status[1]``, +0.291 ns in sign-off and +0.251 ns on that port in
the ECO's final stage. The base's runs from the aligner's skid count to
``u_align.pass_symbols[26]`` (+0.290 ns); the worst SRAM read keeps +0.303
ns. The rtl check proves the next states of 9,244 of 9,256 registers; 12 in
the C1 Chien search rest on random cycles. DRC (main rules) and LVS are
clean.

Release runs
------------

The four ``make signoff-NAME SIGNOFF_ARGS=--release`` runs in the same
checkout at 886d919 (10:39 to 11:07, two at a time) gave::

    SIGNOFF PASS rfe: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133_eco: 31 passed; not applicable: rebuilt, levels, faults

Their lock check passed 3 of 3 items and their record check 20 of 20 against
runs/signoff.csv, and the mutant draw caught 26 of 30 and 18 of 20 in each.

Tool limit tried again
----------------------

The port-entry limit of the sign-off command was tried again on release
2.3's ECO (main checkout): a copy of rfe_133_eco.toml whose functional
constraints are tests/cases/eco_short_budget.sdc (``cd_data[5]`` at 3.3 ns)
passed the sdc check, 23 of 23 items, in 420 s. ``make eco-budget-case``
still stands in.

CI
--

.ci/run on a clean clone of 2765561 with an empty HOME, on a machine set up
afresh, passed 20 of 20 steps in 13 minutes (12:36 to 12:50), with the
machine otherwise idle. The unit step ran its eleven benches, core_reset_wrap
among them, in 126 s, and the bench at 8 lanes took 84 s.

Rebuilt on a new machine
------------------------

A fresh clone of f2e9cfd with an empty build folder, on a machine set up
afresh and with the locked limits reachable beside it, ran ``make signoff``
(no ``--record``) from 12:50 to 13:36 (46 minutes). Both final DEFs are
those of the layouts above, byte for byte (sha256 0b03d7ab... base,
6ffa0f96... ECO), and every configuration passed::

    SIGNOFF PASS rfe: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133_eco: 31 passed; not applicable: rebuilt, levels, faults

The project checks of ``make release-checks`` that the goal runs passed
again, ending with ``MASK COMPARE PASS: 7 layers differ, all metal or via``.

Not run
-------

* The kit's extra DRC rules and the density check, as in earlier releases.
* The C2 unit bench builds C2 without the 8-lane restore copy, which only the
  whole-block runs at 8 lanes cover.
* The cycle monitor that split the 8-lane windows is not part of the project.
