025 Release 2.0 at both speed grades
====================================

Release 2.0 builds both revisions at 7.5 ns from the scripts of run 024's r7
and signs each layout off at 8.333 ns (signoff/rfe.toml, rfe_eco.toml) and
at 7.5 ns (signoff/rfe_133.toml, rfe_133_eco.toml). Every figure here comes
from one clean checkout with an empty build folder, in which ``make signoff
SIGNOFF_ARGS=--record`` was run, unless another run is named.

The clean run
-------------

The run began at commit 1e9e4c5 and stopped before any stage: the sign-off
rule named the ECO's GDS through ``ECO_BUILD``, which the Makefile set only
further down, so the prerequisite read ``/6_final.gds``. After commit f868ce5
(the variable set first) ``make signoff`` went on in the same checkout, with
release 1.2 and the base's first stages already built. It rebuilt release 1.2
from commit 6517b23 and matched both final DEFs with the recorded sha256,
built the base in 6 minutes and the ECO in 3, and ran the first pair:
``rfe`` gave SIGNOFF PASS, and ``rfe_133`` failed three checks on one cause::

    FAIL  power        3 of 4 items passed, 1286 s
            fail period/clk_core: the workload test=workload runs clk_core at 8.334 ns, and the mode func signs it off at 7.5 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed, 1286 s

Sign-off prices the workload at the period that it signs off. Commit d2c40b7
gives both 133 MHz configurations ``[power] workload = "test=workload
+period_ns=7.5"``; the locked bench takes its first ``+period_ns``, so it is
unchanged. The other three runs (``make -j 2 signoff-rfe_133 signoff-rfe_eco``,
then ``make signoff-rfe_133_eco``, each with ``SIGNOFF_ARGS=--record``) and
``make release-checks`` followed in the same checkout at d2c40b7, whose build
stages and the ``rfe`` configuration are those of f868ce5. The four runs took
35 to 42 minutes each, two at a time, and release-checks 18 minutes.

Both final DEFs are byte for byte those of r7 and its ECO in run 024 (sha256
4e75a7a2... for the base, ac490bdb... for the ECO), so the flow gave the same
layouts from two checkouts.

Verdicts::

    SIGNOFF PASS rfe: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS rfe_133_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Figures
-------

================================  ===============  ===============  ===============  ===============
figure                            rfe (120 MHz)    rfe_eco          rfe_133          rfe_133_eco
================================  ===============  ===============  ===============  ===============
setup, func, slow                 +1.003 ns        +1.003 ns        +0.170 ns        +0.170 ns
setup, shift, slow                +0.535 ns        +0.534 ns        +0.535 ns        +0.534 ns
hold, fast (worst of both modes)  +0.108 ns        +0.115 ns        +0.108 ns        +0.115 ns
hold, typical                     +0.212 ns        +0.223 ns        +0.212 ns        +0.223 ns
workload power                    41.44 mW         41.46 mW         46.00 mW         46.02 mW
static IR drop                    0.051%           0.051%           0.056%           0.056%
clock latency, skew, port skew    1.508, 0.285,    1.508, 0.288,    the base's       the ECO's
                                  0.126 ns         0.123 ns
ECO cells added, moved, resized   -                263, 77, 38      -                263, 77, 38
                                                   (0.46%)                           (0.46%)
================================  ===============  ===============  ===============  ===============

The shift mode's worst setup path is a reset input, bounded at 7.0 ns from
its pin. Synthesis gave 60,492 cells as sign-off counts them, the layouts
82,777 (base) and 83,040 (ECO) placed cells, and utilization is 55.7% on the
floorplan check (release 1.3: 54.3%): repair at 7.5 ns and the transition
limit added about 64,000 um2 of cells. Coverage 99.4% of lines and 97.8% of
branches, mutants 27 of 30 and 19 of 20, DRC and LVS clean, bench 16 of 16
and gatesim 24 of 24 in each run. The rtl check leaves 11 of 31,535 points
on random cycles (13 in release 1.3).

The base's frozen check against release 1.2's base kept pins, pin order,
outline and ports (4 of 4). Each ECO's frozen check against 2.0's base kept
ports, logic, clock tree, pins but ``cd_*``, pin order but ``cd_*`` and
outline (7 of 7 items).

Project checks
--------------

``make release-checks`` passed every step:

- Footprint: the base against release 1.2's base and the ECO against release
  1.2's ECO, ``die ( 0 0 ) ( 2710560 1810620 ), 12 macros, 284 pins and 2
  special nets`` the same; its five bad cases and a missing layout failed.
- Floorplan check passed: utilization 55.7%, 87 spare groups, 1,575 spare
  cells, 1.90% of 82,777 cells, farthest row position 159.5 um from a group.
  The register file now spans three bottom-row groups, so three groups, not
  four, hold the two ``clk_reg`` flops that the rule gives them.
- Clock report on both final layouts: insertion 1.689 ns, skew 0.380 ns over
  9,382 ``clk_core`` sinks, 12 of them SRAM clock pins; port registers within
  0.126 ns (``clk_core``) and 0.022 ns (``clk_reg``) of the mean. ECO clock
  tree: 0 differences from the base.
