018 Release 1.1: clock gates on the register banks
===================================================

Release 1.1 cuts the workload's power from 58.1 mW to 38.5 mW by clocking 34
register banks through gates of their own. The function, the outline, the
SRAMs, the pin plan and every other target stay as in release 1.0.1. The RTL
changed after its freeze for this reason alone, and was frozen again at
commit be9ed47.

Where the power went
--------------------

Sign-off's power check simulates the workload run of the top-level testbench
on the final netlist and reports each instance at the typical corner. We
grouped its instance table by cell type and by the unit in the instance path.
Release 1.0.1 (runs/017) gave 58.07 mW:

* 9,594 registers drew 29.66 mW, almost all of it internal power of the clock
  pin. The 3,799 registers behind no gate drew about 5 uW each, the gated C2
  and C1 registers about 2 uW, because their one datapath gate is open for
  the whole decode.
* 7,742 registers loaded under an enable, which synthesis builds as a
  multiplexer in front of each bit.
* 1,639 clock buffers drew 11.48 mW and the twelve SRAMs 13.00 mW.

Gates
-----

Each new gate clocks a bank whose registers share one load enable, through the
existing ``rfe_clock_gate`` wrapper with ``scan_en`` as its test enable. The
enable is the bank's old load condition, from registers through shallow
logic. Two of them are narrowed further: the aligner's pass counters are
clocked only on a non-zero increment, and the iteration control's copies of
the failed rows and columns only when the copy would change. The banks are
listed in the specification (section Clock gates).

=====================================  =========  =========
figure                                 1.0.1      1.1
=====================================  =========  =========
clock gates                            8          42
registers behind a gate                5,795      8,023
synthesized cells                      69,624     60,254
placed cells (final)                   80,925     73,454
cell area, um2                         1,289,082  1,237,858
utilization                            54.8%      53.7%
=====================================  =========  =========

The enable multiplexers are gone, so the netlist is 9,370 cells smaller. The
outline stays as released, so the utilization drops to 53.7%.

Proof against the RTL of release 1.0
------------------------------------

``make equiv-frozen`` synthesized the gated RTL (commit ed34194) and proved
it equal to the RTL of commit c7cd810, cycle by cycle at the ports, with the
registers free and the SRAMs compared at their pins::

    compare points: 2771 (107 outputs, 24 register inputs, 2640 SRAM pins), 2771 compared, UNSAT
    equivalence proved in 367 s: build/rfe/1_synth.v against 31 RTL files

The equivalence job takes a gated register and one behind an enable
multiplexer as the same. The synthesis stages no longer guide the proof
(5,796 compare points are left to the full search), so it took 367 s on a
loaded machine against 23 s before. ``make equiv-frozen-case`` still fails on
its changed frozen RTL.

SRAM selects
------------

Every cycle that selects a macro reads or writes it, since the wrapper reads
whenever it does not write. We counted the selects on the workload with a
simulation probe that is not part of the project:

