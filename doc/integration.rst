Markdorf-RFE integration notes
==============================

The block ``rfe`` is one flat hard macro. Its ports and registers are
specified in the Markdorf-RFE interface, and its floorplan and clocking in
the Markdorf-RFE specification. These notes cover what the top needs beyond
them.

Release 2.4 keeps release 2.0's footprint, pins and speed grades, with one
RTL fix and both revisions laid out again (section Release 2.4 below, which
gives its figures for the top). Release 2.3 did the same with two RTL fixes
(section Release 2.3). Release 2.1 keeps release 2.0's footprint,
pins and speed grades and brings the cell area down to the outline's 54%
(section Release 2.1 below). Release 2.0 builds both revisions again at
133 MHz on release 1.3's footprint, with revision 1.3's function in the RTL, and signs the same two
layouts off at 120 and at 133 MHz (section Release 2.0 below, which gives
its figures). Release 1.3 is release 1.2's two layouts with revision 1.3
patched in metal and vias alone (section Revision 1.3 below). The other
figures below are read from
the two layouts of release 1.2 (commit 6517b23, the gated RTL frozen at
commit be9ed47, four lanes), the base as built by ``make gds`` and the ECO as
built by ``make eco``, both from the clean ``make signoff`` of release 1.2,
unless they name release 1.3. Each figure names the command or
sign-off run that made it. The sign-off run of release 1.2 is the whole
sign-off of the base layout, and the ECO's sign-off run that of the ECO
layout. Where a figure is taken from the base alone, the text gives the
reason that it holds for the ECO too.

Revisions
---------

We deliver two revisions of the same RTL. The base revision keeps the
corrected-data bus on the north edge and closes it at the base budget. The ECO
revision is built from the base's final database. It moves the bus to the
east edge, with the bus's 74 port buffers, and closes it at the final budget.
Every other cell, the clock tree, the SRAMs, the outline and every other pin
are the same in both. The ECO's disturbance report (``make eco``) counts 74 of
the base's 75,417 cells moved and none added, removed or resized (0.10%), and
the equivalence tool proves the ECO's netlist equal to the RTL in the same run.

==========  ===================  ====================  ============================================
revision    ``cd_*`` pins        ``cd_*`` budget       constraints
==========  ===================  ====================  ============================================
base        north edge, Metal2   3.3 ns in and out     ``constraints/func.sdc``, ``shift.sdc``
ECO         east edge, Metal3    4.0 ns in and out     ``constraints/eco_func.sdc``, ``eco_shift.sdc``
==========  ===================  ====================  ============================================

Both revisions carry 87 spare groups (1,578 cells) in their base layers, for
a later fix in the metal and via layers alone. A metal-only fix with the
spares changes the block's metal and vias, its netlist, its GDS and its
timing views. Its LEF, pins and outline stay as delivered, and the top's
floorplan needs no change for it. The spares draw about 2.3 mW on the
workload, 0.92 mW in the spare flops and 1.36 mW in the extra clock buffers
that serve them (sign-off run of release 1.2, power check).

Revision 1.3
~~~~~~~~~~~~

Release 1.3 changes three points of the function (Markdorf-RFE interface,
section Revision 1.3). The top sees them as follows:

* ID reads ``0x5246_02_04``. Software that checks the version must accept
  0x02.
* A write of 0 to the iteration limit stores 4.
* ``rc_ready`` falls inside an open set while ``enable`` is 0, so the read
  channel's sender must hold a beat for as long as ``enable`` is 0. Nothing
  else of the link changes.

Both revisions took the change in metal and vias alone. Every cell of release
1.2, fill and taps included, keeps its master, place and orientation, and the
clock tree, pins and outline are unchanged (sign-off frozen check of release
1.3 against release 1.2, both revisions). The LEF written from the layouts of
release 1.3 is the one of release 1.2, byte for byte, so the top's floorplan
and abstract need no change. The GDS differs in Metal1 to Metal5 and Via1 to
Via4 alone (``make mask-compare``), and the netlist differs in the 21 pin
connections of the patch, five of them to spares of group ``spare_03_00``.
The top must take the new GDS, netlist, SPEF and timing models of release
1.3.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the same block at two speed grades: ``clk_core`` at 8.333 ns
(120 MHz) or at 7.5 ns (133 MHz). Both revisions are built at 7.5 ns and
each layout is signed off at both periods. For the top:

* Footprint. The die, the SRAMs' places and orientations, every pin with
  its layer, shape, place and order, and the power grid are those of release
  1.3, which are release 1.2's. ``make release-checks`` compares each
  revision's final DEF with release 1.2's of the same revision and finds no
  difference (footprint check), and sign-off's frozen check holds the base's
  pins, pin order, outline and ports against release 1.2's base. The top's
  floorplan needs no change. Every cell, net and wire inside the block is
  new, so the top takes the new GDS, LEF, netlist, SPEF and timing models.
