022 Revision 1.3 in metal and vias
==================================

Revision 1.3 of the specification changes three points after release 1.2's
base masks: ID reads version 0x02, a write of 0 to the iteration limit stores
4, and ``enable`` at 0 holds ``rc_ready`` low inside an open set too. We took
the change into the RTL (commit eae8f0d, frozen there), synthesized it with the
release scripts, and carried it to both layouts of release 1.2 by a patch in
metal and vias alone (eco/revision_1_3.patch). Release 1.3 is commit 43600f2,
whose clean ``make signoff SIGNOFF_ARGS=--record`` gives every figure here
unless another run is named.

The change
----------

``make revision-diff`` compares release 1.2's synthesized netlist with the
revision's register by register. Five next-state functions differ, all in the
places that the three points name::

    u_regs.u_port.reg_rdata[8]$_DFFE_PP0P_:data: old 1, new 0 in the witness
    u_regs.u_port.reg_rdata[9]$_DFFE_PP0P_:data: old 0, new 1 in the witness
    u_regs.u_port.limit[0]$_DFFE_PP0P_:data: old 1, new 0 in the witness
    u_regs.u_port.limit[2]$_DFFE_PP1P_:data: old 1, new 0 in the witness
    u_align.rc_ready$_DFF_PP0_:data: old 1, new 0 in the witness
    netlist diff: 5 points differ of 31663

The tool may stop its search after the first differences, and in two of four
runs on this machine it said so. The list is complete all the same: the
patched netlists, which differ from release 1.2 in these five cones alone,
are proved equal to the revision's RTL (below). ``make revision-diff`` also writes the cone of
each register in release 1.2's final netlist (build/rev13/revision_cones.txt),
and scripts/eco_cones.py found the nets that already carry a needed function
by simulating the netlist on random and biased patterns. Given one netlist
twice, the comparison stops with ``netlist diff: the tool ended with exit 0,
not with a list of differences``.

The patch
---------

================  ======================================  ===============================  ==========================
register          new next state                          how                              spares, distance
================  ======================================  ===============================  ==========================
``rc_ready``      ``enable`` in place of                  nand2 ``_070789_`` takes its     none, 0 um
                  ``enable | set open``                   enable input on both pins
``limit[0]``      a write of 0 stores 0                   nor2 ``_080027_`` takes          none, driver 20 um away
                                                          ``~enable`` in place of
                                                          ``~(enable & w1)``
``limit[2]``      a write of 0 stores 1                   ``nor(w1, w0)`` by an aoi21 and  ``aoi21_0`` 79 um,
                                                          ``w2 | that`` by a mux2, into    ``mux2_0`` 97 um
                                                          the a22oi's B1
``reg_rdata[8]``  0 on an access to 0x00                  ``nor(old complement, access to  ``buf_0`` 103 um,
                                                          0x00)``                          ``nor2_0`` 95 um
``reg_rdata[9]``  1 on an access to 0x00                  ``or(old, access to 0x00)``      ``buf_0``, ``or2_0`` 134 um
                                                                                           from the nand4
================  ======================================  ===============================  ==========================

All spares are of group ``spare_03_00``, the group nearest the register file.
Distances are Manhattan between cell origins, from the spare to the cell of
the old logic that it joins. The buffer carries the decode of an access to
0x00 (net ``_022765_``, already 6 loads) to the two new gates, so its fanout
stays at 7. No spare flop is used, so no unscanned register is added. The
nearby group held every cell needed, so there is no finding on the spare
plan. The patch holds 21 pin changes on 20 nets, and its comments give each
register's old and new function, the nets used and the distances.

Build
-----

``make signoff`` in a clean checkout of 43600f2 with an empty build folder
first rebuilt release 1.2 from commit 6517b23 in build/release_1_2 (5 minutes)
and checked its final DEFs against eco/release_1_2.sha256: ``build/rfe/
6_final.def: OK`` and ``build/rfe_eco/6_final.def: OK``. The metal-only stage
then patched each revision in its own folder, build/rev13/rfe and
build/rev13/rfe_eco. From build/rev13/rfe/reports/metal_eco.rpt::

    patch: eco/revision_1_3.patch, 21 pin changes on 20 nets
    nets rerouted: 20, of which 20 by the patch
    cells: 267575, none added, removed, moved or resized
    drc: 0 violations, antenna: 0 violations
    slack before: setup 0.639 ns slow, 3.241 ns fast, hold 0.313 ns slow, 0.137 ns fast
    slack after: setup 0.639 ns slow, 3.241 ns fast, hold 0.313 ns slow, 0.137 ns fast
    run time: 17 s

