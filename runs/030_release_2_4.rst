030 Release 2.4
===============

Release 2.4 mends one defect of release 2.3's RTL, freezes the RTL again at
ba86846 and lays both revisions out again on release 2.0's footprint at both
grades, with release 2.3's flow unchanged.

Defect and fix
--------------

================================  ==========================================  ============================
defect of release 2.3             fix                                         test, failing on 2.3
================================  ==========================================  ============================
a register reset after a core     a configuration without a number leaves     core_reset_register run:
reset, before the first set       the core's count; an acknowledge of the     55 of 125 trials fail at 4
after it ended, restarted the     held status since the reset, or a report    and at 8 lanes ("next set 1,
sequence numbers at 1             naming it, fixes the count (ba86846)        expected 11"); main run 25
                                                                              of 102 at 4 lanes
================================  ==========================================  ============================

Cause. Until its first snapshot after a core reset the core took its count
from every configuration it copied, and 0 from one that carried no number.
After a register reset the register side sends its defaults with no number
until the core's held status has arrived again, so a snapshot in that time
counted from 0. Where the held status was a set that the register side
never took, the core never sent it again, no number came back, and every
later configuration before the next snapshot set the count to 0.

A first reading of the fix (ignore configurations without a number) left
one window open, found by reasoning and then by the bench: after a core
reset the register side can still copy the held status from a transfer it
sampled before the reset, and a register reset one cycle later wipes that
number before any configuration carries it to the core. The next set then
took the number already shown for the set cut by the core reset. The core
now also takes the held number once it sees the acknowledge of any
transfer of it since the reset. With that part held off (``held_taken`` at
0, build folder only) the main run fails in its trials with a late copy
("sequence 185 shown for two sets") and the register run in a register
reset a cycle after a late copy ("next set 1, expected 22").

The unit bench run core_reset_register places a register reset 0 to 1,500
``clk_core`` cycles before the snapshot of the first set after a core reset.
On release 2.3 the trials with the register reset released 18 to 45 cycles
before the snapshot fail: there the core's last configuration before the
snapshot carries no number. On 2.4, 18 trials (4 lanes) and 15 (8 lanes)
reach that case, 15 and 17 trials reset the register side a cycle after a
late copy, and the reverse order (register reset, then a core reset 0 to 60
cycles after its release) gives the next set 1 in 9 of 31 trials at 4 lanes
and 7 at 8 lanes, each time with the register side holding no status, and in
the others 1 more than the number the register side holds again.

Layouts
-------

``make eco`` in the main checkout (16:32 to 16:35, 8 threads) built both
revisions with release 2.3's flow; no flow setting changed. The new netlist
came out smaller on the same flow:

==========================  ==========  ==========  ==========  ===========
layout (flow's stages)      setup ns    hold ns     cells       cells um2
==========================  ==========  ==========  ==========  ===========
base, global route          +0.269      +0.060      74,288      1,238,687
base, final                 +0.283      +0.084      74,516      1,240,335
ECO, final                  +0.267      +0.084      74,522      1,240,431
2.3 base, final (run 029)   +0.183      +0.071      75,709      1,249,289
==========================  ==========  ==========  ==========  ===========

The hold cells fell from 1,736 (16,618 um2) to 1,083 (10,736 um2), 706 of
them at the SRAM inputs (``make repair-report``). The flow's final stage
reads setup within 0.003 ns of sign-off (+0.283 against +0.280 ns); on
release 2.3 it read 0.1 ns below. The ECO's final stage reads ``cd_*`` out
+1.865 ns and ``cd_ready`` +0.267 ns against budgets of 4.0 ns, with 6
cells added, 80 moved and 16 resized.

A sign-off of the main checkout's layouts (``make signoff``, 16:38 to
17:20, in parallel with CI) gave SIGNOFF PASS on both base configurations
and failed the ECO configurations on their record check alone, which still
compared release 2.3's figures (``disturbed_pct: 0.13688, recorded as
0.13076``); no other check failed. Its release checks ran in two parts: the
first read ``FROZEN_COMMIT`` before it was set to ba86846 and was stopped at
the freeze proof against 93170e2 after 180 s without a verdict; the rest
then ran and passed. Release 2.3's neutral patch fails on the 2.4 base
(``sg13g2_nand2_1 _085480_ has no pin C``, ``sg13g2_inv_1 _056960_ has no
pin D``), so the patches were written again (commit 3772447).

Tool limit tried again
----------------------

The port-entry limit of the sign-off command was tried again on release
2.4's ECO (main checkout): a copy of rfe_133_eco.toml whose functional
constraints are tests/cases/eco_short_budget.sdc (``cd_data[5]`` at 3.3 ns)
passed the sdc check, 23 of 23 items, in 283 s. ``make eco-budget-case``
still stands in.

Clean make signoff
------------------