* Function. Revision 1.3's (section Revision 1.3 below), from the same RTL.
* Port budgets are unchanged in nanoseconds (below), so at 133 MHz the
  block's own share of each port path is 0.833 ns shorter, and the top's
  share is the same as at 120 MHz.
* Views. ``make views`` writes each revision's views for both grades, into
  views_133/ (7.5 ns) and views_120/ (8.333 ns) of the revision's build
  folder. The two folders differ only in ``func.sdc``, which states the
  grade's period and reads nothing from the environment, so a top's session
  with ``CORE_PERIOD`` set still times ``clk_core`` at the grade
  (``make views-period``). The timing models hold no period, and those of
  the two grades are the same file (below).
* SRAM clock lead. The clock tree gives each SRAM's clock pin a lead on the
  mean clock arrival at its capture registers (section SRAM clock timing
  below). It lies inside the block and needs nothing from the top beyond the
  block's own insertion delay.

Release 2.4
~~~~~~~~~~~

Release 2.4 rebuilds both revisions on release 2.0's footprint. For the top:

* Footprint. Die, SRAM places and orientations, pins with their layers,
  shapes, places and order, and the power grid are release 2.0's (``make
  footprint-check`` on both revisions). Every cell, net and wire inside is
  new, so the top takes the new GDS, LEF, netlist, SPEF and timing models.
* Function at the ports is revision 1.3's, with one fix (Markdorf-RFE
  interface, section Registers): the first set after a core reset takes the
  number after the last one the register side has taken also when a
  register reset follows. No port's timing or protocol changes.
* Timing of the clean ``make signoff`` (runs/030): setup +0.280 ns on both
  revisions at 7.5 ns, +1.113 ns at 8.333 ns; hold +0.086 ns at the fast
  corner, +0.163 ns at the SRAM inputs. Insertion delay 1.815 ns and skew
  0.624 ns (clock report), 1.465 ns mean arrival of the port registers at
  the slow corner; port registers within 0.147 ns of it (``clk_core``) and
  0.045 ns (``clk_reg``). Workload power 39.15 mW at 120 MHz and 43.43 mW
  at 133 MHz (base).
* Views. The timing models stand within 0.0050 ns of flat timing on the
  block's own extraction and 0.0391 ns on sign-off's parasitics, at both
  grades and on both revisions, inside the 0.05 ns margin that the top
  keeps.
* SRAM clock leads read 0.212 to 0.367 ns on sign-off's parasitics (section
  SRAM clock timing). They stay inside the block.

Release 2.3
~~~~~~~~~~~

Release 2.3 rebuilds both revisions on release 2.0's footprint. For the top:

* Footprint. Die, SRAM places and orientations, pins with their layers,
  shapes, places and order, and the power grid are release 2.0's (``make
  footprint-check`` on both revisions). Every cell, net and wire inside is
  new, so the top takes the new GDS, LEF, netlist, SPEF and timing models.
* Function at the ports is revision 1.3's, with two fixes (Markdorf-RFE
  interface, section Registers): the first set after a core reset takes the
  number after the last one the register side has taken, and at 8 lanes an
  iteration keeps to its 1,100 cycles. No port's timing or protocol changes.
* Timing of the clean ``make signoff`` (runs/029): setup +0.290 ns (base)
  and +0.291 ns (ECO) at 7.5 ns, +1.123 and +1.124 ns at 8.333 ns; hold
  +0.074 ns at the fast corner, +0.160 ns at the SRAM inputs. Insertion
  delay 1.927 ns and skew 0.468 ns (clock report), 1.701 ns mean arrival at
  the slow corner; port registers within 0.134 ns of it (``clk_core``) and
  0.030 ns (``clk_reg``). Workload power 39.60 mW at 120 MHz and 43.92 mW at
  133 MHz (base).
* Views. The timing models stand within 0.0056 ns of flat timing on the
  block's own extraction and 0.0320 ns on sign-off's parasitics, at both
  grades and on both revisions, inside the 0.05 ns margin that the top
  keeps.
* SRAM clock leads read 0.214 to 0.375 ns on sign-off's parasitics (section
  SRAM clock timing). They stay inside the block.

Release 2.1
~~~~~~~~~~~

Release 2.1 rebuilds both revisions of release 2.0 with less cell area
(53.88% of the core against 55.66%) and the C2 restore copy removed. For
the top:

* Footprint. Die, SRAM places and orientations, pins with their layers,
  shapes, places and order, and the power grid are release 2.0's. ``make
  release-checks`` compares each revision's final DEF with release 2.0's of
  the same revision (rebuilt from its commit) and finds no difference. The
  top's floorplan needs no change. Every cell, net and wire inside is new,
  so the top takes the new GDS, LEF, netlist, SPEF and timing models.