The ECO revision gave the same lines with its 267,537 cells, 2.722 ns of
fast setup slack and 16 s. Both patched DEFs were the same, byte for byte, as
those of an earlier build of the patch on this machine (sha256 a4d582e7...
for the base and ee40aba5... for the ECO).

Slack
-----

Flow slack of the worst path through each moved pin, from the stage's report
(the same on both revisions):

============================  ===================  ==================
pin                           setup, slow          hold, fast
============================  ===================  ==================
``_070789_/A``                5.472 to 5.252 ns    0.553 to 0.561 ns
``_080027_/B``                16.474 to 16.701 ns  0.309 to 0.421 ns
``_080031_/B1``               18.648 to 17.860 ns  0.285 to 0.408 ns
``reg_rdata[8]`` data pin     15.278 to 14.810 ns  0.308 to 0.438 ns
``reg_rdata[9]`` data pin     14.472 to 14.194 ns  0.243 to 0.328 ns
============================  ===================  ==================

Slack at each changed register's data pin on sign-off's parasitics
(``make revision-slacks``; release 1.2 with the parasitics of its clean
sign-off run, release 1.3 with those of this one, both run from commit
1dd53e3 on the layouts of the clean checkout). Given a pin that the layout
lacks, the report stops with ``endpoint slack: FAIL, no pin nothing/D``. The worst path into
``rc_ready`` is its skid-room logic, which the patch does not touch.

============================  ===========================  ========================
register                      setup, slow, 1.2 to 1.3      hold, fast, 1.2 to 1.3
============================  ===========================  ========================
``rc_ready``                  1.197 to 1.197 ns            0.357 to 0.357 ns
``limit[0]``                  16.524 to 16.691 ns          0.287 to 0.287 ns
``limit[2]``                  16.755 to 16.729 ns          0.283 to 0.293 ns
``reg_rdata[8]``              15.319 to 14.863 ns          0.306 to 0.433 ns
``reg_rdata[9]``              14.549 to 14.270 ns          0.241 to 0.326 ns
============================  ===========================  ========================

The block's worst slack did not move: sign-off reads setup +0.705 ns and hold
+0.137 ns on the base, +0.651 ns and +0.136 ns on the ECO, as in release 1.2.

Sign-off
--------

Both whole sign-off runs of the clean ``make signoff`` passed, and every
project check after them passed:

=======================  ===========================  ===========================
figure                   base                         ECO
=======================  ===========================  ===========================
verdict                  SIGNOFF PASS, 30 checks      SIGNOFF PASS, 30 checks
release run              SIGNOFF PASS, 31 checks,     SIGNOFF PASS, 31 checks,
                         36 min                       35 min
setup, hold              +0.705 ns, +0.137 ns         +0.651 ns, +0.136 ns
power on the workload    40.78 mW (1.2: 40.78 mW)     40.79 mW (1.2: 40.79 mW)
IR drop                  0.041%                       0.041%
frozen against 1.2       7 of 7 kept, 0 cells added,  7 of 7 kept, 0 cells added,
                         removed, moved or resized,   removed, moved or resized,
                         20 nets rerouted             20 nets rerouted
                                                      (signoff/rfe_eco_frozen.toml)
frozen against the base  none                         74 cells moved, 0.098%;
                                                      152 nets rerouted
equiv, rtl               6 of 6, 7 of 7               6 of 6, 7 of 7
bench, gatesim           16 of 16, 24 of 24           16 of 16, 24 of 24
coverage                 99.4% lines, 97.8% branches  the same
mutants                  27 of 30, 19 of 20           the same
DRC, LVS, antenna        clean                        clean
synthesized cells        60,346 (1.2: 60,254)         the same netlist
=======================  ===========================  ===========================

From the log of ``make signoff``, in the order of the three runs::

    PASS  frozen       7 of 7 items passed, 648 s
    SIGNOFF PASS rfe: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 656 s
    SIGNOFF PASS rfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 187 s
    SIGNOFF PARTIAL rfe_eco_frozen (not signed off): 1 passed; not run: lock, ...