A fresh clone of e2fcb08 with an empty build folder, with the locked limits
reachable beside it, ran ``make signoff SIGNOFF_ARGS=--record`` from 17:55
to 18:50 (54 minutes, exit 0). It rebuilt release 1.2 from 6517b23 and
release 2.0 from d2c40b7, built both 2.4 revisions to GDS and ran the four
configurations two at a time::

    SIGNOFF PASS rfe: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check passed in each (3 of 3 items on the base, 2 of 2 on the
ECO). ``make release-checks`` then passed: the footprint check on both
revisions against release 2.0 and its cases, the floorplan check
(``utilization 53.7838 % (cells 1240334.7 um2 of at most 1250862.4 um2
...)``), the ECO's area table, release 2.0's base failing the bound, both
clock reports (insertion 1.815 ns, skew 0.624 ns), the ECO clock tree (0
differences), scan shift on both netlists, the four-state reset run, the
freeze proof (``equivalence proved in 13 s`` against the RTL of ba86846),
the views, their period on all four folders, the view comparisons and their
cases, the timing by class of both revisions against the setup target
(``setup WNS 0.280 ns meets the target of 0.150 ns`` on both) and the
metal-only stage (10 nets rerouted on each revision, the 11 bad cases
failing with their faults, frozen 8 of 8, ``MASK COMPARE PASS: 7 layers
differ, all metal or via``).

Both final DEFs are those of the main checkout's layouts, byte for byte
(sha256 21a65ca5... for the base and 28b53a05... for the ECO). ``--record``
wrote runs/signoff.csv (commit b81132b).

Figures
-------

======================================  ==================  ==================
figure                                  base                ECO
======================================  ==================  ==================
standard cells (utilization)            1,240,335           1,240,431
                                        (53.784%)           (53.786%)
under the bound of 1,250,862 um2        10,528              10,432
setup at 7.5 ns, slow (func)            +0.280 ns           +0.280 ns
setup at 8.333 ns, slow (func)          +1.113 ns           +1.113 ns
setup in shift, slow                    +3.777 ns           +3.777 ns
hold fast / typical / slow              +0.086 / +0.145 /   the same
                                        +0.227 ns
hold at the SRAM inputs, fast           +0.163 ns           +0.163 ns
worst transition                        0.529 ns            0.512 ns
power, workload, 120 / 133 MHz          39.15 / 43.43 mW    39.16 / 43.44 mW
IR drop, 120 / 133 MHz                  0.048 / 0.053%      the same
insertion / skew (clock report)         1.815 / 0.624 ns    the same
port registers from the mean arrival    0.147 / 0.045 ns    0.137 / 0.045 ns
ECO disturbance                                             6 added, 80
                                                            moved, 16
                                                            resized, 0.14%
synthesized / placed cells              59,969 / 74,516     59,969 / 74,522
views against flat timing, own /        0.0050 / 0.0391 ns  0.0050 / 0.0391 ns
sign-off parasitics
coverage, lines / branches              99.3 / 97.7%
mutants, all / control                  27 of 30, 19 of 20
======================================  ==================  ==================

The worst setup path at 7.5 ns on both revisions is the read of pass store
3's symbol SRAM into ``u_pass3.read_symbols[3]`` (+0.280 ns); the ECO's
worst port path keeps +0.310 ns (``cd_data[8]``). Six SRAM clock leads lie
above 0.30 ns on sign-off's parasitics (up to 0.367 ns), none below 0.20 ns
(0.212 ns). The rtl check proves the next states of 9,244 of 9,256
registers; 12 in the C1 Chien search rest on random cycles. DRC (main rules)
and LVS are clean.

Mutant draw
-----------

On the RTL of ba86846 the draw catches 27 of 30 (one proved equal,
``rfe_align.v:570``, one set aside by rule) and 19 of 20. The survivors of
the whole draw are ``rfe_iter.v:646``, ``rfe_sram_512x64.v:16`` and
``rfe_handshake_send.v:65`` (release 2.3's ``:60``, moved by the new
output), and the control draw's is ``rfe_fuse.v:73``; unit benches kill the
last two (tests/cases/mutant_request_dropped.diff and
mutant_fuse_request.diff, CI's unit-invariant-cases).

Release runs
------------

The four ``make signoff-NAME SIGNOFF_ARGS=--release`` runs in the same
checkout at b81132b (18:51 to 19:39, two at a time) gave::

    SIGNOFF PASS rfe_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Their lock check passed (3 of 3 items on the base, 2 of 2 on the ECO), their
record check 20 of 20 (base) and 22 of 22 (ECO) against runs/signoff.csv,
and the mutant draw caught 27 of 30 and 19 of 20 in each.

CI
--

.ci/run on a clean clone of ba86846 (the fix, before the documents) with an
empty HOME passed 20 of 20 steps in 14 minutes (16:37 to 16:51), beside the
main checkout's layout and sign-off runs. The unit step ran its twelve
benches, core_reset_register among them, in 156 s.

.ci/run on a clean clone of 37a467b (the release's documents) with an empty
HOME, on an otherwise idle machine, passed 20 of 20 steps in 17 minutes
(19:43 to 20:00); the unit step took 186 s.

Not run
-------

* The kit's extra DRC rules and the density check, as in earlier releases.
* The reverse-order case in which the register side leaves its reset with
  the status request high and acknowledges it without a copy, just before a
  core reset, was not reached by any trial (README, open items).
