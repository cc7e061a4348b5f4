020 Release 1.2: spare cells in the base layers
===============================================

Release 1.2 puts spare groups into the base layers of both revisions, so that
a fix found after the base masks are made can be done in the metal and via
layers alone. The RTL, the function, the outline, the SRAM places, the pin
plan and every target of the specification stay as in release 1.1. The plan
of the groups is in the specification (section Spare cells).

Where the groups go
-------------------

We read the final layout of release 1.1 first (doc/floorplan.png of that
release). At 53.7% utilization its logic leaves free sites in every
band and channel, and the picture's density bins show no band or channel
that is full. A small fix in a
control path of any unit needs a two-input gate, an AOI or OAI term, an
inverter, a multiplexer for a held bit or a flop for a re-timed one, so each
group holds one of each and two flops.

We sized the grid by measuring, on the release 1.1 floorplan, the farthest
row position from the nearest grid point, sampled every 5 um along every row
outside the macros and halos (a scratch script, not kept):

=================  =======  ===================  ==========================
grid               groups   farthest position    cells at 18 a group
=================  =======  ===================  ==========================
210 x 210 um       100      141 um               1,800 (2.5%)
220 x 180 um       100      145 um               1,800 (2.5%)
260 x 180 um       87       160 um               1,566 (2.1%)
best found, <= 82  77       172 um               1,386 (1.9%)
=================  =======  ===================  ==========================

A group cannot be smaller than 18 cells: the mix has 14 cells with 32 tied
inputs, and a tie cell takes 8 at most. The 260 um grid with rows at 90 um
plus multiples of 180 um puts rows through channel A, channel E and
channel B and keeps the count near 2%, so we took it. The farthest position on the final layout lies at the core's south edge
between two grid columns (159.1 um, at x 1,205 um).

Flow
----

``flow/spares.tcl`` runs in the global placement stage after the scan
stitch. It builds each group at its grid point, ties every input, and
legalizes the spares while every other cell is locked. It then locks the
spares and marks them dont_touch. The clock tree stage releases the spare
flops for the tree builder and holds them again after the tree is built.
The first try showed that the scan shift check counted the spare flops as
scan flops that lie on no chain. It now counts them apart, and the floorplan
check holds their scan inputs on the tie cells.

Spares by type, from the final DEF of the base (build/sp1, the same DEF as
the clean build of commit 6517b23):

==============================  =======  ===========
cell                            count    area, um2
==============================  =======  ===========
``sg13g2_sdfrbpq_1``, clk_core  174      11,050
``sg13g2_sdfrbpq_1``, clk_reg   8        508
``sg13g2_inv_2``                174      1,263
``sg13g2_tielo``                265      1,923
``sg13g2_tiehi``                87       631
the 10 other functions          87 each  9,313
all                             1,578    24,689
==============================  =======  ===========

Against release 1.1
-------------------

Both columns come from the same flow on the same outline. Release 1.1's
figures are those of its build at the start of this work (build/rfe, the
layout of commit ed34194), and release 1.2's are those of build/sp1, whose
final DEF is byte for byte that of the clean build of commit 6517b23.

==============================  ==============  ==============
figure                          1.1             1.2
==============================  ==============  ==============
cells after detailed placement  69,361          70,939
largest spare displacement                      43.9 um
setup after the tree            +0.920 ns       +0.869 ns
setup at global route           +0.941 ns       +0.880 ns
global route overflow, last     2,134 tracks    1,386 tracks
detailed route violations       0               0
final setup (flow)              +0.785 ns       +0.639 ns
final hold, fast (flow)         +0.138 ns       +0.137 ns
final cells                     73,454          75,417
utilization (floorplan check)   53.7%           54.3%
clock sinks of clk_core         9,208           9,382
clock insertion (report)        1.603 ns        1.680 ns
clock skew (report)             0.365 ns        0.357 ns
ECO clock tree differences      0               0
ECO disturbance                 74 (0.10%)      74 (0.10%)
==============================  ==============  ==============

Setup lost 0.146 ns in the flow, because the spares take sites that the
logic used, and repair added 385 cells more than in release 1.1. Global route
overflow fell, which we take as the effect of another placement and not of
the spares. The clock report counts 174 spare flops among the clk_core sinks
(12 of them SRAM clock pins, as before) and 8 among clk_reg's.

Sign-off figures of the clean build are in runs/signoff.csv and in the
README.

Power
-----

Sign-off's power check of the clean build of commit 6517b23 gave 40.78 mW on
the workload, against 38.46 mW in release 1.1 and the goal of 46.5 mW. We
grouped its instance table as in runs/018:

=============================  ==========  ========  ==========  ========
group                          cells, 1.1  mW, 1.1   cells, 1.2  mW, 1.2
=============================  ==========  ========  ==========  ========
registers                      9,594       14.71     9,594       14.71
spare flops                                          182         0.92
spare logic and tie cells                            1,396       0.00
clock tree buffers             1,920       6.75      2,002       8.11
clock gates                    42          0.09      42          0.09
SRAMs                          12          13.00     12          13.00
other cells                    61,898      3.91      62,201      3.95
total                                      38.46                 40.78
=============================  ==========  ========  ==========  ========

