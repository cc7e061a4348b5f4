007 Routing and the final layout
================================

The first routing run stopped before the detailed route had begun, on the
database of run 006. The fix moved the macros, so the whole flow was run again
from synthesis, on the RTL with the revised C1 and C2 units.

Pin access
----------

The detailed router found no access point for 137 SRAM pins, the first of
them ``u_bank1.u_sym.u_macro/A_DOUT[14]`` (its message is in
tools/log_excerpts.rst).

The pins are 0.26 um squares on Metal2 at the macro's pin edge, at a pitch of
0.5 um. The floorplan put that edge 0.5 um from a row boundary, and where a
TopMetal1 strap crosses the follow-pin rail on that boundary, its via stack
reaches 0.63 um from the rail's centre::

    pin u_bank1.u_sym.u_macro/A_DOUT[14]   2057.74 881.24 2058.00 881.50
    via VSS (TopMetal1 to Metal1 stack)     2057.60 880.11 2061.60 881.37

So the stack overlapped the pins under each strap. Neither fill cells nor the
track pitch were the cause: without fill, and with Metal2 tracks at 0.42 um,
136 pins still had no access. The pin edge now stands 1.5 um from the row
boundary (``pin_edge_clearance``), which leaves Metal3 tracks free between the
stack and the pins. After that, every pin had access and the detailed route
ended clean.

Global route
------------

The layer adjustments are 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and
Metal5, to leave room for pin access. With them, the global route uses 39% of
the derated Metal2 capacity, and a few edges exceed the derated capacity,
though none exceeds the real tracks: 1,785 gcell edges exceed the adjusted
capacity by 3,474 tracks, all with free real tracks, and the tightest area,
at (864, 1267) um, asks 135% of what detailed routing can fill (the router's
messages are in tools/log_excerpts.rst).

These edges lie in the 90 um west strip and the 10 um gaps between a symbol
macro and its reliability macro, where vertical wires pass the pass cluster.
Lower adjustments reduce the excess but do not remove it (340 tracks at 0.5,
0.3 and 0.1, and 62 tracks at 0.3, 0.2 and 0.1, on the database of run 006).
We kept the adjustments, because the router accepts no overflow of the real
tracks and the detailed route closed without a violation.

Antenna repair found 36 violations on the global routes and cleared them, with
one more diode in the detailed route's own repair. ``check_antennas`` finds
none on the final wires.

Results
-------

Each stage ran from make, on 8 threads:

==================  ===========  ========  ===========  ===========  ===========
Stage               Wall time    WNS (ns)  Hold slow    Hold fast    Cell area
                                           (ns)         (ns)         (um2)
==================  ===========  ========  ===========  ===========  ===========
place (1 to 5)      50 s         +0.139    -0.704       not timed    1,350,456
cts                 47 s         +0.213    +0.136       +0.100       1,383,344
global route        about 40 s   +0.004    +0.162       +0.100       1,390,175
detailed route      45 s
final, extracted    12 s         +0.194    +0.060       +0.031       1,390,175
GDS merge           29 s
==================  ===========  ========  ===========  ===========  ===========

The placed figures use ideal clocks and the others propagated clocks. TNS is
zero at every stage. The detailed route left no violation, over 5.68 m of wire
and 644,204 vias, with no signal wire above Metal5. The worst setup path of the
final layout is still an SRAM read (``u_pass3.u_rel.u_macro`` to
``u_pass3.read_reliability[7]``).

On the extracted wires the clock report gives::

    clock report: 9716 sinks of clk_core, 12 of them SRAM clock pins
      earliest 1.324 ns at u_pass3.u_rel.u_macro/A_CLK
      latest   1.687 ns at u_bank1.read_symbols[8]$_DFF_P_/CLK
    clock report: insertion 1.687 ns (limit 3.000), skew 0.363 ns (limit 0.700)

The SRAM clock pins are the earliest sinks (1.32 to 1.48 ns). On the tree's
estimated wires the same tree read 2.512 ns and 0.519 ns, so the estimate is
pessimistic by about a third. The report refuses a skew limit of 0.1 ns and a
missing layout (``make clock-report-case``)::

    clock report: FAIL: skew 0.363 ns over 0.100 ns
    clock report: FAIL: no readable layout in DEF_FILE

The GDS holds the kit's layouts of all cells and SRAMs, with 355 pin shapes on
datatype 2 and 284 labels on datatype 25 in the top cell.

Failed or unchecked
-------------------

- Hold at the fast corner ends at +0.031 ns on extracted wires, less than the
  0.1 ns margin that the repair aimed at.
- The flow's extraction is nominal. Sign-off times the corners with maximum and
  minimum RC.
- No decap cells are placed. Fill cells alone go in before the detailed route.
