027 Release 2.1
===============

Release 2.1 is both revisions of release 2.0 at 54% utilization or less,
on release 2.0's footprint and at both speed grades: the layout levers and
the C2 cut of run 026, with the RTL frozen again at 36835e4.

Clean make signoff
------------------

A fresh clone of 52121dc with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--record`` from 18:22 to 19:04 (42 minutes). It rebuilt release
1.2 from 6517b23 and release 2.0 from d2c40b7, whose final DEFs matched
their recorded checksums, built both 2.1 revisions to GDS and ran the four
configurations two at a time::

    SIGNOFF PASS rfe: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``make release-checks`` then passed the footprint check on both revisions
against release 2.0 and its six cases, the floorplan check (``utilization
53.8764 % (cells 1244841.7 um2 of at most 1250862.4 um2 ...)``), the ECO's
area table (1,245,235.4 um2), release 2.0's base failing the bound
(``utilization 55.6622 % is above 54.0 %: cells 1331813.1 um2, 80950.8 um2
over``), both clock reports, the ECO clock tree (0 differences), scan shift
on both netlists, the four-state reset run, the freeze proof (``equivalence
proved in 11 s``), the view comparisons and their cases, and the timing by
class of both revisions. It stopped at the metal-only stage::

    Error: metal.tcl, 21 metal ECO: the patch has 2 faults, nothing changed

because the neutral patches still named release 2.0's nets, which the new
synthesis renamed. Commit 5ae28d8 holds patches written for the 2.1 netlist
with scripts/metal_candidates.tcl. In the same checkout, pulled to 5ae28d8,
``make metal-checks`` passed: 10 nets rerouted on each revision, all by the
patch, slack unchanged, the 11 bad cases failing with their faults, frozen
8 of 8 on both, and ``MASK COMPARE PASS: 7 layers differ, all metal or via``
on both. Commit 5ae28d8 changes no build input of 52121dc but these patches,
so it is the release commit.

``--record`` wrote runs/signoff.csv (commit 5dd6a37). Both final DEFs are
those of run 026's e18 base and of the main checkout's ECO (sha256
c782535a... and 9ae4e5ec...).

Figures
-------

======================================  ==================  ==================
figure                                  base                ECO
======================================  ==================  ==================
standard cells (utilization)            1,244,842 (53.88%)  1,245,235 (53.88%)
under the bound of 1,250,862 um2        6,020               5,627
setup at 7.5 ns, slow (func)            +0.210 ns           +0.203 ns
setup at 8.333 ns, slow (func)          +1.043 ns           +1.036 ns
setup in shift, slow                    +3.228 ns           +2.967 ns
hold fast / typical / slow              +0.085 / +0.146 /   the same
                                        +0.247 ns
hold at the SRAM inputs, fast           +0.174 ns           +0.174 ns
worst transition                        0.592 ns            
power, workload, 120 / 133 MHz          39.08 / 43.39 mW    39.10 / 43.41 mW
IR drop, 120 / 133 MHz                  0.040 / 0.044%      the same
clock latency / skew (sign-off)         1.555 / 0.638 ns    1.555 / 0.623 ns
insertion / skew (clock report)         1.956 / 0.666 ns    the same
ECO disturbance                                             43 added, 79
                                                            moved, 13 resized,
                                                            0.18%
synthesized / placed cells              60,258 / 75,360     60,258 / 75,403
views against flat timing, own /        0.0082 / 0.0339 ns  the same
sign-off parasitics
coverage, lines / branches              99.4 / 97.8%
mutants, all / control                  27 of 30, 19 of 20
======================================  ==================  ==================

The rtl check rests 13 of 30,383 compare points in the C1 Chien search on
random cycles. DRC (main rules) and LVS are clean. Hold by class, setup by
class and the SRAM table are from ``make grade-timing`` on the sign-off
parasitics of rfe_133: no miss in any class, the nearest being the SRAM
reads at +0.209 ns, and SRAM leads of 0.122 to 0.288 ns, seven of
them above 0.20 ns (README, open items).

The ``cell_area_um2`` goal was run on release 2.0's base layout too, with
the 2.1 configuration in a copy of release 2.0's checkout (``signoff run
signoff/rfe_133.toml --only placement,goals``), and failed::

    fail cell_area_um2: 1.3318e+06 (at most 1.2509e+06)

The port-entry limit of the sign-off command was tried again on release
2.1's ECO: a copy of rfe_133_eco.toml whose functional constraints are
tests/cases/eco_short_budget.sdc (``cd_data[5]`` at 3.3 ns) passed the sdc
check, 23 of 23 items, so the ECO's own budget stop still stands in.

Release runs
------------

The four ``make signoff-NAME SIGNOFF_ARGS=--release`` runs in the same
checkout at 5dd6a37 (19:15 to 19:52, two at a time) gave::

    SIGNOFF PASS rfe: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each run's figures with runs/signoff.csv, and the
figures printed are those of the clean run.

CI
--

.ci/run on a clean clone of 73fa569 with an empty HOME passed 18 of 18
steps in 15 minutes (19:38 to 19:53), beside two sign-off runs on the same
machine; the bench step took 412 s of it. 73fa569 adds three steps to CI:
the bench on case all_groups and the bad inputs of the area and repair
reports.

A second CI run, on ef0a7eb with the machine otherwise idle, passed 17 of
18: ``mutant-proofs`` stopped on the aligner survivor's proof,
``equivalence not decided after 435 s (exit 2)``, "the search for a relation
used up its share". Run again by hand at 4 threads it failed the same way
twice more (432 and 436 s); at 8 threads it was proved in 14 to 19 s in four
runs, and beside another proof at 4 threads in 48 s. The proof's RTL is
release 1.2's aligner, untouched since, so the outcome hangs on the
checker's threads and the machine's load, not on release 2.1. Commit 9a4a1cb
runs the mutant proofs at 8 threads.

All twelve locked runs and case all_groups also pass in the four-state
simulator on release 2.1's RTL (``make -j4 tb-sim`` and ``make
tb-sim-workload SIM_CASES=tests/cases/all_groups``, in the main checkout at
f413d97), with the same largest counts as in Verilator.

Not run
-------

* The kit's extra DRC rules and the density check, as in earlier releases.
* The lever sizes of run 026 are single layouts; no placement draw was
  repeated.