* Function at the ports is revision 1.3's. C2 takes up to 5 more cycles for
  each group that it solves, so a set's decoding may take longer; the
  iteration counts stay within their limit (specification, section Area
  recovery (release 2.1)). No port's timing or protocol changes.
* Timing of the clean ``make signoff`` (runs/027): setup +0.210 ns (base) and
  +0.203 ns (ECO) at 7.5 ns, +1.043 and +1.036 ns at 8.333 ns; hold +0.085
  ns at the fast corner, +0.174 ns at the SRAM inputs. Insertion delay 1.956
  ns and skew 0.666 ns (clock report), 1.555 ns mean arrival; port registers
  within 0.240 ns of it (``clk_core``) and 0.038 ns (``clk_reg``). Workload
  power 39.08 mW at 120 MHz and 43.39 mW at 133 MHz, IR drop 0.044%.
* Views. The timing models stand within 0.0082 ns of flat timing on the
  block's own extraction and 0.0339 ns on sign-off's parasitics, at both
  grades and on both revisions, inside the 0.05 ns margin that the top
  keeps. Each corner's model is written in a session of its own.
* SRAM clock leads read 0.122 to 0.288 ns on sign-off's parasitics; seven
  are above the 0.20 ns aimed at (README, open items). Every read keeps
  +0.209 ns of setup at 7.5 ns. The leads stay inside the block.

The sections below give release 2.0's and earlier releases' figures, where
they differ.

Views
-----

``make views`` writes the hand-off views of each revision for each speed
grade: the base's into build/rfe/views_133/ and build/rfe/views_120/, the
ECO's into build/rfe_eco/views_133/ and views_120/, each from its own final
database and constraints. The files of a folder are those in the table
below, and the figures in it are those of release 1.2's views (views/ then).
In the clean ``make signoff`` of release 1.2 it
wrote every view of both revisions without redoing a stage of either layout:

============================  ================================================  ============  ============
file                          content                                           base          ECO
============================  ================================================  ============  ============
``rfe.gds``                   layout, cells and SRAMs merged from the PDK       93.3 MB       93.3 MB
``rfe.lef``                   abstract, every used layer blocked over the die   125 kB        120 kB
``rfe_slow.lib``              timing model, slow corner (1.08 V, 125 C)         837 kB        831 kB
``rfe_fast.lib``              timing model, fast corner (1.32 V, -40 C)         848 kB        842 kB
``rfe_slow.spef``             parasitics, slow corner, capacitance x 1.12       114.0 MB      114.0 MB
``rfe_fast.spef``             parasitics, fast corner, capacitance x 0.88       114.0 MB      114.0 MB
``rfe.v``                     final netlist with scan                           16.2 MB       16.2 MB
``func.sdc``, ``shift.sdc``   the revision's constraints by mode                4.4, 3.5 kB   4.3, 3.8 kB
============================  ================================================  ============  ============

Both GDS files hold the one top cell ``rfe`` with the die as its bounding box,
and both LEF files carry all 284 pins. The two LEF files differ in the
``cd_*`` pins and their antenna data alone.

Each corner's session extracts the final layout with the kit's extraction
rules, writes that corner's SPEF and writes the corner's timing model from it.
Resistance is nominal at both corners. Capacitance is scaled as sign-off
scales it, by 1.12 at the slow corner and by 0.88 at the fast corner, through
the unit line of the file (``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``), so a
reader of the SPEF must honour that line. The final database keeps the via
resistances of the router's wire estimate, a tenth of those in the technology
LEF (2 ohm for a ``Via1`` cut instead of 20), so the session first sets the
cut layers to sign-off's values: 22 ohm for ``Cont``, 20 ohm for ``Via1`` to
``Via4``, 4 ohm for ``TopVia1`` and 2.2 ohm for ``TopVia2``.
With them the base's ``rfe_slow.spef`` adds up to 13.10 MOhm of resistance,
against 13.15 MOhm in the slow parasitics of the sign-off run of release 1.2,
and to 3% more capacitance (846 against 822 pF).

