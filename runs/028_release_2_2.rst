028 Release 2.2
===============

Release 2.2 mends four defects of release 2.1's RTL and one of its hand-off
views, freezes the RTL again at 7c8dcc3 and lays both revisions out again
with release 2.1's flow, on release 2.0's footprint and at both grades.

Defects and fixes
-----------------

================================  ==========================================  ============================
defect of release 2.1             fix                                         test, failing on 2.1
================================  ==========================================  ============================
a set took configuration written  each skid entry keeps the 12 configuration  set_config unit bench: Y's
after its opening beat was        bits sampled with its beat (78a46eb)        SET_STATUS 022018 for
accepted                                                                      000098, C1_WORDS 0 for 64
a register reset reloaded the     reset settling in the sender (3 or 31       crossing unit bench:
held configuration while the      cycles of its clock), arming in the         "copied 3.911 ns after the
core could copy it                receiver (9839f4a)                          load", 16 failures in all
sets decoded in a register reset  numbered as taken; no resend while a        status_sequence unit bench:
took no sequence number           snapshot is pending (9839f4a, 7c8dcc3)      A shown again, sequence 2
                                                                              for D, E read as 3
an 8-lane iteration exceeded      restore copy and C1 wait at 8 lanes only    ``make bench-lanes8``: 4 of
1,100 cycles                      (6276681)                                   4 steps fail (fusion 1,443)
hand-off ``func.sdc`` read        the clock block replaced by the grade's     ``make views-period-cases``:
``CORE_PERIOD``                   period (0cd0403)                            the old copy reads 10.0 ns
================================  ==========================================  ============================

Cause of the 8-lane miss, on port traces of a diagnostic copy of the RTL
(build folder only): on one pass of random symbols at a limit of 1 the C2
reads took 579 cycles with 67 idle port cycles, because a solved group took
37 cycles against its 32 reads, and the C2 tail 55, for 1,145 in all. In
sets of several iterations the next C1 pass read its first word in a gap of
the C2 reads just after group 0 and then waited for group 15, so its window
held most of the C2 pass too (1,506 on all_groups set 3, 1,635 on
many_groups set 5). With the restore copy at 8 lanes the C2 reads take 514
cycles (2 idle) and the tail 41, and with C1 held until row 0 of group 15
every window is one C1 pass, one C2 pass and the tail.

=====================  =========  =========
run or case, 8 lanes   2.1        2.2
=====================  =========  =========
random_symbols         1,145      1,069
all_groups             1,506      1,065
many_groups            1,635      1,067
fusion                 1,443      1,049
decode                 1,417      1,063
limits                 1,139      1,078
workload               1,035      1,036
=====================  =========  =========

At 4 lanes every count is unchanged (all_groups 2,019, many_groups 2,148 of
2,200), and the 4-lane netlist of 6276681 equals that of 9839f4a byte for
byte. The 8-lane synthesis grows by 384 registers, 21,100 um2.

The crossing bench's withdrawn snapshot, written for a survivor of the
mutant draw (below), failed on 9839f4a with ``C1_WORDS reads 01005a5a after
a lost snapshot, not 0``: in the cycle after the next set's decoding
withdrew a pending snapshot, status_valid was still 1, so a sender that
became idle then resent the older status. 7c8dcc3 holds the resend while a
snapshot is pending.

Layouts and the mutant draw
---------------------------

A first layout of the aligner and crossing fixes alone (integration
worktree, build folder only) came to 1,246,687 um2 with +0.112 ns at 7.5 ns
in the flow, and +0.106 ns on sign-off's parasitics, below the +0.15 ns
aimed at. The final RTL's layout, another placement draw of a netlist one
gate apart, reads +0.152 ns. The first layout's two sign-off runs at 133
MHz, beside the unit benches, the
8-lane bench and three other jobs (load about 24 on 15 cores), failed the
mutants check with 25 of 30: besides the survivors of release 2.1
(``rfe_iter.v:635``, ``rfe_sram_512x64.v:16``) and the aligner's
``rfe_align.v:570``, whose proof was not decided, the draw held two new
mutants in the status crossing, ``rfe_regs_core.v:150`` (the load without
``status_load``) and ``rfe_handshake_send.v:60`` (the request falling
without the acknowledge). The locked bench reaches neither: the first shows
only when the sender becomes idle in the cycle after a pending snapshot is
withdrawn, the second only in the time a set waits for its status to be
taken. Both fail the crossing unit bench (tests/cases), and the first led to
the fix of 7c8dcc3. A second ``signoff run --only mutants`` of that
worktree with every time-out doubled (``patience = 2``) left the aligner
mutant a survivor too, so the setting was not kept.

On the RTL of 7c8dcc3 the draw gives 26 of 30, with ``rfe_align.v:570``
proved equal to the design: the bar, in each run of this record, including
the four sign-off runs of the main checkout, two at a time.

Clean make signoff
------------------

