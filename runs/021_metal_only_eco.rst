021 Metal-only ECO with spare cells
===================================

The base layers now carry 87 spare groups (flow/spares.tcl). This run brought
up the stage that changes a routed final database in metal and vias alone,
``eco/metal.tcl``, and judged a logic-neutral patch on each revision. Both
starts were copies of the spare layouts in build/metal_src (6_final of the
base and of the ECO revision). Their final DEFs are byte for byte those of
the clean builds of release 1.2's commit 6517b23 (sha256 767f0321... for the
base and 88b92b4b... for the ECO revision), so every figure here belongs to
the release's layouts.

What the stage does
-------------------

The stage reads the start's final database and constraints, and checks the
whole patch before it changes anything. A pin that a ``connect`` names must
belong to a spare that is not yet in use, a ``move`` must name a pin of an
existing cell outside the spare groups, and every net that the patch touches
must keep exactly one driver. It then times the start on its own SPEF, read at
each corner's capacitance, connects the pins, destroys the wires of every net
that gained or lost a pin (the spares' tie nets among them) and routes them
again with the incremental global route and the detailed route. After
routing it stops if any instance, fill and taps included, differs from the
start in name, master, place, orientation or status, if the design rule check
or the antenna check finds a violation, or if a patched net has no wire. The
final database, DEF, netlist and SPEF are written to the build folder with
``reports/metal_eco.rpt``, and the Makefile merges the GDS as for the other
revisions.

The patch
---------

``tests/cases/metal_neutral_base.patch`` and ``metal_neutral_eco.patch`` hold
the same eleven pin changes, because every cell and net they name exists in
both revisions:

=============================  ============  ==============  ==============  ========  ===========  ==========
spares                         net           driver          load            clock     setup, slow  hold, fast
=============================  ============  ==============  ==============  ========  ===========  ==========
``spare_04_06_buf_0``          ``_009233_``  ``_059843_/Y``  ``_059876_/B``  clk_core  +3.688 ns    +0.751 ns
``spare_03_00_buf_0``          ``_029378_``  ``_079988_/Y``  ``_079992_/C``  clk_reg   +15.318 ns   +0.313 ns
``spare_08_09_inv_0``, ``_1``  ``_027987_``  ``_078597_/Y``  ``_078599_/A``  clk_core  +3.446 ns    +0.746 ns
=============================  ============  ==============  ==============  ========  ===========  ==========

Slack is that of the worst path through the net on the base, before the
patch. We chose the nets among those with a fanout of one to three, no scan,
clock or reset load, over 2 ns of setup and 0.25 ns of hold slack, and every
pin within 25 um of a group. Each of the three lies within 8 um of the
buffer of the nearest group, whose spares it uses.

Results
-------

``make metal-eco-gds METAL_BASE=build/metal_src/rfe`` (into build/metal/base)
and ``make metal-eco-gds METAL_BASE=build/metal_src/rfe_eco
METAL_BUILD=build/metal/eco METAL_PATCH=tests/cases/metal_neutral_eco.patch
METAL_SDC=constraints/eco_func.sdc`` each ran in 14 to 22 s on 8 threads
over the runs of this record.
From build/metal/base/reports/metal_eco.rpt::

    nets rerouted: 10, of which 10 by the patch
    cells: 267575, none added, removed, moved or resized
    drc: 0 violations, antenna: 0 violations
    _059876_/B: setup 3.688 to 3.580 ns, hold 0.751 to 0.789 ns
    _079992_/C: setup 15.318 to 15.195 ns, hold 0.313 to 0.358 ns
    _078599_/A: setup 3.446 to 3.308 ns, hold 0.746 to 0.789 ns

The ten nets are the three patched nets, the four new ones and the three tie
nets that lost a pin. The router moved no other net, and the detailed route
closed with no violation in its first pass. Worst slack of the whole design,
flow extraction at each corner's capacitance (ns):

========================  ==============  ==============
figure                    base            ECO revision
========================  ==============  ==============
setup, slow               +0.639, +0.639  +0.639, +0.639
setup, fast               +3.241, +3.241  +2.722, +2.722
hold, slow                +0.313, +0.313  +0.313, +0.313
hold, fast                +0.137, +0.137  +0.137, +0.137
run time                  16 s            14 s
========================  ==============  ==============

Each pair is before and after the patch. The worst paths lie elsewhere, so
the patch moves only the slack of the three nets: each buffer costs about
0.11 ns of setup and the inverter pair 0.14 ns, and each adds 0.04 ns of hold.

Sign-off
--------

Each revision was judged with its case configuration, from
``signoff run tests/cases/metal_neutral_base.toml --only
frozen,timing,drc,lvs,equiv --out build/signoff/metal_base`` and the same for
``metal_neutral_eco.toml`` into build/signoff/metal_eco, side by side:

Both runs took 34 minutes. Lines of the base's log, and both verdicts::

    PASS  equiv        6 of 6 items passed, 310 s
    PASS  frozen       8 of 8 items passed, 512 s
    PASS  slack        39 of 39 items passed, 347 s
    PASS  lvs          11 of 11 items passed, 1856 s
    PASS  drc          3 of 3 items passed, 2040 s
    SIGNOFF PARTIAL metal_neutral_base (not signed off): 12 passed; not run: lock, ...
    SIGNOFF PARTIAL metal_neutral_eco (not signed off): 12 passed; not run: lock, ...

All twelve checks of the five groups passed on both revisions: equiv,
frozen, drc, lvs, and the timing group (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions). Sign-off's own figures:

===============================  ===========  ============
figure                           base         ECO revision
===============================  ===========  ============
setup, func, slow                +0.705 ns    +0.651 ns
setup, func, fast                +3.241 ns    +2.740 ns
hold, func, slow                 +0.324 ns    +0.324 ns
hold, func, fast                 +0.137 ns    +0.136 ns
setup and hold, shift            +1.824 ns,   +1.824 ns,
                                 +0.137 ns    +0.136 ns
clock skew (port registers)      0.285 ns     0.282 ns
                                 (0.137 ns)   (0.135 ns)
DRC violations                   0            0
cells changed                    0            0
nets rerouted                    10           10
===============================  ===========  ============

The frozen check held ``base_layers``, ``placement``, ``pins``,
``pin_order``, ``outline``, ``ports``, ``clock_tree`` and ``logic`` against
the final DEF of each revision, and counted 0 cells added, removed, moved or
resized and 10 nets rerouted. Only ``netlist`` was left out, because the patch
changes connections by design.

The case configurations now take the start layouts from the folder in
their ``layouts`` variable, build by default. After a rebuild of build/rfe
and build/rfe_eco from the same commit (the same DEFs again), ``make
metal-eco-gds`` with its defaults, and the same for the ECO revision, wrote
the same patched DEFs as before, and ``signoff run
tests/cases/metal_neutral_base.toml --only frozen`` (and the same for
``metal_neutral_eco.toml``) passed 8 of 8 items on each revision, with 0
cells added, removed, moved or resized and 10 nets rerouted
(build/signoff/metal_base_frozen, build/signoff/metal_eco_frozen).

Bad patches
-----------

``make metal-eco-cases`` runs seven bad patches and four route hooks. It ran
on each revision, with the variables of its ``metal-eco`` run above and
``METAL_CASES=build/metal/cases_eco`` for the ECO revision. Every case stopped
with the message on its first line and wrote no database, on both revisions,
and a missing patch file stopped the stage too:

=================================  ==================================================
case                               message
=================================  ==================================================
``metal_bad_not_spare``            ``_059843_ is not a spare cell``
``metal_bad_twice``                ``spare_04_06_buf_0/A is named twice``
``metal_bad_patched``              ``spare spare_04_06_buf_0 is already in use``
``metal_bad_new_cell``             ``no cell metal_new_buffer, and a metal-only ECO adds none``
``metal_bad_resize``               ``'resize' changes a cell, ...``
``metal_bad_two_drivers``          ``net _009233_ would have 2 drivers``
``metal_bad_no_driver``            ``net metal_core_buffered would have no driver``
``metal_hook_moved_fill``          ``cells added, removed, moved or resized after routing: 1``
``metal_hook_blockage``            ``DRC violations after routing: 65``
``metal_hook_antenna_ratio``       ``antenna violations after routing: 56954``
``metal_hook_unrouted``            ``net metal_core_buffered has no wire after routing``
=================================  ==================================================

``metal_bad_patched`` applies the neutral patch to the output of
``metal-eco``, where its spares are in use. The hook cases apply the neutral
patch and then spoil the routed database: a fill cell moved by one site, a
Metal2 blockage over the new buffer's wires, Metal2's area ratio cut from 20
to 0.5, and one new net's wire destroyed.

Not checked
-----------

* The start layouts themselves were not judged by sign-off here, so the
  table above has no sign-off column from before the patch.
* The patches name nets by their synthesized names (``_009233_`` and the
  like). A rebuild from the same RTL and scripts keeps them, but a changed
  synthesis may rename them, and the patches must then be written again.
* The router may cure an antenna violation with a new cell. The check after
  routing stops the stage then, but nothing here made the router try.
* The sign-off runs left out every group but frozen, timing, drc, lvs and
  equiv, so power, IR drop, routing, antenna and the bench on the netlist
  (gatesim) were not run on the patched layouts.