The third run is partial by design, since it holds the frozen check alone.
The release runs (``signoff run --release``) in the same checkout gave SIGNOFF
PASS with 31 checks each, the record check included, and all 100 base and
102 ECO figures equal to those of the ``make signoff`` runs except the rtl
check's simulation time.
The equiv check compares each patched netlist with the revision's synthesis,
and the rtl check with its RTL. rtl leaves 13 of its 31,535 points in the C1
Chien search on random cycles, one more than in release 1.2. The mutant draw
is that of release 1.2 on the new line numbers. It now finds
``rfe_align.v:562`` equal to the design, and its four other survivors are
release 1.2's, each still answered by the unit bench assertions and the
invariant of runs/019, which CI runs (``make unit-invariant-cases`` and
``make mutant-proofs``). Gatesim runs the twelve bench runs, ``revision`` and
``pause`` among them, on each patched netlist from two start states.

The project checks of ``make signoff`` on the patched layouts: the floorplan
check passed with the patch's five spares in use (``spares: 87 groups ...
1578 cells (5 in use by the patch)``), ``make scan-shift`` passed on both
netlists (398 + 2 x 1,313 + 5 x 1,314, 182 spare flops off the chains), the
ECO clock tree matched the base's (2,002 buffers, 42 gates, 9,788 sinks, 0
differences), and the clock report read insertion 1.680 ns and skew 0.357 ns
over 9,382 ``clk_core`` sinks, as in release 1.2. The ``clk_reg`` port
registers lie within 0.007 ns of their mean arrival (0.011 ns in release
1.2), a change of the metal stage's own extraction, since the tree is
unchanged.

The port-entry limit of the sign-off command (``tool:`` row of the README)
was tried again on the patched ECO layout: a copy of rfe_eco.toml whose
``func`` constraints are tests/cases/eco_short_budget.sdc (``cd_data[5]`` at
3.3 ns) still passed the sdc check, 23 of 23 items.

Masks
-----

``make mask-compare`` compares the GDS of releases 1.2 and 1.3 layer by
layer: the top cell's shapes per layer, and every placement with what its
cell draws on that layer. Nine layers differ on each revision, all metal or
via, with the same counts on both:

===================  ================  ===================
layer                top-cell shapes   placements (vias)
                     removed / added   removed / added
===================  ================  ===================
Metal1 (8/0)         0 / 0             2 / 6
Via1 (19/0)          0 / 0             2 / 6
Metal2 (10/0)        59 / 72           44 / 61
Via2 (29/0)          0 / 0             42 / 55
Metal3 (30/0)        43 / 73           54 / 78
Via3 (49/0)          0 / 0             12 / 23
Metal4 (50/0)        15 / 22           26 / 37
Via4 (66/0)          0 / 0             14 / 14
Metal5 (67/0)        11 / 11           14 / 14
===================  ================  ===================

Every placement that changed is a via cell. Activ, GatPoly, Cont, the
implants, NWell, the cell outlines and the top metals are unchanged, so the
base masks of release 1.2 serve release 1.3. The comparison fails on five
spoiled copies (an Activ shape moved inside one placed cell, a cell moved by
one site, a renamed top cell, a cut file and an unnamed layer) and on a
missing file (``make mask-compare-cases``). The kit's SRAM cells draw on
235/4, which the kit's layer list does not name. The script counts it as a
base layer under the name ``unlisted.boundary``, and it is unchanged.

Views
-----

``make signoff`` wrote the hand-off views of both patched layouts at both
corners. The LEF of each is release 1.2's, byte for byte. Against flat timing
of its own layout every model lies within 0.0084 ns (slow) and 0.0051 ns
(fast). Against flat timing on the sign-off runs' parasitics:

========  ======  =====================  ========================  ========================
revision  corner  setup                  hold                      earliest output
========  ======  =====================  ========================  ========================
base      slow    -0.0440 ``cd_ready``   -0.0152 ``rc_data[3]``    +0.0207 ``reg_rdata[1]``
base      fast    -0.0143 ``cd_ready``   -0.0067 ``reg_wdata[0]``  +0.0085 ``reg_rdata[25]``
ECO       slow    -0.0495 ``cd_ready``   -0.0152 ``rc_data[3]``    +0.0207 ``reg_rdata[1]``
ECO       fast    -0.0162 ``cd_ready``   -0.0067 ``reg_wdata[0]``  +0.0085 ``reg_rdata[25]``
========  ======  =====================  ========================  ========================

The ECO's slow model stands 0.0495 ns from flat timing on ``cd_ready`` setup,
as in release 1.2, inside the 0.05 ns margin. The patch touches no port path,
so the margin did not move. The register port's output values moved by 0.1
ps at most.

Change-only proof
-----------------

