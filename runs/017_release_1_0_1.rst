017 Release 1.0.1: scan pin group, corner extraction, corner views
====================================================================

Release 1.0.1 keeps the RTL of release 1.0 (freeze c7cd810) and changes the
layout in three ways: the scan pins form one ordered group, the flow extracts
its wires as sign-off does, and the hand-off views are written at the
sign-off corners. This record follows the runs that decided each change, and
then the clean ``make signoff`` and the release runs of commit 0bcbb35.

Scan pin group
--------------

In release 1.0, ``scan_in[0]`` and ``scan_in[1]`` sat at the south-west
corner, and ``scan_out`` came out of bit order, because the pin placer spread
all south pins over one region. The scan pins are now one ordered group of 18
pins at the east end of the pass cluster (commit f683665): ``test_mode``,
``scan_en``, then ``scan_in[k]`` beside ``scan_out[k]``, chain 0 to 7 from
west to east. About half of the scan flops lie west of that point. The
stitch lets each chain run up the west half of its strip and back down the
east half, so that both ends lie in the strip's bottom band, on the side of
the pins. The floorplan check now holds the group's order and that no other
south pin lies inside it, and fails on tests/cases/floorplan_scan_order.def::

    tests/cases/floorplan_scan_order.def: failed with 'scan pin scan_out[5] lies west of scan_in[5] on the south edge'

The first run (017a) took release 1.0's synthesis through the flow of that
commit, with the flow's old extraction:

=============================================  ==================  ==================
figure                                         release 1.0         017a
=============================================  ==================  ==================
placed setup, ns                               -0.464              +0.063
tree setup, ns                                 +0.888              +0.942
global route setup, ns                         +0.912              +0.956
global route overflow, tracks                  2,192               2,105
final setup, ns                                +0.915              +0.984
final hold slow and fast, ns                   +0.379, +0.125      +0.045, +0.041
routed wire, um                                5,123,196           5,104,414
routed wire on chain ends, um                  23,903              10,608
chain lengths                                  398 + 2 x 1,313     the same
                                               + 5 x 1,314
clock report insertion and skew, ns            1.459, 0.338        1.475, 0.335
=============================================  ==================  ==================

* The worst placed path is still the count of the iteration window
  (``u_iter.window_cycles``). The pins change global placement as a whole, so
  the gain at placement cannot be given to the scan plan alone.
* The output ends no longer cross their strips from the top: chain 2 went
  from 3,420 to 550 um of routed wire and chain 1 from 3,118 to 920 um. The
  input ends of chains 0 and 1 grew (213 to 704 um and 228 to 1,124 um),
  since their pins left the south-west corner.
* The clock tree kept its sinks (9,208) and its insertion and skew within
  16 ps and 3 ps.
* Final hold fell to +0.041 ns. The worst hold paths, as in release 1.0, run
  from ``u_align.pass_symbols`` to the data inputs of the pass-store SRAMs.
  Release 1.0 read -0.005 ns there after the first extraction and so ran a
  second repair round. 017a read +0.041 ns, above the repair floor of
  0.03 ns, and stopped. Nothing in the layout got worse; the stop rule and the
  flow's extraction set the margin.

Extraction at sign-off's corners
--------------------------------

Comparing the views with flat timing showed why the flow read more setup
slack than sign-off (+0.915 against +0.722 ns in release 1.0). The database
keeps the wire estimate's cut resistances, a tenth of the technology LEF's
(2 ohm for a ``Via1`` cut instead of 20), and every extraction of the flow
used them. Sign-off sets the LEF's values and times the slow corner at 1.12
times the extracted capacitance and the fast corner at 0.88 times. The flow
now does the same (flow/extraction.tcl, commit 0bcbb35) in every stage that
extracts: the repair rounds, the final stage and the three ECO stages. The
total resistance of the final SPEF went from 3.42 to 14.06 MOhm.

With that extraction, the first run (017b) read the fast hold at +0.030 ns
after routing, exactly the old floor, so its repair ended there. We stopped
the run before its final stage and raised the floor to 0.06 ns,
and the run that followed (017c, the layout of the release) repaired once
more:

=========================================  ==================  ==================
figure (ns)                                flow, final stage   sign-off (017c)
=========================================  ==================  ==================
setup, slow corner                         +0.949              +0.983
hold, fast corner                          +0.138              +0.140
hold, slow corner                          +0.342              +0.333
=========================================  ==================  ==================

The flow now reads setup 34 ps below sign-off and hold within 2 ps, where
release 1.0's flow read setup 193 ps above sign-off. The clock report reads
the final SPEF too, so its insertion delay rose to 1.548 ns with the same
tree (skew 0.359 ns).

Views at the sign-off corners
-----------------------------

Each corner's session extracts the final layout as above, writes
``rfe_slow.spef`` or ``rfe_fast.spef`` and writes that corner's timing model
from it (commit 7c21b21). ``make views-compare`` times each model against
flat timing of the same layout and SPEF at its corner, on the ``rc_*`` inputs,
``cd_ready``, the ``cd_*`` outputs and ``rc_ready``, and the register port,
once as the models were written and once with the port drivers and 0.1 pF
loads. It fails on a difference over 0.02 ns, on a port with a path on one
side only and on a missing file. ``make views-compare-case`` shows it failing
on the fast model against slow flat timing, on a slow model with ``cd_ready``
setup 30 ps late, on one without the arcs of ``rc_valid``, and on a missing
model. ``make views-compare-signoff`` times the same models against flat
timing on sign-off's own parasitics, within the 0.05 ns margin that the
integration notes give the top.

