013 ECO: corrected-data bus to the east edge
============================================

This run built the ECO revision with ``make eco`` and judged it with a whole
sign-off run of the ECO configuration. Its base was the routed 8-lane layout
of the frozen RTL of commit 23c3133 (the layout of record 011, "Read channel
budget, fusion mask and repair on extracted wires", final database of the
repair stage). The base is to be rebuilt at 4 lanes, so every figure here
belongs to that 8-lane base and is to be taken again on the new one.

What the ECO does
-----------------

The ECO reads the base's final database and its SPEF, and times the base at
the final budgets first. It then works in three stages, each saving its
database in build/rfe_eco:

* ``eco_pins``: the 74 ``cd_*`` pins go to the east edge in the written order,
  on Metal3 at a pitch of 6.72 um from y = 1,827.00 down to 1,336.44 um. Each
  port buffer moves to the row level with its pin at the core's east edge,
  and legalization runs with every other cell locked. The fill is removed
  before and placed again after. Only the 148 nets of the moved buffers lose
  their wires, and the incremental global route and the detailed route take
  them again.
* ``eco_repair``: extraction, then repair of slew, capacitance, setup and hold
  while a miss remains, with the clock tree's cells and nets held by
  dont-touch and unchanged cells locked.
* ``6_final``: checks, final database, DEF, netlist and SPEF. The GDS is
  merged as for the base, and the equivalence tool compares the ECO's netlist
  with the RTL.

Before anything else, the script checks that the constraints it has read hold
every ``cd_*`` port at 4.0 ns and every ``rc_*`` input at 4.2 ns (see Port
budgets below)::

    final budgets: cd_ready 4.0 ns, cd_* 4.0 ns, rc_* 4.2 ns held
    east pins: 74 pins from y 1827.00 to 1336.44 um, pitch 6.72 um
    east pins: 148 nets routed again
    eco repair round 0: setup 0.630 ns, hold 0.134 ns, 0 slew or capacitance misses
    final: 87719 base cells, 0 added, 74 moved, 0 resized, 0 removed, 0.08% disturbed
    equivalence proved: /var/cache/rfe-build-eco/rfe_eco/6_final.v

The detailed route ended with no violation after two passes, and the router
put 16 jumpers on long new nets against antenna rules. The antenna check of
the final stage found no violation. No repair round was needed, so the repair
stage wrote the routed database as it was. ``make eco`` took about a minute
on four threads, GDS and equivalence included.

The repair rounds had nothing to do on this base, so they were tried once on
a scratch copy of the ``eco_pins`` database with the hold floor and hold
margin raised to 0.2 ns. One round added 6,268 hold buffers, resized 236
cells and moved 70 of them in legalization, routed 12,524 nets again and
ended with no routing violation (from 2,202 after the first pass). It also
repaired 384 nets that lie within the 15% slew and capacitance margin but
below the limits. A round started by a single miss therefore costs several
hundred cells at least, which the 4% bound (about 3,500 cells) still allows.

Figures
-------

Flow figures on extracted wires at the final budgets, setup at the slow
corner (ns). The base column times the base layout with the ECO's
constraints, before any change.

=========================  ==========  ==========
figure                     base        ECO
=========================  ==========  ==========
``cd_*`` outputs (4.0)     +2.895      +2.591
``cd_ready`` (4.0)         +0.692      +0.630
``rc_*`` inputs (4.2)      +2.438      +2.438
``rc_ready`` (3.3)         +3.372      +3.372
worst setup                +0.692      +0.630
hold, slow and fast        +0.370,     +0.370,
                           +0.134      +0.134
=========================  ==========  ==========

The worst path of the ECO runs from ``cd_ready`` through its buffer tree into
``u_out.cd_data[46]``, as in the base. The output paths lose 0.3 ns to the
longer wire from each output register to its buffer at the east edge.

Sign-off figures of the ECO, from ``signoff run signoff/rfe_eco.toml --out
build/signoff_eco_whole`` (40 minutes):

