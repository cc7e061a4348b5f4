Markdorf-RFE integration notes
==============================

The block ``rfe`` is one flat hard macro. Its ports and registers are
specified in the Markdorf-RFE interface, and its floorplan and clocking in
the Markdorf-RFE specification. These notes cover what the top needs beyond
them.

Views
-----

``make views`` writes the hand-off views of the final layout into
build/rfe/views/:

============================  =================================================
file                          content
============================  =================================================
``rfe.gds``                   layout, cells and SRAMs merged from the PDK
``rfe.lef``                   abstract, every used layer blocked over the die
``rfe_slow.lib``              timing model, slow corner (1.08 V, 125 C)
``rfe_fast.lib``              timing model, fast corner (1.32 V, -40 C)
``rfe.v``                     final netlist with scan
``rfe.spef``                  extracted parasitics of the final layout
``func.sdc``, ``shift.sdc``   the block's constraints by mode
============================  =================================================

Each timing model is written in a session that holds only its own corner, so
that the fast model does not carry slow delays. The models are written without
the block's port drivers, since the top's own cells drive the ports, and with
the clock tree as built, so their clock-to-output and setup values include the
block's insertion delay (about 1.6 ns at the slow corner). Path exceptions with
``-through`` or ``-to`` are left out of the models, which makes them slightly
pessimistic.

Outline, pins and supplies
--------------------------

* The die is 2,757.6 x 1,840.86 um. The outline was fixed at RTL freeze and
  does not change in the ECO.
* ``rc_*`` pins lie on the west edge, ``reg_*``, both resets, ``clk_reg``,
  ``test_mode``, ``scan_en`` and the scan pins on the south edge, and
  ``clk_core`` at the south end of the spine (x = 1,602.7 um). The base
  revision puts the 74 ``cd_*`` pins at the east end of the north edge. The ECO
  revision moves them to the top 640 um of the east edge.
* Signal pins are on Metal2 (north and south) and Metal3 (west and east).
  Signals use Metal1 to Metal5.
* ``VDD`` and ``VSS`` are the vertical TopMetal1 stripes (4.0 um wide, 75.6 um
  pitch). The top connects to them from TopMetal2, which the block leaves
  empty. The block's own static drop is 0.094% of the supply at the analysed
  corner, against a budget of 3%.

Clocks, resets and timing
-------------------------

* ``clk_core`` runs at 120 MHz and ``clk_reg`` at 50 MHz. The two are
  asynchronous, and every crossing inside the block is synchronized.
* Port budgets count from the mean clock arrival at the block's registers.
  The base closes ``rc_*`` inputs at 4.2 ns, ``cd_*`` at 3.3 ns, ``reg_*`` at
  9 ns and the scan ports at 10 ns of the 40 ns shift clock. The ECO revision
  closes ``cd_*`` at 4.0 ns.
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