Largest differences in the clean ``make signoff`` (model less flat timing,
ns):

========  ======  ==========================  ==========================  ===========================  ===========================
revision  corner  setup                       hold                        latest output                earliest output
========  ======  ==========================  ==========================  ===========================  ===========================
own extraction (``make views-compare``, limit 0.02 ns)
----------------------------------------------------------------------------------------------------------------------------------
base      slow    +0.0114 ``reg_addr[7]``     -0.0126 ``reg_addr[7]``     +0.0139 ``reg_ack``          +0.0109 ``reg_ack``
base      fast    +0.0084 ``reg_addr[7]``     -0.0093 ``reg_addr[7]``     +0.0094 ``reg_rdata[15]``    +0.0083 ``reg_rdata[22]``
ECO       slow    +0.0114 ``reg_addr[7]``     -0.0126 ``reg_addr[7]``     +0.0139 ``reg_ack``          +0.0109 ``reg_ack``
ECO       fast    +0.0084 ``reg_addr[7]``     -0.0093 ``reg_addr[7]``     +0.0094 ``reg_rdata[15]``    +0.0083 ``reg_rdata[22]``
sign-off's extraction (``make views-compare-signoff``, limit 0.05 ns)
----------------------------------------------------------------------------------------------------------------------------------
base      slow    -0.0397 ``rc_data[8]``      +0.0304 ``rc_data[8]``      +0.0328 ``reg_rdata[11]``    +0.0262 ``reg_rdata[11]``
base      fast    -0.0148 ``rc_data[8]``      +0.0113 ``rc_data[8]``      +0.0151 ``reg_rdata[11]``    +0.0132 ``reg_rdata[11]``
ECO       slow    -0.0397 ``rc_data[8]``      +0.0304 ``rc_data[8]``      +0.0328 ``reg_rdata[11]``    +0.0262 ``reg_rdata[11]``
ECO       fast    -0.0148 ``rc_data[8]``      +0.0113 ``rc_data[8]``      +0.0151 ``reg_rdata[11]``    +0.0132 ``reg_rdata[11]``
========  ======  ==========================  ==========================  ===========================  ===========================

Against its own extraction a model differs from flat timing by 14 ps at
most, on the register port in the driven context. Against sign-off's
extraction it gives up to 40 ps less setup slack and up to 30 ps more hold
slack at ``rc_data[8]``, and outputs up to 33 ps late. The router's
extraction reads about 3% more capacitance than sign-off's, which is the
difference. The top keeps the 0.05 ns margin on every value of the models.
The ECO's models equal the base's on these ports, since the ECO moves only
the ``cd_*`` pins and their buffers.

Clean make signoff and release runs
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
0bcbb35 with an empty build folder, in 101 minutes (a second make signoff ran
beside it for part of the time). Its two sign-off runs were recorded in
runs/signoff.csv::

    SIGNOFF PASS rfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=========================================  ====================  ====================
figure                                     base                  ECO
=========================================  ====================  ====================
setup, slow corner (ns)                    +0.983                +0.960
hold, fast corner (ns)                     +0.140                +0.140
clock latency, skew, port skew (ns)        1.409, 0.264, 0.118   same tree
static IR drop                             0.051%                same grid
power on the workload                      58.07 mW              58.07 mW
placed cells, utilization                  80,925, 54.8%         the same cells
synthesized cells                          69,624                same netlist
coverage, lines and branches               99.4%, 98.2%          same RTL
mutants, all and control                   27 of 30, 19 of 20    same RTL
DRC, LVS                                   0, pass               0, pass
ECO disturbance                                                  74 moved, 0.091%
=========================================  ====================  ====================

The project's scripts passed on both final layouts:

* clock report: insertion 1.548 ns and skew 0.359 ns over 9,208 ``clk_core``
  sinks, 12 of them SRAM clock pins; port registers within 0.118 ns
  (``clk_core``) and 0.005 ns (``clk_reg``) of the mean arrival;
* floorplan check on the final DEF, scan group included (54.8%);
* scan shift through all 8 chains (398 + 2 x 1,313 + 5 x 1,314 flops) on
  both final netlists;
* four-state reset check;
* the ECO's equivalence proof, its budgets read back (``cd_*`` 4.0 ns,
  ``rc_*`` 4.2 ns) and its clock tree comparison (1,639 buffers, 8 gates,
  9,607 sinks, no difference);
* ``views-compare``, ``views-compare-signoff`` and ``views-compare-case``, as
  above.

Then ``signoff run --release`` ran on both configurations in the same
checkout, with the recorded figures (45 and 51 minutes, partly beside other
runs)::

    SIGNOFF PASS rfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Every figure of the release runs equals that of the ``make signoff`` runs
(95 figures of the base and 102 of the ECO compared, the simulation time
aside), and so the figures above and in the README. The ECO's release run
passed ``frozen`` (7 of 7), ``record`` (22 of 22) and its goals, among them
``die_area_um2`` 4.9078e+06 against the locked 4,907,800 and
``disturbed_pct`` 0.091 against 4.

What was not run
----------------

* The kit's extra DRC rules and the density check: sign-off leaves the extra
  rules out above 10,000 cells, at release too, and the layout has no metal
  fill.
* ``make scan-shift-cases`` runs on the netlist of ``make ci-flow``. On a final
  netlist its cut-chain case cannot find the first flop behind the port
  buffer, so it was run on ``4_gpl.v``, where every case ends as its first
  two lines say. The expectation of the swapped-input case no longer names a
  chain length, since the lengths follow the layout.