Revision 1.3 changes three points of release 1.2 (Markdorf-RFE interface,
section Revision 1.3), in two RTL files: ``rfe_regs_port.v`` (ID version and
the stored iteration limit) and ``rfe_align.v`` (``rc_ready`` while enable is
0). We proved that with these three points held off the RTL of 1.3 (commit
eae8f0d) equals the RTL of release 1.2 (commit 6517b23, taken with ``git
archive``) cycle by cycle at the ports, from a reset. The whole block could
not be decided, so the proof is made of two unit proofs, a file comparison
and a formal check of the enable hold, put together by the argument below.

Holds
~~~~~

The holds sit in front of the register port, in ``rfe_change_holds`` of
tb/proof/rfe_change_holds.v, which both designs get unchanged. Each has a
parameter that lifts it.

=============  ============  =====================================================
hold           parameter     exact effect
=============  ============  =====================================================
limit          HOLD_LIMIT    ``reg_wdata[0]`` is driven to 1 in every cycle with
                             ``reg_we`` = 1, ``reg_addr`` = 0x03 and
                             ``reg_wdata[2:0]`` = 0. A write of 0 to the DECODE
                             limit becomes a write of 1, which both revisions
                             store as 1. All other accesses pass unchanged.
enable         HOLD_ENABLE   ``reg_wdata[0]`` is driven to 1 in every cycle with
                             ``reg_we`` = 1 and ``reg_addr`` = 0x01. CONTROL
                             enable keeps its reset value of 1.
version        HOLD_VERSION  ``reg_rdata[15:8]`` reads 0 from the ``clk_reg`` edge
                             on which ``reg_ack`` rises for an access to 0x00
                             until the next access or register reset. The other
                             bits of ``reg_rdata`` are not touched.
=============  ============  =====================================================

The port samples ``reg_we``, ``reg_addr`` and ``reg_wdata`` on the same edge
and uses the data only for a write, so the two write holds change exactly the
writes named. The port loads ``reg_rdata`` on a write too, with the value of
the address written, so a write to 0x00 also puts the version byte on the
port. The version hold therefore follows every access to 0x00, not reads
alone. It tracks the access from ``reg_addr`` and ``reg_ack``: the data comes
from the address sampled one edge before ``reg_ack`` rises.

The enable hold is the widest of the three. With enable at 1 nothing that
depends on enable at 0 is compared, in either revision.

How the block result is put together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``make change-files`` checks that the 29 other RTL files are the release's
  byte for byte, and that each changed file declares only the module of its
  name. ``rfe_regs_port`` has one instance (``u_regs.u_port``), fed by the
  register ports and by ``rst_reg_sync_n``. ``rfe_align`` has one instance
  (``u_align``) in ``clk_core``. Both instances sit in files that are
  unchanged.
* Port proof. ``rfe_regs_port`` of each revision, behind the holds and behind
  the same reset synchronizer as in ``rfe``, with ``scan_en`` and
  ``test_mode`` at 0, is proved equal from a reset under the limit and version
  holds (the enable hold lifted). Its outputs other than ``reg_rdata`` feed only
  unchanged logic, and ``reg_rdata`` goes only to the port. Replacing the port
  of 1.2 by that of 1.3 therefore changes nothing at the block's ports.
* Aligner proof. ``rfe_align`` of each revision is proved equal from a reset
  with ``config_enable`` held at 1 and every other input free.