==============================  =================================================
figure                          ECO
==============================  =================================================
setup, func, slow               +0.479 ns, ``cd_ready`` to ``u_out.cd_data[46]``
output setup, func, slow        +2.671 ns, ``u_out.cd_data[61]`` to ``cd_data[61]``
hold, func, fast                +0.126 ns
clock latency, skew             1.616 ns, 0.396 ns (port registers 0.096 ns)
electrical                      0 pins over; worst capacitance 284 fF of 300
DRC, LVS, routing               0 violations, 0 faults, 0 router violations
IR drop                         0.094% (``VDD``)
cells added, removed            0, 0
cells moved, resized            74, 0
disturbed cells                 74, 0.084% of 87,719 (limit 4%)
nets rerouted                   150
==============================  =================================================

Clock tree
----------

The frozen check compares every clock-tree gate (master, driver, place and
orientation) and every sink's clock driver with the base's final DEF, and
found no change::

    PASS  frozen       7 of 7 items passed, 892 s
            note: pins: frozen.except allows 74 changes
            note: pin_order: frozen.except allows 74 changes

``make eco-clock-tree`` prints the same comparison as a table, from the two
final DEFs, with the clock nets the tree builder marked::

    clock tree      base     eco    same changed   added removed
    buffers         1714    1714    1714       0       0       0
    gates              8       8       8       0       0       0
    sinks          10114   10114   10114       0       0       0
    clock comparison: 0 differences from the base

The clock report of the ECO's layout gives 1.757 ns of insertion and
0.410 ns of skew, as the base's did, and the scan shift of the ECO's netlist
passes through all eight chains.

Port budgets
------------

The ECO's constraints set ``cd_*`` to 4.0 ns and ``rc_*`` inputs to 4.2 ns,
and sign-off times them so: its constraints as read
(``timing/func/slow_1p08V_125C/effective.sdc``) have
``set_input_delay 4.000000 ... cd_ready``, ``set_output_delay 4.000000 ...
cd_valid`` and ``set_input_delay 4.200000 ... rc_valid``, and its slack items
above come from them. The sdc check passed with 23 of 23 items.

The bar that the sdc check holds each port to is another matter. Included
files go first and the first ``[[timing.port]]`` entry that matches binds, so
in func the locked ``cd_*`` entry (3.3 ns) binds ahead of the ECO's own entry
(4.0 ns). The check asks only that the SDC's ``-max`` be at least 3.3 ns, and
would pass an ECO SDC left at the base budget. In shift no locked entry names
``cd_*`` or ``rc_*``, so there the ECO's entries bind at 4.0 and 4.2 ns. This
is a limit of sign-off with a second configuration under the same locked
file (tool). The ECO's first and last stages stand in for it: they read
back the constraints as the timer holds them and stop when a ``cd_*`` port is
below 4.0 ns or an ``rc_*`` input below 4.2 ns. ``make eco-budget-case`` feeds
the first stage a copy of the constraints with ``cd_data[5]`` at 3.3 ns, and
the stage stops before it changes anything::

    cd_data[5] output delay 3.3000 ns is below the final 4.0 ns
    Error: pins.tcl, 11 1 ports below their final budgets

Whole sign-off run
------------------

::

    SIGNOFF FAIL rfe_eco (not signed off): 28 passed; failed: lock, mutants, record; not applicable: rebuilt, levels, faults

All checks that judge the layout, the timing and the logic passed, frozen and
the disturbance goal among them. The three failures are not the ECO's:

* ``lock``: the locked limits gained an outline goal (die area at most
  5,074,600 um2) after the commit this run started from. The die is
  5,074,583 um2 and meets it once the copy is updated.
* ``mutants``: the simulator fault of record 010, "Mutant check on the flat
  RTL", as for the base. The pending list has a row for ``rfe`` only, and the
  ECO's configuration needs one of its own.
* ``record``: the table of sign-off figures has no row for ``rfe_eco`` yet.
  The ECO's figures are to be recorded with ``--record`` on the 4-lane base.

Not run here
------------

``make signoff`` as a whole (base and ECO from a clean checkout) was not run,
because it would rebuild this 8-lane base. The views of both revisions were
written with ``make views``. The kit's extra DRC rules and density were left
out, as in the base's runs.
