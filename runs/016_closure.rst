016 Closure of the 4-lane base and its ECO
==========================================

The lane count went from 8 to 4 (commit 8443ca3), the part-select writes were
rewritten for the mutant check (runs/012), and the bench found one fault of
the output order at 4 lanes (commit c59f04f). The RTL was frozen again at
commit c7cd810. This record follows that RTL from the first 4-lane layout to
the clean ``make signoff``.

Outline
-------

The floorplan stage printed the 4-lane netlist's area with the old outline::

    outline: cells 1246663 um2, macros 1378934 um2, core 2747.0 x 1833.3 um (52.1% utilization), die 2756.6 x 1840.9 um

By the specification's rule (54%, 1.5:1) that gives a core of 2,700.96 x
1,803.06 um and a die of 2,710.56 x 1,810.62 um, 4,907,794 um2 against the
locked goal of 5,074,600 um2 for the 8-lane outline. The macro rows need
2,364 um, so the decode cluster keeps its two map macros side by side.

Layouts
-------

Every layout went to GDS in under four minutes on 8 threads.

=================================  ==========  ==========  ==========  ==========
figure (ns)                        4 lanes     bus order   frozen RTL  ECO
=================================  ==========  ==========  ==========  ==========
placed setup                       +0.532      +0.210      -0.464
tree setup                         +0.946      +0.971      +0.888
global route setup                 +0.938      +1.001      +0.912
final setup                        +0.937      +0.924      +0.915      +0.915
final hold, slow and fast          +0.203,     +0.292,     +0.379,     +0.379,
                                   +0.076      +0.090      +0.125      +0.125
detailed route violations          0           0           0           0
=================================  ==========  ==========  ==========  ==========

* The first 4-lane layout met timing at every stage. Its picture showed the
  write data bits that no register reads scattered along the south edge
  (bits 14 to 31 at the south-west corner). The register port buses are now
  ordered pin groups (commit 9ae60de), and their 72 pins lie between x = 841
  and 942 um.
* The frozen RTL missed at placement by 0.464 ns, from ``u_iter.c2_count[2]``
  to ``u_iter.window_cycles[17]``, the count of the iteration window. The
  tree stage's setup repair
  (0.6 ns margin) met it at +0.888 ns, and it stays met to the end. The miss
  is 5.6% of the period at placement, just over the plan's 5%, and it did not
  need a change of RTL.
* Global route left 2,192 tracks over the adjusted capacity on 1,750 edges,
  none short of real tracks (tightest area 102% of what the detailed router
  can fill, 0.0% of the die above 100%). The detailed route ended with no
  violation.
* Repair on extracted wires: the first round found hold at -0.005 ns and
  inserted 293 hold buffers, the second found nothing. No slew or capacitance
  miss was left at any round.
* Antennas: the global router's check found 139 nets after the first repair,
  and 2 after the second, and the final check found none.

Sign-off of the base
--------------------

A whole run on that layout (``signoff run signoff/rfe.toml --out
build/signoff_w1``, 38 minutes) passed 29 checks and failed only ``record``,
whose figures still held the 8-lane layout (lanes 8, iteration cycles 1,035,
75,160 cells). The clean ``make signoff`` below records them again.

====================  =========================================================
class                 result (run signoff_w1)
====================  =========================================================
setup                 +0.722 ns, func, slow corner
hold                  +0.113 ns, func, fast corner
slew, capacitance,    0 pins over at every corner; worst capacitance 272 fF of
fanout                300, worst fanout 8 of 8
clocks                latency 1.397 ns, skew 0.294 ns, port registers within
                      0.141 ns of the mean (``clk_core``) and 0.007 ns
                      (``clk_reg``), clock slew 62 ps at typical
congestion, routing   6 of 6 routing items
antennas              1 of 1
DRC                   0 violations of 590 rules (the kit's extra rules and
                      density not run)
LVS                   0 opens, 0 shorts, 11 of 11 items
IR drop               0.047% (``VDD``) and 0.034% (``VSS``) against 3%
power                 58.2 mW on the workload, typical corner
====================  =========================================================