* At 4 lanes fusion reads each pass-store word on two cycles in a row, 2,048
  of 6,144 selects a store (about 2.7 mW by the SRAM's Liberty).
* C1 reads each decode-bank word twice, 3,066 of 13,940 symbol selects (about
  1 mW). The map macro is read on every C2 read, whose data only C1 uses,
  2,056 of 12,334 map selects (about 0.25 mW).
* Passes outside a set's mask are read too. The workload has none, but the
  decode and limits runs read up to 8,192 such words a store.

None of these was changed. The proof above compares the macros at their
pins, so any change to when a macro is selected would fail it and need
another argument, and the target is met without them.

Layout
------

=====================================  ===================  ===================
figure                                 1.0.1 (runs/017)     1.1
=====================================  ===================  ===================
placed setup (ns)                      +0.063               -0.343
tree setup (ns)                        +0.942               +0.920
global route setup (ns), overflow      +0.956, 2,105        +0.941, 2,134
final setup (ns)                       +0.949               +0.785
final hold, slow and fast (ns)         +0.342, +0.138       +0.311, +0.138
clock buffers                          1,639                1,920
clock report insertion, skew (ns)      1.548, 0.359         1.603, 0.365
detailed route violations              0                    0
=====================================  ===================  ===================

* The placed miss (4.1% of the period, within the plan's 5%) runs from
  ``u_c2.u_control.request_kind[0]`` to ``u_c2.u_control.address[4]``. The
  tree stage's repair met it. The worst final path runs from
  ``u_c2.u_control.solver_pair[1]`` into the even C2 solver.
* The clock report counts the same 9,208 ``clk_core`` sinks, SRAM clock pins
  included. The 34 new gates added 281 clock buffers and 55 ps of insertion
  delay, and skew stayed within 6 ps.
* The gates' enables have at least 1.40 ns of setup slack at the slow corner
  (``u_align.u_skid_first_gate``) and at least 0.90 ns of hold slack, read by
  a timing report on the final layout with sign-off's slow parasitics. Sign-off
  times the same checks with its setup and hold at every corner in both modes.

Power
-----

The clean ``make signoff`` of commit ed34194 (below) gave 38.46 mW, 33.8%
below release 1.0.1 and 34% below release 1.0's 58.2 mW, against the goal
of 46.5 mW:

=============================  ============  ==========  ==========  ========
group                          cells, 1.0.1  mW, 1.0.1   cells, 1.1  mW, 1.1
=============================  ============  ==========  ==========  ========
registers                      9,594         29.66       9,594       14.71
clock tree buffers             1,639         11.48       1,920       6.75
clock gates                    8             0.03        42          0.09
SRAMs                          12            13.00       12          13.00
other buffers and inverters    21,232        2.25        17,913      2.24
other logic                    48,448        1.65        43,985      1.67
total                                        58.07                   38.46
=============================  ============  ==========  ==========  ========

Register power by unit (mW):

=============  ======  ======
unit           1.0.1   1.1
=============  ======  ======
``u_c2``       9.04    3.04
``u_align``    4.72    2.58
``u_iter``     4.56    0.69
``u_c1``       3.62    3.64
``u_regs``     2.52    0.40
``u_fuse``     2.28    2.26
``u_out``      1.51    0.68
others         1.40    1.43
=============  ======  ======

Most of what is left lies in C1, whose datapath gate was not split, in the
fusion pipeline and in the aligner's link, output and write-data registers,
which load on every cycle. The SRAMs are now a third of the power.

Several gated banks (the failed-column copies, the C2 stores and lane loads)
hardly open on the workload, so part of the saving belongs to that
workload.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
ed34194 with an empty build folder, in 86 minutes. Its two sign-off runs
were recorded in runs/signoff.csv::

    SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=========================================  ====================  ====================
figure                                     base                  ECO
=========================================  ====================  ====================
setup, slow corner (ns)                    +0.824                +0.824
hold, fast corner (ns)                     +0.138                +0.138
clock latency, skew, port skew (ns)        1.451, 0.243, 0.100   same tree
static IR drop                             0.042%                0.042%
power on the workload (goal 46.5 mW)       38.46 mW              38.48 mW
coverage, lines and branches               99.4%, 97.8%          same RTL
mutants, all and control                   26 of 30, 19 of 20    same RTL
locked bench                               14 of 14 runs         same RTL
DRC, LVS                                   0, pass               0, pass
ECO disturbance                                                  74 moved, 0.10%
=========================================  ====================  ====================

The project's scripts passed on both final layouts: the clock report
(insertion 1.603 ns, skew 0.365 ns over 9,208 sinks; port registers within
0.100 ns of the ``clk_core`` mean and 0.013 ns of the ``clk_reg`` mean), the
floorplan check (53.7%, scan group in order), the scan shift through all 8
chains on both final netlists, the four-state reset check, the ECO's
equivalence proof, budgets and clock tree comparison (1,920 buffers, 42
gates, 9,606 sinks, no difference), and the view comparisons (largest
difference 0.004 ns on the block's own extraction and 0.031 ns on
sign-off's, against limits of 0.02 and 0.05 ns).

Then ``signoff run --release`` ran on both configurations in the same
checkout, with the recorded figures, side by side (37 and 46 minutes)::

    SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the release runs equals that of the ``make signoff`` runs
(95 figures of the base and 102 of the ECO compared, the simulation time
aside), and so the figures above and in the README. The ECO's release run
passed ``frozen`` (7 of 7), ``record`` (22 of 22) and its five goals, among
them ``die_area_um2`` 4.9078e+06 against the locked 4,907,800,
``disturbed_pct`` 0.10 against 4 and ``power_mw`` 38.48 against 46.5.

A first clean ``make signoff`` of the same commit, on an earlier machine,
gave the same figures in 109 minutes, but its release runs were cut off when
that machine stopped. The runs above replace it; none of its files is kept.

Port budget entries of the ECO
------------------------------

The ``tool:`` limit of runs/013 was tried again with sign-off 1.6d on the
build above. A copy of signoff/rfe_eco.toml, not committed, whose ``func``
constraints are tests/cases/eco_short_budget.sdc (the ECO's constraints with
``cd_data[5]`` at 3.3 ns), ran with ``--only sdc`` in its own output folder::

    PASS  sdc          23 of 23 items passed, 529 s
            pass output_delay/func: holds at 3 corners

The locked ``cd_*`` entry still binds first in ``func``, so the check passes a
3.3 ns output budget that the ECO's own entry (4.0 ns) forbids. The ECO's
first and last stages still stand in for it (``make eco-budget-case``).

Mutants
-------

The draw on the gated RTL caught 26 of 30 (bar 26) and 19 of 20 in control
logic. Four survivors are those of release 1.0 (runs/015), at new line
numbers. The fifth is new:

* ``rfe_align.v:562``: ``fill_end_row`` is never reset. No test can see it.
  The register is read only through ``fill_last_word``, which is low while
  ``fill_active`` is low, and ``fill_active`` resets to 0 and rises only in
  the same cycle in which ``fill_end_row`` is loaded. This is our argument,
  and the tool did not prove it.

What was not run
----------------

* The effect of the gates on test coverage in capture mode (no ATPG is run
  for this block).
* No unit bench checks a new gate's enable on its own. The proof against the
  frozen RTL covers every enable.
* The ECO's first stage times the base on the base's nominal SPEF, so its
  base column (setup 0.924 ns) is optimistic against the corner extraction
  that every other stage uses. The ECO's own stages and sign-off are not
  affected.
