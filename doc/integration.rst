Markdorf-RFE integration notes
==============================

The block ``rfe`` is one flat hard macro. Its ports and registers are
specified in the Markdorf-RFE interface, and its floorplan and clocking in
the Markdorf-RFE specification. These notes cover what the top needs beyond
them.

Revisions
---------

We deliver two revisions of the same RTL. The base revision keeps the
corrected-data bus on the north edge and closes it at the base budget. The ECO
revision is built from the base's final database. It moves the bus to the
east edge, with the bus's 74 port buffers, and closes it at the final budget.
Every other cell, the clock tree, the SRAMs, the outline and every other pin
are the same in both.

==========  ===================  ====================  ============================================
revision    ``cd_*`` pins        ``cd_*`` budget       constraints
==========  ===================  ====================  ============================================
base        north edge, Metal2   3.3 ns in and out     ``constraints/func.sdc``, ``shift.sdc``
ECO         east edge, Metal3    4.0 ns in and out     ``constraints/eco_func.sdc``, ``eco_shift.sdc``
==========  ===================  ====================  ============================================

Views
-----

``make views`` writes the hand-off views of the base into build/rfe/views/
and those of the ECO into build/rfe_eco/views/, each from its own final
database and constraints:

============================  =================================================
file                          content
============================  =================================================
``rfe.gds``                   layout, cells and SRAMs merged from the PDK
``rfe.lef``                   abstract, every used layer blocked over the die
``rfe_slow.lib``              timing model, slow corner (1.08 V, 125 C)
``rfe_fast.lib``              timing model, fast corner (1.32 V, -40 C)
``rfe.v``                     final netlist with scan
``rfe.spef``                  extracted parasitics of the final layout
``func.sdc``, ``shift.sdc``   the revision's constraints by mode
============================  =================================================

Each timing model is written in a session that holds only its own corner, so
that the fast model does not carry slow delays. The models are written without
the block's port drivers, since the top's own cells drive the ports, and with
the clock tree as built, so their clock-to-output and setup values include the
block's insertion delay (below). Path exceptions with ``-through`` or ``-to``
are left out of the models, which makes them slightly pessimistic. The models
are written from the functional constraints alone, so the top times scan
shift from ``shift.sdc`` and the netlist.

Outline, pins and supplies
--------------------------

* The die is 2,756.64 x 1,840.86 um. The outline was fixed at RTL freeze and
  is the same in both revisions.
* ``rc_*`` pins lie on the west edge, ``reg_*``, both resets, ``clk_reg``,
  ``test_mode``, ``scan_en`` and the scan pins on the south edge, and
  ``clk_core`` at the south end of the spine (x = 1,602.7 um).
* Signal pins are on Metal2 (north and south) and Metal3 (west and east).
  Signals use Metal1 to Metal5.
* ``VDD`` and ``VSS`` are the vertical TopMetal1 stripes (4.0 um wide, 75.6 um
  pitch). The top connects to them from TopMetal2, which the block leaves
  empty.
* The block's own static drop is 0.094% of the supply at the analysed
  corner in both revisions, against a budget of 3%. It is taken with the
  supply ideal at every TopMetal1 pin, so the drop of the top's own grid and
  bumps adds to it.

Corrected-data pins, base
~~~~~~~~~~~~~~~~~~~~~~~~~

In the base the 74 ``cd_*`` pins lie on the north edge, on Metal2, inside the
650 um at its east end (x = 2,091.84 to 2,741.84 um). The pin placer of the
floorplan stage chooses their order and places, so these are read from the
base's LEF. In the present base they take x = 2,236.7 to 2,390.3 um.

Corrected-data pins, ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO puts the bus on the upper east edge in a fixed order, which the ECO
script reads from its settings:

* Edge: east, each pin at the die edge (x = 2,756.04 to 2,756.64 um).
* Layer and shape: Metal3, 0.60 x 0.20 um.
* Pitch: 6.72 um, that is 16 Metal3 tracks of 0.42 um.
* First pin: ``cd_data[63]``, centred on the Metal3 track nearest 10 um below
  the core's top edge (y = 1,827.00 um). Each following pin is one pitch lower.
* Span: 490.56 um between the first and last pin centres, y = 1,336.44 to
  1,827.00 um.

==============================  =====  ============================
pins, from the top down         count  centre y (um)
==============================  =====  ============================
``cd_data[63]`` to ``[32]``     32     1,827.00 to 1,618.68
``cd_status[7]`` to ``[0]``     8      1,611.96 to 1,564.92
``cd_valid``                    1      1,558.20
``cd_ready``                    1      1,551.48
``cd_data[31]`` to ``[0]``      32     1,544.76 to 1,336.44
==============================  =====  ============================

The plan follows from where the output stage sits. Its 73 output registers
(``u_out.cd_data``, ``cd_status`` and ``cd_valid``) lie in the north-east
corner, 270 to 530 um west of the east edge, at y = 1,368 to 1,527 um. The
span starts just below the corner and ends 50 um above the decode cluster's
map macro (top edge at y = 1,286.38 um), so it covers every row of the output
registers and no pin faces a macro. Each bus wire then runs east on Metal3
to a port buffer at the east edge, level with its pin. Both data halves keep
their bit order from the top. The status flags and the handshake sit between
them, so that ``cd_ready``, which loads every output register through one
gate and has the least slack of the bus, enters beside the output registers.

Clocks, resets and timing
-------------------------

* ``clk_core`` runs at 120 MHz and ``clk_reg`` at 50 MHz. The two are
  asynchronous, and every crossing inside the block is synchronized.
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

* The clock tree is the same in both revisions. Sign-off reads these mean
  arrivals at the block's registers, with maximum RC at the slow corner and
  minimum RC at the fast one:

  ============  ==========  ==========
  clock         slow        fast
  ============  ==========  ==========
  ``clk_core``  1.616 ns    0.735 ns
  ``clk_reg``   0.720 ns    0.301 ns
  ============  ==========  ==========

  The skew of ``clk_core`` is 0.396 ns at the slow corner, and its port
  registers lie within 0.096 ns of the mean. The top balances its own trees
  against these arrivals.
* Both resets are asynchronous and low active. Each is synchronized inside the
  block, and either may be asserted alone. The buffer manager counts 390 words
  a set, so its receive side must be reset with ``rst_core_n``.
* In functional mode ``test_mode`` and ``scan_en`` must be held at 0.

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