Worst paths of each mode at sign-off (run signoff_w1, paths from its timing
reports; the clean ``make signoff`` and the release run gave the same slacks):

======  ======  ======  =================================  =================================  =======
mode    check   corner  start                              end                                slack
======  ======  ======  =================================  =================================  =======
func    setup   slow    ``u_iter.c2_count[0]``             ``u_bank1.u_sym.u_macro``          +0.722
func    hold    fast    ``u_iter.output_unresolved[108]``  ``u_c1.u_chien.found_odd[21]``     +0.113
shift   setup   slow    ``rst_core_n`` (input)             ``u_c1.u_writeback.busy``          +2.575
shift   hold    fast    ``u_iter.output_unresolved[108]``  ``u_c1.u_chien.found_odd[21]``     +0.113
======  ======  ======  =================================  =================================  =======

In shift the clocks run at 40 ns, so the bound of 8 ns on the reset inputs
(``set_max_delay``, with its written reason in the constraints) is the
tightest path there.

Clean make signoff and release runs
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
2b9b2d8 with an empty build folder. It rebuilt both revisions; the base's
final DEF is identical to that of the layout above (same checksum), and the
ECO's DEF equals that of ``make eco`` in the working tree. Its two sign-off
runs were recorded in runs/signoff.csv::

    SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's scripts passed on both final layouts:

* clock report: insertion 1.459 ns (limit 3.0) and skew 0.338 ns (limit 0.7)
  over 9,208 ``clk_core`` sinks, 12 of them SRAM clock pins; port registers
  within 0.129 ns (191, ``clk_core``) and 0.008 ns (52, ``clk_reg``) of the
  mean arrival; the same on the ECO's layout;
* floorplan check on the final DEF: utilization 54.8% without fill, macros,
  halos, pin sides, routing layers and 8 chains;
* scan shift through all 8 chains (398 + 2 x 1,313 + 5 x 1,314 flops) on
  both final netlists;
* four-state reset check (``make tb-xcheck``);
* the east pin plan at the final budgets, timed by the ECO's first stage on
  the routed base: ``cd_*`` out +2.906 ns and ``cd_ready`` +1.088 ns with the
  pins still north, +2.820 ns and +1.070 ns on the east edge, ``rc_*`` in
  +1.992 ns at 4.2 ns;
* the ECO's equivalence proof and clock tree comparison (1,642 buffers, 8
  gates, 9,606 sinks, no difference).

The ECO moved the 74 ``cd_*`` port buffers and added, removed or resized no
cell: 0.09% of 81,004 cells against the bound of 4%. Sign-off's frozen check
found no change to ports, logic, clock tree, outline, or any pin but the 74
listed, and 150 nets rerouted.

Then ``signoff run --release`` ran on both configurations in the same
checkout, with the recorded figures::

    SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the release runs equals that of the ``make signoff`` runs
(95 figures of the base and 102 of the ECO compared, none different, the
simulation time aside), and so the figures in the README (setup +0.722 ns,
hold +0.113 ns, IR drop 0.047%, 69,624 cells, power 58.2 mW). Excerpt of the
ECO's release report::

    PASS  frozen       7 of 7 items passed, 764 s
    PASS  lvs          11 of 11 items passed, 2150 s
    PASS  drc          3 of 3 items passed, 2251 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s

with the goals ``fuse_cycles_at_8_lanes`` 512 (at most 512),
``iteration_cycles_at_8_lanes`` 781.5 (at most 1,100), ``die_area_um2``
4.9078e+06 (at most 5.0746e+06) and ``disturbed_pct`` 0.091 (at most 4).

Worst paths of the ECO at sign-off equal the base's in both modes, but for
setup at the fast corner, where ``cd_ready`` into ``u_out.cd_data[23]`` is
worst at +2.888 ns. Sign-off timed the ECO's ports at 4.0 ns, as its
constraints as read show (``set_input_delay 4.000000 ... cd_ready``).

What was not run
----------------

The kit's extra DRC rules and the density check are left to the release runs,
since they take over an hour on one core at this size.
