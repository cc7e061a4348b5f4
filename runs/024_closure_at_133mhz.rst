024 Closure at 133 MHz
======================

Run 023 found five misses in the base at 7.5 ns and ten in the ECO, in the
fusion vote, the capture into C2 and ``cd_ready``, with nets of 0.13 to
0.31 pF on one- and two-x drivers, buffers on every 512x64 read and an SRAM
clock lead that nobody planned. This record follows the layouts built to fix
them, each synthesized at ``CORE_PERIOD=7.5`` (60,504 cells for r4 to r7),
each judged at placement and global route before it was routed. Figures are the
flow's own at 7.5 ns (slow corner for setup, fast for hold, nominal
extraction read at each corner's capacitance) unless a sign-off run is named.
The runs were made with the stage scripts called one after another, each
from the previous run's database where the earlier stages were unchanged;
r7 was then built again by ``make`` from synthesis on, and its final DEF was
the same byte for byte. Only r7's scripts are committed (commit a4c4b9e); the
others are described here.

The runs
--------

====  ==========================================================================
run   change, on top of the run before unless said
====  ==========================================================================
r1    7.5 ns in every stage; the kit's SRAM Liberty in place of the platform's
      copy; transitions at most 0.6 ns in the constraints; the planned SRAM
      clock lead (flow/sram_lead.tcl); nets from an SRAM output straight into
      its register kept as built
r2    each fusion lane with its transport registers in a box of channel B:
      stopped at the tree, whose lead script failed to undo a trial buffer;
      its placement had pulled 150 capture registers away from their SRAMs
      (placed setup -0.923 ns on the reads of pass stores 2 and 3)
r3    r2 with capture strips along each SRAM's pin edge
r4    r1 with the capture strips but no lanes; repairs with scan_en and
      test_mode free; setup repair in each route repair round; pins at release
      1.3's places; a new synthesis with the kit's SRAM views
r5    r4 with each fusion lane in a box of the spine, as wide as the spine
r6    r5 with the capture registers moved beside their pins before the first
      repair, and the port buffers put in before that repair
r7    r6 with each lane's box 240 um wide on the west side of the spine
====  ==========================================================================

====  ========  ========  ========  ================  ===============  ========  ==================  ===
run   placed    tree      global    overflow, tracks  final setup      final     cells,              DRC
      WNS ns    WNS ns    route     (die above 100%)  WNS / TNS ns     hold ns   area um2
                          WNS ns
====  ========  ========  ========  ================  ===============  ========  ==================  ===
r1    -0.029    +0.226    +0.254    3,943 (0.5%)      +0.031 / 0       +0.137    80,006 / 1,317,176  0
r3    +0.041    +0.212    +0.204    6,678 (1.1%)      stopped          -         -                   -
r4    -0.160    +0.171    +0.184    2,074 (0.0%)      +0.183 / 0       +0.140    80,399 / 1,319,909  0
r5    -0.230    +0.008    +0.034    844 (0.0%)        +0.030 / 0       +0.104    81,501 / 1,328,471  0
r6    +0.001    +0.141    +0.179    3,474 (0.6%)      -0.035 / -0.1    +0.120    84,424 / 1,353,871  0
r7    -0.033    +0.151    +0.183    798 (0.0%)        +0.166 / 0       +0.111    82,776 / 1,331,808  0
====  ========  ========  ========  ================  ===============  ========  ==================  ===

Release 1.3's layouts, timed at 7.5 ns on sign-off's parasitics (run 023),
had -0.127 ns / -0.474 ns and +0.137 ns of hold.

What each run showed
--------------------

r1. The worst path after routing was a fusion vote at +0.031 ns, after a
repair round on extracted wires had put slew buffers on the transport
register's long net and taken 0.2 ns from it. A sign-off run of r1 with
``--only slack,electrical,clocks`` against the 133 MHz limits passed every
slack item (setup +0.121 ns, hold +0.134 ns) and failed the electrical check
on 83 pins over the new 0.6 ns transition limit, 48 of them clock gates'
``SCE`` pins at up to 1.157 ns::

    u_c2.g_lane[2].u_store_gate.u_cell/SCE    0.600000    1.156644   -0.556644 (VIOLATED)

Every one lies on the ``scan_en`` tree, a chain of one-x buffers from the
port. The functional mode holds ``scan_en`` and ``test_mode`` constant, so
the timer gave their nets no transitions to repair. Fix: each repair and its
count of misses runs with the two pins free (``with_mode_pins_free`` in
flow/checks.tcl).

r2 and r3. Channel B holds the capture registers of pass stores 2 and 3, and
the lanes' boxes there took the capture registers of stores 0 and 1 across
the pass cluster too, 192 nets against 96 when the half-select mux of the
transport cycle comes first. Global route of r3 overflowed 6,678 tracks, the
tightest spot at 121% in the 10 um slot between P2's two SRAMs
(864-893 um, 1066-1094 um), and detailed routing still had 1,482 violations
in its seventh pass after four minutes, where r1's took 41 s in all. r3 was
stopped. The capture strips (flow/capture_strips.tcl) stayed: placement then
kept the capture registers at their SRAMs, 17 to 47 moved later against 150.

r4. Setup +0.183 ns at the flow, the worst path an SRAM read of bank 0 and
the worst fusion path +0.283 ns. On sign-off's parasitics (``--only
slack,electrical,clocks``, 133 MHz limits) setup read +0.187 ns and hold
+0.138 ns, and the electrical check failed on one item only::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, rst_reg_n

