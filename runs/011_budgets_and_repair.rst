011 Read channel budget, fusion mask and repair on extracted wires
===================================================================

The specification closes the ``rc_*`` inputs of the base at their final
4.2 ns budget, where the constraints had kept 3.3 ns. Setting 4.2 ns moved the
placement enough to expose a path that the earlier layouts had met only
narrowly, and the layout after it left one net over its capacitance limit and
almost no hold margin into the SRAMs. Four changes followed, each run through
GDS.

Global route after the budget change
------------------------------------

With the read channel at 4.2 ns and the capacitance margin raised from 20 to
30% (the net of run 009 read 294 fF in the flow's extraction and 318 fF in
sign-off's), the route stage stopped before the detailed route::

    grt: wns -0.594 ns, tns -7.7 ns, hold 0.203 ns slow, 0.100 ns fast, cells 86922, cell area 1381664 um2
    global route misses timing by more than 0.10 ns (setup -0.594, hold 0.100), detailed route not started

The path runs from ``u_align.set_mask[2]`` through the vote logic of fusion
lane 2. The tree stage had left it at +0.45 ns, and the repair on global
routes took it from -0.21 ns to -1.28 ns while it resized 350 cells and
rebuilt 26 cones of logic, before legalization brought it back to -0.59 ns.
The tree stage now repairs setup to a 0.6 ns margin (``setup_margin``), the
loss seen from the tree's estimate to global routes. The same layout then
reached +0.338 ns at global route and +0.557 ns after extraction.

Pass mask at the transport registers
------------------------------------

Placement with ideal clocks still missed by 2.86 ns on that path. The mask
register sits in the aligner by the west edge and fed the weight multiplexers
of all eight lanes at the spine, ahead of about 20 levels of vote logic. The
transport registers now load a reliability of 0 for a pass outside the mask,
which removes the pass from the vote exactly as the mask did, and the lanes no
longer read the mask (commit 9bc47d2). The testbench passes all ten runs in
both simulators, and the fusion unit bench passes. The same commit range also
rewrote the C2 control's entry selects as multiplexers (23c3133), after
synthesis warned that its functions read the entry arrays other than through
their arguments.

Repair on extracted wires
-------------------------

The first routed layout of that RTL passed sign-off's slack check with a hold
slack of only 0.007 ns (``u_align.pass_reliability[12]`` into the reliability
SRAM of pass store 0), and failed one capacitance item::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pass0.read_reliability[10]$_DFF_P_/Q 312 fF (at most 300)

A new stage between the detailed route and the final database (``make
repair``) extracts the routed wires, repairs slew and capacitance with a 15%
margin and hold with 0.1 ns, reroutes the nets of every new, resized or moved
cell, and repeats while a miss remains. The first round inserted 523 hold
buffers and left -0.084 ns, because a buffer on one branch of an aligner net
to four SRAMs sped up the other three. The second round closed it::

    route repair round 0: hold 0.008 ns, 0 slew or capacitance misses
    route repair round 1: 994 nets routed again
    route repair round 1: hold -0.084 ns, 0 slew or capacitance misses
    route repair round 2: 105 nets routed again
    route repair round 2: hold 0.134 ns, 0 slew or capacitance misses

Figures
-------

Flow figures at the slow corner for setup, with hold at both corners. Sign-off
figures come from ``signoff run --only electrical,slack`` on the final layout.

==========================  ========  =========  ==========  ==========  ==============
Layout                      Stage     WNS (ns)   Hold slow   Hold fast   Cell area
                                                 (ns)        (ns)        (um2)
==========================  ========  =========  ==========  ==========  ==============
4.2 ns budget               place     -2.860     -0.649                  1,355,818
4.2 ns budget               cts       +0.448     +0.214      +0.100      1,376,583
4.2 ns budget               grt       -0.594     +0.203      +0.100      1,381,664
setup margin                cts       +0.534     +0.221      +0.100      1,377,052
setup margin                grt       +0.338     +0.143      +0.100      1,384,246
setup margin                final     +0.557     +0.104      +0.054      1,384,246
fusion mask                 place     +0.258     -0.621                  1,350,442
fusion mask                 cts       +0.576     +0.120      +0.100      1,382,175
fusion mask                 grt       +0.873     +0.097      +0.075      1,390,491
fusion mask                 routed    +0.699     +0.012      +0.008      1,390,491
repair on extracted wires   final     +0.692     +0.370      +0.134      1,394,882
==========================  ========  =========  ==========  ==========  ==============

==========================  ============  ============  ===========================
Layout                      Setup (ns)    Hold (ns)     Electrical
==========================  ============  ============  ===========================
setup margin                +0.486        +0.014        pass
fusion mask                 +0.519        +0.007        312 fF over 300 fF, one net
repair on extracted wires   +0.518        +0.126        pass
==========================  ============  ============  ===========================

Every detailed route in this record ended with no violation. Global routes
exceed the derated capacity at about 2,800 gcell edges, with real tracks
short at 8 of them on the fusion-mask layout (66 on the setup-margin layout).

East pin plan
-------------

``make east-pins`` loads the routed database, times the corrected-data bus
against 4.0 ns and the read channel against 4.2 ns, then moves the 74 ``cd_*``
pins to the top 640 um of the east edge, in the order they have on the north
edge, reroutes their nets, extracts and times again. The cells stay where they
are, so the figures hold before any ECO move.

=====================  =================  ===============  ===============  ===============
Layout                 Pins               ``cd_*`` out     ``cd_ready``     ``rc_*`` in
                                          (4.0 ns)         (4.0 ns)         (4.2 ns)
=====================  =================  ===============  ===============  ===============
setup margin           north (base)       +2.800 ns        +1.083 ns        +2.562 ns
setup margin           east (ECO plan)    +2.162 ns        +0.757 ns        +2.562 ns
repair (final)         north (base)       +2.895 ns        +0.692 ns        +2.438 ns
repair (final)         east (ECO plan)    +1.875 ns        +0.491 ns        +2.438 ns
=====================  =================  ===============  ===============  ===============

Each reroute of the 74 nets ended with no violation. The worst ``cd_ready``
path runs from the input buffer through about nine gates into the
``u_out.cd_data`` registers, so the ECO keeps those registers near the new
pins and does not need to move them for timing.

Third whole run
---------------

The third whole sign-off run took the layout of the repair stage (RTL of
commit 23c3133, flow of e1f146b), with ``--record``, and wrote
runs/signoff.csv. Everything passed but the mutant check, which stops before
its draw for the simulator fault of runs/010::

    PASS  slack        39 of 39 items passed, 416 s
    PASS  electrical   19 of 19 items passed, 392 s
    PASS  clocks       16 of 16 items passed, 746 s
    PASS  gatesim      20 of 20 items passed, 750 s
    PASS  lvs          11 of 11 items passed, 2272 s
    PASS  drc          3 of 3 items passed, 2388 s
    OPEN  mutants      0 of 1 items passed, 258 s
    SIGNOFF OPEN rfe (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==================  ==================
Figure                          run 009 (second)    this run (third)
==============================  ==================  ==================
setup slack                     +0.378 ns           +0.518 ns
hold slack                      +0.044 ns           +0.126 ns
clock latency, skew             1.61 ns, 0.29 ns    1.62 ns, 0.40 ns
IR drop                         0.058%              0.094%
power (workload)                57.8 mW             58.1 mW
synthesized cells               75,167              75,160
cell area                       1,390,150 um2       1,394,880 um2
coverage, lines and branches    99.3%, 98.0%        99.3%, 98.0%
==============================  ==================  ==================

The DRC ran without the kit's extra rules and density checks (``[decks]
extra_rules = false``). The flow rebuilt from a clean build folder gave a
final DEF identical to this run's, before and after the outline was fixed
(commit 487ac73).

The project's own checks on the same final layout: the clock report gives
1.757 ns of insertion at the latest of the 9,716 ``clk_core`` sinks (12 SRAM
clock pins among them) and 0.410 ns of skew at the slow corner on the
extracted wires, and the scan shift simulation of the final netlist passes
through all eight chains (398 flops in chain 0, 1,386 or 1,387 in chains 1
to 7).

Rebuild from a clean checkout
-----------------------------

``make signoff`` on a fresh clone of commit 6ba0db8, with an empty build
folder, rebuilt the layout through GDS and ran the whole sign-off and the
project's scripts in 51 minutes. The sign-off ended as before, now with the
record check passing against runs/signoff.csv::

    SIGNOFF OPEN rfe (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The clock report, the east pin timing (the same figures as above), the
hand-off views, the scan shift of the final netlist, the four-state reset
check and the own mutant check (10 of 10 caught) all passed.