A first clean run in a fresh clone of cd85f4f (05:25) ran out of the
machine's memory: with the main checkout's two ECO sign-off runs still in
their DRC and LVS, four runs at once on 47 GB, the kernel killed its rfe_133
run and two of the main checkout's. Every run was then stopped, and a
second fresh clone of cd85f4f with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` alone from 05:51 to 06:42 (51 minutes). It rebuilt
release 1.2 from 6517b23 and release 2.0 from d2c40b7, whose final DEFs
matched their recorded checksums, built both 2.2 revisions to GDS and ran
the four configurations two at a time::

    SIGNOFF PASS rfe: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make release-checks`` then passed: the footprint check on both revisions
against release 2.0 and its cases, the floorplan check (``utilization
53.9114 % (cells 1246547.2 um2 of at most 1250862.4 um2 ...)``), the ECO's
area table (1,246,973.6 um2), release 2.0's base failing the bound, both
clock reports (insertion 1.913 ns, skew 0.507 ns), the ECO clock tree (0
differences), scan shift on both netlists (9,249 flops on 8 chains), the
four-state reset run, the freeze proof (``equivalence proved in 9 s`` against
the RTL of 7c8dcc3), the views, their period on all four folders (``sdc
period: pass``), the view comparisons and their cases, the timing by class
of both revisions and the metal-only stage (10 nets rerouted on each
revision, slack unchanged, the 11 bad cases failing with their faults, frozen
8 of 8, ``MASK COMPARE PASS: 7 layers differ, all metal or via``).

Both final DEFs are those of the main checkout's layouts (sha256
0674bcb8... for the base and 28b8ec7a... for the ECO). ``--record`` wrote
runs/signoff.csv (commit 221101f).

Figures
-------

======================================  ==================  ==================
figure                                  base                ECO
======================================  ==================  ==================
standard cells (utilization)            1,246,547 (53.91%)  1,246,974 (53.92%)
under the bound of 1,250,862 um2        4,315               3,888
setup at 7.5 ns, slow (func)            +0.152 ns           +0.112 ns
setup at 8.333 ns, slow (func)          +0.985 ns           +0.945 ns
setup in shift, slow                    +0.976 ns           +0.976 ns
hold fast / typical / slow              +0.098 / +0.167 /   the same
                                        +0.267 ns
hold at the SRAM inputs, fast           +0.180 ns           +0.178 ns
worst transition                        0.513 ns            0.513 ns
power, workload, 120 / 133 MHz          39.56 / 43.87 mW    39.58 / 43.89 mW
IR drop, 120 / 133 MHz                  0.069 / 0.077%      the same
clock latency / skew (sign-off)         1.637 / 0.494 ns    1.637 / 0.476 ns
insertion / skew (clock report)         1.913 / 0.507 ns    the same
ECO disturbance                                             53 added, 75
                                                            moved, 6 resized,
                                                            0.18%
synthesized / placed cells              60,014 / 75,418     60,014 / 75,471
views against flat timing, own /        0.0083 / 0.0290 ns  0.0083 / 0.0289 ns
sign-off parasitics
coverage, lines / branches              99.3 / 97.7%
mutants, all / control                  26 of 30, 19 of 20
======================================  ==================  ==================

The ECO's setup at 7.5 ns is the ``cd_ready`` input to the load enable of
``u_out.cd_data[34]``, +0.112 ns in sign-off against +0.209 ns in the ECO's
final stage and +0.247 ns in ``make grade-timing`` on sign-off's parasitics,
below the +0.15 ns aimed at since release 2.1. Its cause was not found, and
no ECO repair was tried (README, open items). The rtl check rests 12 of
30,500 compare points in the C1 Chien search on random cycles. DRC (main
rules) and LVS are clean. The SRAM leads run from 0.070 to 0.270 ns, with two
above 0.20 ns and three below 0.10 ns; every SRAM read keeps +0.150 ns.

Release runs
------------

The four ``make signoff-NAME SIGNOFF_ARGS=--release`` runs in the same
checkout at 221101f (06:43 to 07:18, two at a time) gave::

    SIGNOFF PASS rfe: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133_eco: 31 passed; not applicable: rebuilt, levels, faults

Their record check compared each run's figures with runs/signoff.csv (22 of
22 items), and the mutant draw caught 26 of 30 and 19 of 20 in each.

CI
--

.ci/run on a clean clone of adc70e1 with an empty HOME passed 20 of 20 steps
in 13 minutes (07:19 to 07:32), with the machine otherwise idle. The two new
steps are the bench at 8 lanes (83 s) and the hand-off period cases (12 s);
the unit step now holds nine benches (121 s).

Tool limit tried again
----------------------

The port-entry limit of the sign-off command was tried again on release
2.2's ECO (main checkout): a copy of rfe_133_eco.toml whose functional
constraints are tests/cases/eco_short_budget.sdc (``cd_data[5]`` at 3.3 ns)
passed the sdc check, 23 of 23 items, in 240 s. ``make eco-budget-case``
still stops with ``cd_data[5] output delay 3.3000 ns is below the final 4.0
ns``, so the ECO's own budget stop stands in, as before.

Not run
-------

* The kit's extra DRC rules and the density check, as in earlier releases.
* The C2 unit bench builds C2 without the 8-lane restore copy, which only the
  whole-block runs at 8 lanes cover.
* No placement draw was repeated.