- Scan shift on both final netlists: 8 chains, 398 + 2 x 1,313 + 5 x 1,314
  flops, 180 spare flops off the chains, every chain passes. The four-state
  reset run passes. ``make equiv-frozen`` proved 2.0's synthesis equal to
  the RTL frozen at eae8f0d in 28 s.
- Views at both grades: the models of views_133 and views_120 are the same
  files, and their ``func.sdc`` differ in the period line alone. Against
  flat timing on their own extraction they agree within 0.0130 ns (slow)
  and 0.0086 ns (fast), on both revisions; against flat timing on sign-off's
  parasitics within 0.0383 ns (slow, ``reg_rdata[23]`` latest output) and
  0.0166 ns (fast), inside the 0.05 ns margin (release 1.3: 0.0495 ns).
  The view cases failed as they must.
- Timing by class at 7.5 ns on sign-off's parasitics (``make grade-timing``),
  base: no miss, worst setup by class: SRAM read +0.169, SRAM input +0.598,
  fusion +0.916, C1 key equation +0.954, C2 +0.312, iteration control
  +0.464 ns, ports, crossings and capture into C2 above 1.0 ns; no data net
  above 0.6 ns. The ECO's report differs by at most 0.022 ns in setup and
  0.033 ns in hold, class by class and SRAM by SRAM, and its ports keep
  +0.444 ns (``cd_data[55]`` behind ``cd_ready`` at 4.0 ns); its worst hold
  is +0.115 ns.
- Metal-only stage: the neutral patches rerouted 12 nets on each revision
  with slack unchanged, the 11 bad cases failed, sign-off's frozen check
  kept ``base_layers`` and the seven other items (8 of 8) on each, and the
  masks differ in five metal and via layers alone.

SRAM clock timing
-----------------

Base, 7.5 ns, sign-off's parasitics (slow corner for setup, fast for hold);
the lead is the mean clock arrival at the SRAM's capture registers less the
arrival at its clock pin, at the slow corner::

      macro                     read_ns    in_ns  in_hold clock_ns  lead_ns  gates
      u_bank0.u_map               0.229    2.421    0.193    1.575    0.106      0
      u_bank0.u_sym               0.221    0.598    0.168    1.500    0.111      0
      u_bank1.u_map               0.183    2.562    0.185    1.487    0.177      3
      u_bank1.u_sym               0.242    0.633    0.156    1.521    0.178      0
      u_pass0.u_rel               0.283    3.736    0.205    1.414    0.214      0
      u_pass0.u_sym               0.191    3.824    0.182    1.470    0.119      0
      u_pass1.u_rel               0.271    3.742    0.199    1.385    0.115      0
      u_pass1.u_sym               0.180    3.655    0.183    1.365    0.199      2
      u_pass2.u_rel               0.317    3.983    0.159    1.409    0.171      0
      u_pass2.u_sym               0.279    4.010    0.128    1.406    0.174      0
      u_pass3.u_rel               0.222    4.061    0.166    1.504     0.09      0
      u_pass3.u_sym               0.169    4.139    0.108    1.502    0.081      0

The clock script set the leads on the placement's wires: 0.037 to 0.200 ns,
four pins changed, two of pass store 3 left below 0.10 ns because no net of
their branch gave a lead in range. On sign-off's parasitics they read 0.081
to 0.214 ns: pass store 3's two below the planned 0.10 ns and pass store
0's reliabilities 14 ps above the planned 0.20 ns. Every read keeps at least
+0.169 ns and every input +0.598 ns of setup and +0.108 ns of hold, and the
skew is 0.380 ns against 0.7 ns. The five "gates" are outputs of the
512x32 map and pass-1 symbol SRAMs that feed logic before their registers
(no repair cell).

Release runs
------------

After the recorded figures were committed (commit 8545de7), ``make -j 2
signoff-rfe signoff-rfe_133 SIGNOFF_ARGS=--release`` and then the same for
``rfe_eco`` and ``rfe_133_eco`` ran in the same checkout at 8545de7::

    SIGNOFF PASS rfe: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rfe_133_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 20 of 20 items on the base and 22 of 22 on the ECO.
Every recorded figure of the release runs equals the ``--record`` run's to
the precision that runs/signoff.csv keeps. Each pair took 34 minutes.

Sign-off's port entries
-----------------------

The ``tool:`` limit on port entries was tried again on the 2.0 ECO at
7.5 ns: a copy of rfe_133_eco.toml whose ``func`` constraints are
tests/cases/eco_short_budget.sdc (``cd_data[5]`` at 3.3 ns) passed the sdc
check, 23 of 23 items. ``make eco-budget-case`` still stands in.

CI
--

.ci/run on a clean clone of d2c40b7 with an empty HOME passed 15 of 15 steps
in 26 minutes, with two sign-off runs going on the same machine (the bench
step alone took 643 s of it).