With ``test_mode`` free the placement repair buffered the reset ports'
nets, the port buffering at the tree then skipped them as buffered, and a
later repair took those buffers out. Fix: the port buffers go in before the
first repair. The ECO built on r4 ended at +0.001 ns: its repair round put
slew buffers on a fusion lane's transport net (``transport_symbols[62]``,
from channel A) and the vote path then spent 1.95 ns on wire. The clock
report read skew 0.543 ns.

r5. Each fusion lane in a box of the spine (flow/fusion_lanes.tcl) put no
fusion endpoint within 1.0 ns of a miss, but pushed the iteration control
west (mean x 787 um in r4, 462 um in r6), whose paths to C1 and the banks
then crossed the die. The worst path was a read of P1's symbols, whose
output still had two inverters from the first repair (+0.030 ns).

r6. With the captures moved before the first repair, no SRAM output kept a
repair cell (512 of 576 outputs straight into their registers, the rest
into logic). But the route repair rounds took setup from +0.179 ns at global
route to -0.291 ns on the first extraction and -0.360 ns after the second
round, on ``u_iter.c1_busy`` to ``u_iter.bank_role[3]`` with two chains of
eight and ten slew buffers.

r7. Boxes of 240 um on the spine's west side leave its east side to the
iteration control and C2 logic. Global route overflowed 798 tracks with no
spot above 100%, one repair round sufficed, and every class has margin. On
the flow's parasitics (scripts/grade_timing.tcl with ``SPEF_NOMINAL`` set to the
flow's final SPEF)::

    grade timing at 7.500 ns: setup WNS 0.166 ns, TNS 0.000 ns (slow); hold WNS 0.111 ns (fast), 0.364 ns (slow)
      class                misses    tns_ns  worst_ns  worst endpoint
      crossing                  0     0.000     above
      port                      0     0.000     above
      sram_input                0     0.000     0.473  u_bank0.u_sym.u_macro/A_DIN[22]
      sram_read                 0     0.000     0.166  u_pass3.read_symbols[41]$_DFF_P_/D
      capture_to_fuse_c2        0     0.000     above
      fusion                    0     0.000     0.874  u_fuse.transport_symbols[28]$_DFF_P_/D
      c1_key_equation           0     0.000      0.89  u_c1.u_kes.theta[7]$_DFFE_PP_/D
      c2                        0     0.000     0.256  u_c2.u_control.lanes[3]$_DFFE_PP0P_/RESET_B
      iteration_control         0     0.000      0.41  u_iter.status_columns_failed[7]$_DFFE_PP_/D
      other                     0     0.000     0.281  u_c1.u_writeback.slot_lanes[12]$_DFFE_PP0P_/RESET_B
      all                       0
    data nets with a transition above 0.6 ns at the slow corner: 0

The ECO built on r7 moved 77 cells, added 263 and resized 38 (0.46%), and
ended at setup +0.166 ns and hold +0.120 ns. Sign-off runs with ``--only
slack,electrical,clocks`` against the 133 MHz limits passed all three checks
on both (base: setup +0.170 ns, hold +0.108 ns; ECO: +0.170 ns, +0.115 ns).
The clock report on both final layouts: insertion 1.689 ns, skew 0.380 ns
(release 1.3: 1.680 ns and 0.357 ns). The layout of record is r7's scripts
built from a clean checkout (run 025).

Each class at its cause
-----------------------

- SRAM read. The buffers came from the platform's Liberty copy, not from
  the paths: with the kit's views no read net has a repair cell, and the
  capture strips and early moves keep each register within reach of its
  pin. The worst read went from +0.043 ns (release 1.3 at 7.5 ns) to
  +0.166 ns.
- SRAM clock lead. flow/sram_lead.tcl measures each SRAM's lead on its
  capture registers after the tree, on the placement's wires, and moves a
  pin that leads less than 0.10 ns up its branch, or gives one that leads
  more than 0.20 ns a buffer of its own, keeping a change only if it brings
  the lead into the range. In r7 it changed four pins; two of pass store 3
  found no net in range and stayed at 0.037 and 0.059 ns. The leads on
  sign-off's parasitics are in run 025.
- SRAM inputs. The worst input setup is +0.473 ns (bank 0's symbols, whose
  launching registers are the iteration counters and the fusion write) and
  the worst input hold +0.111 ns at the fast corner (pass store 3, whose
  lead is smallest). No address needed forming a cycle ahead, so the RTL is
  unchanged.
- Data slew. ``set_max_transition 0.6`` in all four SDCs, with its reason.
  No data net of r7 exceeds it at the slow corner, against 1,755 in release
  1.3.
- Fusion vote. Placement with the lanes in the spine: +0.874 ns, against
  -0.127 ns. No RTL change and no stage.
- Capture into C2. No endpoint within 1.0 ns of a miss once the transition
  limit buffered the capture registers' nets. The C2 syndrome stage was
  given no box: its paths did not need one.
- C1 key-equation loop. +0.89 ns as placed by timing-driven placement, so
  no region, drive or gate change was made; it was never split.
- Ports. ``cd_ready`` at 4.0 ns in the ECO: +0.402 ns at the ECO's end.
- Crossings at 7.0 ns: no endpoint within 1.0 ns.