* Formal check (tb/proof/rfe_change_checks.sby, SymbiYosys with ABC's PDR).
  ``rfe_regs`` of 1.3 behind the holds and both reset synchronizers, with free
  clocks, resets and inputs after a reset at the first step, keeps
  ``config_enable`` at 1 in every step. In the block the aligner therefore
  only ever sees ``config_enable`` at 1, and replacing the aligner of 1.2 by
  that of 1.3 changes nothing at the ports either.
* The same check shows that the version hold changes ``reg_rdata`` only while
  the port holds the ID value ``0x5246_02_04``, so it hides nothing but the
  version byte.

Both unit proofs leave the resets free after the first 4 ticks, so they also
cover the resets that the block's synchronizers give later.

Proof runs
~~~~~~~~~~

``make equiv-change`` and ``make equiv-change-cases`` ran on 4 threads at
LANES = 4, in build/change, with other work on the machine (load about 9).

===============================  ========================  =================  ======
run                              holds                     verdict            time
===============================  ========================  =================  ======
file comparison                  none                      29 of 31 the same  <1 s
port proof                       limit, version            proved             5 s
aligner proof                    ``config_enable`` at 1    proved             1 s
formal check, task held          all three                 PASS               2 s
``make equiv-change``            all of the above          passes             11 s
limit lifted, port               version                   differ             4 s
version lifted, port             limit                     differ             1 s
enable lifted, aligner           none                      differ             6 s
formal check, task lifted        limit, version            FAIL, as it must   4 s
``make equiv-change-cases``      all of the above          passes             18 s
whole block, first attempt       all three                 not decided        1493 s
``make equiv-change-block``      all three                 not decided        1484 s
``rfe_regs`` as one unit         limit, version            not decided        325 s
===============================  ========================  =================  ======

For single runs the time is that of the check alone, without synthesis. The
block attempts took about 25 minutes each with synthesis (1504 s for the make
target).

Each lifted hold ended in a difference that the check found (its exit code
1), not in a spent budget. The first difference each reported:

===================  =============================  =====  =====================
case                 first output that differs      frame  meaning
===================  =============================  =====  =====================
limit lifted         ``config_held[10]``            22     limit sent to the
                                                           core, lowest bit
version lifted       ``reg_rdata[8]``               16     version byte
enable lifted        ``rc_ready``                   16     ready inside an open
                                                           set
formal, lifted       ``assert (config_enable)``     28     step of the formal
                                                           trace
===================  =============================  =====  =====================

The whole block (108,256 cells and 9,575 registers synthesized without
constraints) was tried first with a budget of 1,800 s on 4 threads, and again
through ``make equiv-change-block``. Both ended with no answer once the
search for a relation between the registers had used up its share of the
budget (at 1489 s and 1480 s). The points that it left differing were the
ones the holds act around: the data of ``reg_rdata[8]``, ``reg_rdata[9]`` and
``u_align.rc_ready``. The tools' own messages are quoted in Log excerpts,
section Run 022.

``rfe_regs`` as one unit, behind the limit and version holds, was not decided
either (325 s, no relation between the registers found). The goals that the
check listed as open were the next values of ``limit[0]`` and ``limit[2]`` and
the outputs ``reg_rdata[8]`` and ``[9]``. Each holds only under an invariant
that joins several registers, such as the sampled write, address and data of
the port. With either change alone in the golden it was again not decided
(432 s and 429 s). ``rfe_regs_port`` on its own was proved in 5 s, so
the proof is split at that module. An equivalence run that was to show
``config_enable`` at 1 (``rfe_regs`` behind the holds against the same with
``config_enable`` tied to 1) was not decided after 444 s either, so the
formal check stands in for it.

Each check was also seen to fail on a bad input. ``make change-files`` with
RELEASE_COMMIT=c7cd810 stopped at ``rtl/rfe.v differs from c7cd810``, and with
only ``rfe_regs_port.v`` listed as changed it stopped at ``rtl/rfe_align.v``.
``make equiv-change`` with a missing holds file stopped with ``port: no
verdict``. ``make equiv-change-cases`` with ``config_enable`` held at 1 in the
enable case stopped at ``enable_lifted: equivalence proved ..., not 'designs
differ'``. A copy of the holds that tracks the ID access one edge early failed
the formal check's version assertion at step 8.

What the proof leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The tool did not prove the whole block. The block result rests on the
  argument above, on the file comparison and on the formal check, which
  models the kit's clock gate by tb/sg13g2_slgcp_1.v rather than by its
  Liberty cell.
* Behaviour that the holds hide is not compared at all: writes of 0 to the
  iteration limit, every behaviour with enable at 0 (the new pause and the old
  one alike) and the version byte of the ID.
* Only LANES = 4 was proved. The port's LANES sets only ID bits [7:0], and the
  aligner has no parameter.
* The reference's open values (the x of case statements without a default)
  were taken as don't care, as in the earlier proofs. Glitches and clock
  crossings are not judged.
* Scan mode was not covered: ``scan_en`` and ``test_mode`` were held at 0, and
  ``scan_out`` was taken off both designs in the block attempt.

What failed or went unchecked
-----------------------------

* The equivalence tool did not decide the whole block, nor ``rfe_regs`` as
  one unit, so the change-only proof is split as described above.
* The first attempt at the block's proof and the undecided runs are kept in
  tools/log_excerpts.rst. No other run of this record failed.
* The kit's extra DRC rules and the density check were not run, as in every
  release.
* The mask comparison compares shapes exactly. It reads 235/4 of the kit's
  SRAM cells as a base layer without a name in the kit's list.
* Power, IR drop, routing, antenna and gatesim now run on the patched layouts
  as part of sign-off. The stage's own slack is the flow's, within 0.07 ns of
  sign-off's worst slack on both revisions.
