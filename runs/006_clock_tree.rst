006 Clock tree
==============

These runs built the clk_core tree on the placed database of the third full
RTL run (run 002), before the C1 and C2 revisions, to settle the tree's
structure. ``scripts/clock_report.tcl`` measured each tree at the slow corner
with wires estimated from placement: latency is the late clock arrival at every
register and SRAM clock pin, derates included, and skew is the spread of those
latencies.

Structure
---------

The tree follows the Clock paragraph of the plan's floorplan section. A root
buffer sits at the ``clk_core`` pin at the south end of the spine and drives
one tap buffer for each region, all on the spine: the south band, channel A,
channel E, channel B and the north band. Every sink is hung on the tap of its
region, and each of the eight clock gates is moved to the entry of its cluster
(the point of its sinks' box nearest its tap) before the tree is built below
the taps and the gates::

    clock tap south     at (1597.9, 193.2)
    clock tap channel_a at (1597.9, 644.5)
    clock tap channel_e at (1597.9, 810.8)
    clock tap channel_b at (1597.9, 1188.8)
    clock tap north     at (1597.9, 1640.0)
    clock gate u_c2.u_gate.u_cell: 3856 sinks, north entry at (1597.9, 1640.0)
    clock gate u_pass0.u_gate.u_cell: 98 sinks, channel_a entry at (1328.6, 644.5)
    clock gate u_bank0.u_gate.u_cell: 82 sinks, channel_e entry at (1914.2, 810.8)

Balancing
---------

The first tree was built with the tap and gate nets listed as separate clock
nets. Each leaf tree came out balanced in itself (17 to 74 ps), but the trees
were not balanced against each other, and the pass-store gates' trees spread
by 300 ps between the SRAM clock pins and their flops. The tree builder put
the registers 1.75 ns apart (its message is in tools/log_excerpts.rst)::

    clock report: insertion 3.205 ns (limit 3.000), skew 1.827 ns (limit 0.700)
    clock report: FAIL: insertion 3.205 ns over 3.000 ns, skew 1.827 ns over 0.700 ns

Hold repair then needed 1,937 buffers, with the worst miss at the SRAM inputs of
``u_pass2`` and ``u_pass3`` (-1.30 ns before repair).

The tree is now built on the whole clock, with the root and tap buffers and the
trunk net held by ``set_dont_touch``, so the tree builder balances every leaf
below the fixed trunk. A skew bound of 0.4 ns left 0.709 ns between the
earliest SRAM clock pin and the latest C2 register. A bound of 0.2 ns brought
that to 0.531 ns, which the tree builder could not bring further (its own
figure was 291 ps of tree skew, 442 ps with derates).

=========================  ============  ==========  ========  =========  =============
Tree                       Insertion     Skew (ns)   WNS (ns)  Hold fast  Hold buffers
                           (ns)                                (ns)
=========================  ============  ==========  ========  =========  =============
separate nets              3.205         1.827       +0.159    +0.100     1,937
whole clock, bound 0.4     2.562         0.709       +0.830    +0.100     392
whole clock, bound 0.2     2.342         0.531       +0.693    +0.100     488
=========================  ============  ==========  ========  =========  =============

The bound stays at 0.2 ns. Insertion is within the plan's 2.7 ns budget. The
skew is 31 ps over the plan's 0.5 ns budget and within the specification's
0.7 ns.

SRAM clock pins
---------------

With the whole clock balanced, the SRAM clock pins arrive between 1.90 and
2.31 ns, inside the registers' spread of 1.81 to 2.34 ns. The reliability
macros of rows 2 and 3 arrive about 0.25 ns after their symbol macros. Hold
into the SRAM inputs met the 0.1 ns margin at the fast corner after repair.

Failed or unchecked
-------------------

- The figures above rest on estimated wires. The routed figures are in the
  record of the routing runs.
- A stock tree without the trunk was not built for comparison.