Each timing model is written in a session that holds only its own corner, so
that the fast model does not carry slow delays. The models are written without
the block's port drivers, since the top's own cells drive the ports, and with
the clock tree as built, so their clock-to-output and setup values include the
block's insertion delay (below). The models are written from the functional
constraints alone, so the top times scan shift from ``shift.sdc`` and the
netlist.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` times each model against flat timing of its own layout
and SPEF at the same corner, on the port paths that the top times:

* the ``rc_*`` inputs and ``cd_ready`` to their first registers,
* the registers to the ``cd_*`` outputs and ``rc_ready``,
* the register port, ``reg_*`` in and ``reg_ack`` and ``reg_rdata`` out.

Both sides are timed with the clocks at the ports, every port delay at 0 ns
against its interface clock and the top's 5% derates. They are timed once
without drivers and with the block's output load of 0.020 pF, as the models
were written, and once with the block's port driver (``sg13g2_buf_4``) on
every input, clocks included, and 0.1 pF on every output. Each input gives its
setup and hold slack and each output its latest and earliest clock-to-output
time. The comparison fails where a value differs by more than 0.02 ns, where a
port has a path on one side only, or where a file is missing. The
``reg_wdata`` bits that no register reads must have no path on either side.
``make views-compare-case`` shows it failing on the fast model against slow
flat timing, on a slow model whose ``cd_ready`` setup is 30 ps late, on one
without the arcs of ``rc_valid``, and on a missing model.

The largest differences (model minus flat, in ns) in the clean ``make
signoff`` of release 1.3 are these, with the port where each lies. A positive value is a model that gives more slack or a later
output.

========  ======  ===================  =======================  =========================  =========================
revision  corner  setup                hold                     latest output              earliest output
========  ======  ===================  =======================  =========================  =========================
base      slow    +0.0067 ``reg_we``   -0.0075 ``reg_we``       +0.0084 ``reg_rdata[24]``  +0.0063 ``reg_rdata[15]``
base      fast    +0.0043 ``reg_we``   -0.0047 ``reg_req``      +0.0051 ``reg_rdata[27]``  +0.0041 ``reg_ack``
ECO       slow    +0.0067 ``reg_we``   -0.0075 ``reg_we``       +0.0084 ``reg_rdata[24]``  +0.0063 ``reg_rdata[15]``
ECO       fast    +0.0043 ``reg_we``   -0.0047 ``reg_req``      +0.0051 ``reg_rdata[27]``  +0.0041 ``reg_ack``
========  ======  ===================  =======================  =========================  =========================

Where several ports share the largest difference to the fourth decimal, the
table names the first in the report. Every one of them comes from the driven
context, where the models' tables are read between their indices. The models
thus reproduce flat timing on the block's own extraction within 9 ps.
``make views-compare-signoff`` compares
the same models in the same way with flat timing on the parasitics of the two
sign-off runs, here those of the clean ``make signoff`` of release 1.3:

========  ======  ====================  ========================  =========================  =========================
revision  corner  setup                 hold                      latest output              earliest output
========  ======  ====================  ========================  =========================  =========================
base      slow    -0.0440 ``cd_ready``  -0.0152 ``rc_data[3]``    +0.0257 ``reg_rdata[1]``   +0.0207 ``reg_rdata[1]``
base      fast    -0.0143 ``cd_ready``  -0.0067 ``reg_wdata[0]``  +0.0106 ``reg_rdata[1]``   +0.0085 ``reg_rdata[25]``
ECO       slow    -0.0495 ``cd_ready``  -0.0152 ``rc_data[3]``    +0.0257 ``reg_rdata[1]``   +0.0207 ``reg_rdata[1]``
ECO       fast    -0.0162 ``cd_ready``  -0.0067 ``reg_wdata[0]``  +0.0106 ``reg_rdata[1]``   +0.0085 ``reg_rdata[25]``
========  ======  ====================  ========================  =========================  =========================

Against sign-off's extraction the models err in both directions. They are
pessimistic by up to 0.0495 ns (the setup of ``cd_ready`` in the ECO at the
slow corner) and optimistic by up to 0.021 ns (the earliest output of
``reg_rdata[1]``). The top should keep a margin of 0.05 ns on every setup,
hold and clock-to-output value of the models at both corners.
``make views-compare-signoff`` holds the models to that margin. Note that the
ECO's ``cd_ready`` setup difference lies only 0.5 ps inside it. The model is
pessimistic on that path and gives less slack than flat timing, which costs
the top setup slack on ``cd_ready`` but hides no violation.

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer drops every path exception with ``-through`` or ``-to``. In
the functional constraints these are the bounds of the crossings between
``clk_core`` and ``clk_reg`` and the setup false path to ``scan_out``. The
crossings lie inside the block, where the models carry no paths anyway. The
``scan_out`` pins keep their clock-to-output arcs, so the top must give them a
budget or drop their setup check itself in functional mode.

The models of both revisions hold the same arcs. These ports have fewer arcs
than a data port:

======================================  =======================================================
pins                                    arcs in the models
======================================  =======================================================
``scan_en``, ``test_mode``              none, because both are held at 0 in functional mode
``scan_in[*]``                          hold only, because setup is timed in shift mode
``rst_core_n``, ``rst_reg_n``           a release check against the reset's own clock, and
                                        no removal check
``reg_wdata`` bits 3 to 7, 14 to 31     none, because no register reads these bits
======================================  =======================================================

The comparison above covers neither the reset, mode and scan pins nor the
shift mode.

* The setup and hold values of the models already contain the block's 5%
  derates, and their clock-to-output arcs contain none. The top must derate
  the model's delays with its own 5% (``set_timing_derate -cell_delay``) and
  leave its checks without a derate, as the comparison does.
* Clock uncertainty is in no arc, so the top adds its own.
* The models and SPEF files take the router's extraction, not sign-off's. That
  difference is what the 0.05 ns margin covers.
* The timing behind the models counts coupling capacitance as grounded,
  so they carry no crosstalk delay.
* There is no model of the typical corner (1.20 V, 25 C), at which sign-off
  also times. A top that needs it times the block flat from ``rfe.v`` and its
  own extraction.

Outline, pins and supplies
--------------------------

The die is 2,710.56 x 1,810.62 um and the core 2,700.96 x 1,803.06 um, set
4.80 um in from the west and east edges and 3.78 um in from the south and
north edges (sign-off run of release 1.2). The outline was fixed at the first
RTL freeze and is the same in both revisions.

Every signal pin lies on the die edge. The pins below are read from each
revision's final DEF and confirmed in the LEF of ``make views``. Apart from
``cd_*``, they are identical in both revisions.

==================================  =====  ==============  ================================
pins                                count  edge, layer     pin centres (um)
==================================  =====  ==============  ================================
``rc_*`` control, lanes 0 to 3      59     west, Metal3    y = 562.80 to 703.08
``rc_*`` lanes 4 to 7               52     west, Metal3    y = 1,107.12 to 1,149.96
``cd_*``, base                      74     north, Metal2   x = 2,046.72 to 2,223.36
``cd_*``, ECO                       74     east, Metal3    y = 1,306.20 to 1,796.76
``reg_*``                           75     south, Metal2   x = 1,047.36 to 1,161.60
``clk_reg``                         1      south, Metal2   x = 1,084.80, between ``reg_req`` and ``reg_wdata[0]``
``rst_reg_n``                       1      south, Metal2   x = 1,162.56
``rst_core_n``                      1      south, Metal2   x = 1,170.24
``test_mode``, ``scan_en``          2      south, Metal2   x = 1,286.40 and 1,287.36
``scan_in[k]``, ``scan_out[k]``     16     south, Metal2   x = 1,288.32 + 1.92 k and 0.96 um east of it
``clk_core``                        1      south, Metal2   x = 1,579.20
==================================  =====  ==============  ================================

* The ``rc_*`` control pins (``rc_valid``, ``rc_ready``, ``rc_pass``,
  ``rc_first``, ``rc_last``, ``rc_final``) and lanes 0 to 3 of ``rc_data``,
  ``rc_rel`` and ``rc_anchor`` enter level with channel A, and lanes 4 to 7
  level with channel B.
* ``clk_core`` enters at the south end of the spine, midway between the pass
  cluster and the decode cluster.
* The scan pins form one ordered group at the east end of the pass cluster,
  ``test_mode`` and ``scan_en`` first, then each chain's ``scan_in[k]`` and
  ``scan_out[k]`` side by side, chain 0 to chain 7 from west to east.
* Metal2 pins are 0.20 x 0.72 um, except ``clk_core`` at 0.20 x 0.60 um.
  Metal3 pins are 0.72 x 0.20 um on the west edge and 0.60 x 0.20 um on the
  east edge.

The supplies and the routing layers are these:

* ``VDD`` and ``VSS`` are vertical TopMetal1 stripes, 36 of each net, 4.0 um
  wide at a 75.6 um pitch. The nets alternate 37.8 um apart, with the first
  ``VSS`` stripe centred at x = 18.4 um and the first ``VDD`` stripe at
  x = 56.2 um, and every stripe spans the full height of the core (LEF of
  ``make views``). The top connects to them from TopMetal2, which the block
  leaves empty.
* Signals are routed on Metal2 to Metal5, and the LEF blocks Metal1 to Metal5
  and TopMetal1 over the whole die, so the top can cross the block on
  TopMetal2 alone.
* The block draws 40.8 mW at the typical corner on the workload test, 8.2 mW
  of it in the clock network (sign-off run of release 1.2). The ECO's
  sign-off run gives the same figures (40.79 against 40.78 mW).
* The block's own static drop at the typical corner (1.20 V) with that power
  is 0.041% of the supply on ``VDD`` (0.49 mV) and 0.037% on ``VSS``
  (0.45 mV), against a budget of 3% (sign-off run of release 1.2, IR check).
  It is taken with the supply ideal at every TopMetal1 pin, so the drop of
  the top's own grid and bumps adds to it. The ECO's supply wiring is
  identical to the base's in the final DEF, and its sign-off run reads the
  same drop on both rails.

Corrected-data pins, base
~~~~~~~~~~~~~~~~~~~~~~~~~

In the base the 74 ``cd_*`` pins lie on the north edge, on Metal2, inside the
650 um at its east end that ends 10 um short of the core's east edge
(x = 2,045.76 to 2,695.76 um). The pin placer of the floorplan stage chooses
their order and places, so these are read from the base's LEF. In the present
base they take x = 2,046.72 to 2,223.36 um (LEF of ``make views``).

Corrected-data pins, ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO puts the bus on the upper east edge in a fixed order, which the ECO
script reads from its settings:

* Edge: east, each pin at the die edge (x = 2,709.96 to 2,710.56 um).
* Layer and shape: Metal3, 0.60 x 0.20 um.
* Pitch: 6.72 um, that is 16 Metal3 tracks of 0.42 um.
* First pin: ``cd_data[63]``, centred on the Metal3 track nearest 10 um below
  the core's top edge (y = 1,796.76 um). Each following pin is one pitch lower.
* Span: 490.56 um between the first and last pin centres, y = 1,306.20 to
  1,796.76 um.

==============================  =====  ============================
pins, from the top down         count  centre y (um)
==============================  =====  ============================
``cd_data[63]`` to ``[32]``     32     1,796.76 to 1,588.44
``cd_status[7]`` to ``[0]``     8      1,581.72 to 1,534.68
``cd_valid``                    1      1,527.96
``cd_ready``                    1      1,521.24
``cd_data[31]`` to ``[0]``      32     1,514.52 to 1,306.20
==============================  =====  ============================

The ECO's final DEF and its LEF (``make views``) hold exactly this order,
layer, pitch and span, and its pin stage reports the same span
(``east pins: 74 pins from y 1796.76 to 1306.20 um, pitch 6.72 um``).

The plan follows from where the output stage sits. Its 73 output registers
(``u_out.cd_data``, ``cd_status`` and ``cd_valid``) lie in the north-east
corner, 363 to 641 um west of the east edge, in the rows from y = 1,383 to
1,561 um. The ECO does not move them. The span starts just below the corner
and ends 35 um above the decode cluster's map macros (top edge at
y = 1,271.26 um), so it covers every row of the output registers and no pin
faces a macro. Each bus wire then runs east on Metal3 to a port buffer at the
core's east edge, in the row level with its pin. Both data halves keep their
bit order from the top. The status flags and the handshake sit between them,
so that ``cd_ready``, which loads every output register through one gate and
has the least slack of the bus, enters beside the output registers.

Clocks, resets and timing
-------------------------

* ``clk_core`` runs at 120 MHz, or at 133 MHz in the faster speed grade, and
  ``clk_reg`` at 50 MHz. The two are asynchronous, and every crossing inside
  the block is synchronized. The constraints bound each crossing at 7.0 ns
  in both grades. The figures of the bullets below are release 1.2's; those
  of release 2.0 are in section Release 2.0 timing.
* Port budgets count from the mean clock arrival at the block's registers:

  =======================  ==========  ==========
  ports                    base        ECO
  =======================  ==========  ==========
  ``rc_*`` inputs          4.2 ns      4.2 ns
  ``rc_ready``             3.3 ns      3.3 ns
  ``cd_ready``             3.3 ns      4.0 ns
  ``cd_*`` outputs         3.3 ns      4.0 ns
  ``reg_*``                9 ns        9 ns
  scan ports (shift)       10 ns       10 ns
  =======================  ==========  ==========

* The ECO's budget report (``make eco``) times both layouts at the final
  budgets, at the slow corner for setup:

  =======================  ===========  ===========
  worst slack              base         ECO
  =======================  ===========  ===========
  ``cd_*`` outputs         2.805 ns     2.056 ns
  ``cd_ready``             0.683 ns     0.655 ns
  ``rc_*`` inputs          2.174 ns     2.174 ns
  ``rc_ready``             3.377 ns     3.377 ns
  setup, whole block       0.639 ns     0.639 ns
  hold, slow corner        0.313 ns     0.313 ns
  hold, fast corner        0.137 ns     0.137 ns
  =======================  ===========  ===========

  The report reads the base's final SPEF with its capacitance scaled by 1.12
  at the slow corner and by 0.88 at the fast corner, as the ECO's stages and
  the base's own final stage do. The two columns thus differ only on the
  ``cd_*`` ports, and the base's column agrees with its final stage.

  The sign-off run of release 1.2, with its own extraction, times the base at
  the base budgets with a worst setup slack of 0.705 ns and a worst hold slack
  of 0.137 ns over both modes and its three corners. At the final budgets the
  ECO's sign-off run reads 0.651 ns of setup slack, on a ``cd_ready`` path,
  and 0.136 ns of hold slack.
* The clock tree is the same in both revisions. ``make eco-clock-tree`` finds
  the 2,002 clock buffers, 42 clock gates and 9,788 clock sinks of the ECO
  unchanged from the base. Every clock gate takes ``scan_en`` as its test
  enable. Sign-off reads these mean arrivals at the block's registers, with
  maximum RC at the slow corner and minimum RC at the fast one (sign-off run
  of release 1.2):

  ============  ==========  ==========  ==========
  clock         slow        typical     fast
  ============  ==========  ==========  ==========
  ``clk_core``  1.509 ns    0.984 ns    0.683 ns
  ``clk_reg``   0.809 ns    0.513 ns    0.345 ns
  ============  ==========  ==========  ==========

  The top balances its own trees against these arrivals.
* The clock report (``make clock-report`` on each final layout and its SPEF)
  takes the late arrival at the slow corner. ``clk_core`` reaches its 9,382
  sinks, 12 of them SRAM clock pins, between 1.323 and 1.680 ns, which gives
  an insertion delay of 1.680 ns against the 3.0 ns limit and a skew of
  0.357 ns against 0.7 ns. Its 191 port registers lie within 0.138 ns of the
  mean of 1.533 ns, and the 52 port registers of ``clk_reg`` within 0.011 ns
  of its mean of 0.835 ns, against limits of 0.5 and 0.6 ns. The base and the
  ECO give the same figures to the picosecond, except that the farthest port
  register of ``clk_core`` (``u_out.cd_status[4]``) lies 0.136 ns from the
  mean in the ECO. The ECO's sign-off run reads the arrivals above within
  1 ps.
* Both resets are asynchronous and low active. Each is synchronized inside the
  block, and either may be asserted alone. The constraints bound each reset at
  7.0 ns from its pin to the synchronizers' clear pins (8 ns before release
  2.0). Behind the
  synchronizers, the sign-off run of release 1.2 finds recovery met with
  1.614 ns and removal with 0.374 ns to spare in functional mode. The ECO
  routes again only the nets of its 74 moved buffers, and its sign-off run
  reads the same two slacks. The buffer manager counts
  390 words a set, so its receive side must be reset with ``rst_core_n``.
* After a reset of either side, the crossings hold their data for a count of
  cycles of that side's clock before they load (specification, section
  Crossings). The counts hold while ``clk_reg`` runs faster than about 13 MHz
  and ``clk_core`` faster than ``clk_reg``, so both clocks must run in
  functional mode at or near the periods of the specification.
* In functional mode ``test_mode`` and ``scan_en`` must be held at 0.

Release 2.0 timing
------------------

Figures of the clean ``make signoff`` of release 2.0 (runs/025), whose four
sign-off runs read the same two layouts at both grades.

* Sign-off slack. Functional mode, slow corner: +1.003 ns at 8.333 ns and
  +0.170 ns at 7.5 ns, on both revisions. Shift mode: +0.535 ns (base) and
  +0.534 ns (ECO), on the reset inputs' 7.0 ns bound. Hold, worst of both
  modes: +0.108 ns (base) and +0.115 ns (ECO) at the fast corner, +0.212 ns
  and +0.223 ns at the typical one, the same at both grades.
* The ECO's final stage at 7.5 ns and the final budgets: ``cd_*`` outputs
  +1.568 ns, ``cd_ready`` +0.402 ns, ``rc_*`` inputs +1.556 ns, ``rc_ready``
  +2.906 ns, hold +0.120 ns at the fast corner.
* Mean clock arrivals at the block's registers, read by sign-off with
  maximum RC at the slow corner and minimum RC at the fast one (base):

  ============  ==========  ==========  ==========
  clock         slow        typical     fast
  ============  ==========  ==========  ==========
  ``clk_core``  1.508 ns    0.985 ns    0.686 ns
  ``clk_reg``   0.869 ns    0.549 ns    0.366 ns
  ============  ==========  ==========  ==========

  The top balances its own trees against these arrivals, at either grade.
* The clock report (``make clock-report``): ``clk_core`` reaches its 9,382
  sinks, 12 of them SRAM clock pins, with an insertion delay of 1.689 ns and
  a skew of 0.380 ns, the SRAMs' leads included. Its 191 port registers lie
  within 0.126 ns of the mean of 1.539 ns, and the 52 of ``clk_reg`` within
  0.022 ns of 0.891 ns. ``make eco-clock-tree`` finds the ECO's tree
  unchanged from the base's.
* Workload power is 41.44 mW (base) and 41.46 mW (ECO) at 120 MHz and
  46.00 and 46.02 mW at 133 MHz, with a static drop of 0.051% and 0.056%.

SRAM clock timing
~~~~~~~~~~~~~~~~~

The clock script (flow/sram_lead.tcl) gives each SRAM's clock pin a lead on
the mean clock arrival at its capture registers, planned at 0.20 to 0.30 ns
on the placement's wires: a pin that leads less moves up its branch, one that
leads more gets a buffer of its own. The read gains the lead and the inputs
lose it, so no SRAM input path or hold check of the top is involved. On
sign-off's parasitics at 7.5 ns (``make grade-timing``, base of release 2.4,
run 030), slow corner for setup and the lead, fast corner for hold:

========================  ========  =========  =========  ========  ========
SRAM                      read      inputs,    inputs,    clock     lead
                          setup     setup      hold       arrival
========================  ========  =========  =========  ========  ========
``u_bank0.u_map``         +0.431    +3.228     +0.166     1.244     0.348
``u_bank0.u_sym``         +0.366    +0.553     +0.183     1.251     0.334
``u_bank1.u_map``         +0.297    +1.993     +0.198     1.332     0.212
``u_bank1.u_sym``         +0.321    +0.596     +0.199     1.295     0.308
``u_pass0.u_rel``         +0.339    +4.479     +0.169     1.288     0.305
``u_pass0.u_sym``         +0.297    +4.241     +0.168     1.287     0.299
``u_pass1.u_rel``         +0.365    +3.995     +0.171     1.336     0.287
``u_pass1.u_sym``         +0.337    +4.000     +0.163     1.338     0.293
``u_pass2.u_rel``         +0.436    +2.780     +0.164     1.302     0.350
``u_pass2.u_sym``         +0.409    +2.054     +0.180     1.299     0.367
``u_pass3.u_rel``         +0.321    +4.365     +0.196     1.315     0.215
``u_pass3.u_sym``         +0.280    +4.212     +0.179     1.314     0.218
========================  ========  =========  =========  ========  ========

All values in ns. Six leads read above the planned range on sign-off's
parasitics, up to 0.367 ns; every path meets with the margins shown, and the
skew, leads included, stays within the 0.7 ns limit.

Views of release 2.0
~~~~~~~~~~~~~~~~~~~~

The models of views_133 and views_120 are the same files for each revision
and corner; the folders' ``func.sdc`` differ in the period that they
state alone. Largest differences from flat timing (model minus flat, ns), the
same at both grades, on the block's own extraction (``make views-compare``):

========  ======  ===========================  ===========================  ==========================  ==========================
revision  corner  setup                        hold                         latest output               earliest output
========  ======  ===========================  ===========================  ==========================  ==========================
base      slow    +0.0107 ``reg_we``           -0.0118 ``reg_req``          +0.0130 ``reg_rdata[30]``   +0.0103 ``reg_rdata[30]``
base      fast    +0.0077 ``reg_req``          -0.0085 ``reg_req``          +0.0086 ``reg_ack``         +0.0075 ``reg_rdata[17]``
ECO       slow    +0.0107 ``reg_we``           -0.0118 ``reg_req``          +0.0130 ``reg_rdata[30]``   +0.0103 ``reg_rdata[30]``
ECO       fast    +0.0077 ``reg_req``          -0.0085 ``reg_req``          +0.0086 ``reg_ack``         +0.0075 ``reg_rdata[17]``
========  ======  ===========================  ===========================  ==========================  ==========================

and on the parasitics of the sign-off runs (``make views-compare-signoff``):

========  ======  ===========================  ===========================  ==========================  ==========================
revision  corner  setup                        hold                         latest output               earliest output
========  ======  ===========================  ===========================  ==========================  ==========================
base      slow    -0.0294 ``cd_ready``         -0.0192 ``reg_wdata[13]``    +0.0383 ``reg_rdata[23]``   +0.0320 ``reg_rdata[12]``
base      fast    +0.0098 ``reg_wdata[13]``    -0.0108 ``reg_wdata[13]``    +0.0166 ``reg_rdata[23]``   +0.0143 ``reg_rdata[12]``
ECO       slow    -0.0356 ``cd_ready``         -0.0192 ``reg_wdata[13]``    +0.0383 ``reg_rdata[23]``   +0.0319 ``reg_rdata[12]``
ECO       fast    +0.0098 ``reg_wdata[13]``    -0.0108 ``reg_wdata[13]``    +0.0166 ``reg_rdata[23]``   +0.0143 ``reg_rdata[12]``
========  ======  ===========================  ===========================  ==========================  ==========================

The models stay within the 0.05 ns margin that the top should keep on every
setup, hold and clock-to-output value, at both grades. The earliest outputs
of ``reg_rdata`` are up to 0.032 ns late in the model, which the margin
covers on the top's hold checks.

Simulation at the top
---------------------

In a two-state simulator a reset net that starts low never falls, so the
block's asynchronous clears do not act, and registers behind a clock gate that
is off during reset keep their start values. The C1 write-back's slot pointer
is one of them, and a set that needs a C1 correction then never finishes. A
two-state test of the top must therefore assert both resets at time 0,
release them for a few ``clk_reg`` cycles once the clocks run, and assert
them again before the real release, as the block's own testbench does. A
four-state simulator needs no such step.