The spare flops draw 0.92 mW, all of it internal power of their clock pins,
and the spare logic draws nothing, since its inputs never move. The tree has
82 more buffers for the 182 new sinks and draws 1.36 mW more, most of it the
switching of the clock pins it drives. The spares' share is therefore about
2.3 mW, or 5.6% of the workload's power. Clock tree buffers are the cells
whose names the tree builder and the trunk give (``clkbuf*``, ``clk_core_*``,
``clk_reg_*``).

Checks
------

* The floorplan check now checks the spares on every layout it reads:
  every group's mix, each spare's master, inputs on its own group's tie
  cells, outputs open, the clock of each spare flop, and the farthest row
  position (at most 165 um, sampled every 10 um on every fourth row). On the
  final DEF it reads 87 groups, 4 of them with clk_reg flops, 1,578 cells,
  2.09% of 75,418 standard cells, and 159.1 um at (1205, 6).
* ``make check-floorplan-cases`` fails each of three bad layouts with its
  fault: ``floorplan_spare_used`` (an output on a net),
  ``floorplan_spare_untied`` (an input on a port net) and
  ``floorplan_spare_resized`` (a ``sg13g2_buf_4`` for the buffer).
* ``make scan-shift`` on the final netlist of build/sp1 traces 9,594 scan
  flops on the 8 chains (398 + 2 x 1,313 + 5 x 1,314) and 182 spare flops off
  them, and every chain shows its pattern.
* ``make eco-equiv`` proves the ECO's final netlist of build/sp1_eco, spares
  included, equal to the RTL.

A whole sign-off run of build/sp1 passed every check up to LVS (28 groups,
LVS after 2,095 s) and was then stopped by the machine running out of memory
during DRC, with three other sign-off runs going. The clean ``make signoff``
below is the run of record.

Two clean builds
----------------

The clean ``make signoff`` ran in a fresh checkout of commit 6517b23 with an
empty build folder, and a second fresh checkout of the same commit built both
revisions with ``make eco-gds`` (464 s). Their final DEFs are the same, byte
for byte:

==============  ====================================================================
revision        sha256 of 6_final.def, both builds
==============  ====================================================================
base            767f03218a30a7ed12adbd0ba0b72de51c90839aad83bc32cd67dff8bb3abfe4
ECO             88b92b4b8089dd76d23394a88fbc368725591622edc60c0b9b109d80dd14ca08
==============  ====================================================================

build/sp1 and build/sp1_eco, built earlier from the same scripts, gave the
same two DEFs. The merged GDS files differ between builds, as the merge
writes the time into the file, so a later metal-only fix is judged on the
DEF.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` of commit 6517b23 took 5,007 s (83
minutes) and passed, with every project script:

::

    SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock report: insertion 1.680 ns (limit 3.000), skew 0.357 ns (limit 0.700)
    spares: 87 groups, 4 of them with clk_reg flops, 1578 cells, 2.09 % of 75418 standard cells, farthest row position 159.1 um from a group at (1205, 6)
    FLOORPLAN CHECK PASSED
    scan shift: 9594 scan flops, 9594 on 8 chains, 182 spare flops off the chains
    equivalence proved: .../rfe_eco/6_final.v
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    clock comparison: 0 differences from the base

=================================  ============  ============  ============
figure                             1.1           1.2 base      1.2 ECO
=================================  ============  ============  ============
setup, func slow                   +0.824 ns     +0.705 ns     +0.651 ns
hold, func fast                    +0.138 ns     +0.137 ns     +0.136 ns
setup, shift slow                                +1.824 ns     +1.824 ns
clock latency (sign-off)           1.451 ns      1.509 ns      1.509 ns
clock skew (sign-off)              0.243 ns      0.285 ns      0.282 ns
port skew                          0.100 ns      0.137 ns      0.135 ns
power on the workload              38.46 mW      40.78 mW      40.79 mW
IR drop                            0.042%        0.041%        0.041%
utilization                        53.7%         54.3%         54.3%
disturbed cells (ECO)              74                          74 (0.098%)
views against sign-off parasitics  0.031 ns      0.044 ns      0.0495 ns
=================================  ============  ============  ============

The rtl check leaves 12 of 31,535 compare points in the C1 Chien search on
random cycles (11 in release 1.1). The views' largest difference against
flat timing on sign-off's parasitics is ``cd_ready`` setup at the slow
corner, where the model is pessimistic, within the 0.05 ns margin of the
integration notes.

Release runs
------------

``signoff run --release`` on both configurations, in the same checkout after
the ``make signoff``:

::

    SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults

They took 2,093 s and 2,102 s. All 95 figures of the base and all 102 of the
ECO equal those of the ``make signoff`` runs, apart from the simulation time
of the rtl check (``rtl_simulation_s``). The record check compared 20 and 22
figures with runs/signoff.csv and passed.

Port entry of the sign-off command
----------------------------------

The ``tool:`` item of the README was tried again with sign-off 1.6d on
build/sp1_eco. A copy of signoff/rfe_eco.toml whose ``func`` constraints are
tests/cases/eco_short_budget.sdc (``cd_data[5]`` at 3.3 ns) passed the sdc
check again, 23 of 23 items in 510 s (build/signoff/tool_retry12), so the
limit stands and ``make eco-budget-case`` still stands in for it.
