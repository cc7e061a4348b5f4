009 Layout fixes after the first sign-off
=========================================

Two failures of the first sign-off run belong to the layout: the p-well under
the R0 SRAMs' pin edge (``drc``, rule NW.b1) and the outputs without a port
buffer (``electrical``, port_buffers). By the time they were fixed the RTL had
moved on (C2 control and merge), and that revision did not close at global
route until a third fix placed the SRAM capture registers beside their pins.

Fixes
-----

- The pin edge of every SRAM now stands 2.6 um from its row boundary
  (``pin_edge_clearance``, 1.5 um before). The cells' n-well reaches 0.39 um
  past their row and the SRAM's 0.225 um past its outline, so 1.985 um of
  p-well now lie between them, against 1.8 um. The via stacks on the rail stay
  clear of the pins as before.
- The clock tree stage starts with ``buffer_ports`` on inputs and outputs. A
  layout with buffers on the outputs alone still left six inputs without one
  (``cd_ready``, both resets, ``scan_in[2]``, ``scan_in[6]`` and one more), and
  ``scan_in[6]`` then missed hold at the fast corner by 0.3 ps.
- The clock tree stage moves every SRAM capture register that lies over
  100 um (``capture_reach``) from its pin, with the buffers in between, to the
  channel side of the pin, before the tree is built.

Capture registers
-----------------

On the present RTL, placement misses setup with ideal clocks by 0.65 ns in the
C2 evaluator, which the clock tree stage repairs. At global route the SRAM
reads of pass stores 0 and 1 then missed by 0.74 ns, and the route stage
stopped before the detailed route::

    grt: wns -0.736 ns, tns -4.7 ns, hold 0.172 ns slow, 0.105 ns fast, cells 87514, cell area 1392982 um2
    global route misses timing by more than 0.10 ns (setup -0.736, hold 0.105), detailed route not started

The plan puts each capture register within about 100 um of its SRAM pin, but
placement had left 218 of the 521 beyond that, up to 835 um
(``u_pass1.u_rel``). ``u_pass1.read_symbols[27]`` sat in channel B while its
macro faces channel A, and its buffer drove 0.41 pF of wire. With the former
1.5 um pin-edge clearance the same RTL placed no better (-1.30 ns placed,
-0.54 ns at global route), so the clearance was not the cause.

To see the other fixes on a routed layout, that route was taken past the stop
once, from a copy of the script without the timing test, and checked with
``signoff run --only drc,electrical,slack,clocks``::

    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_align.pass_reliability[7]$_DFF_P_/Q 366.3 fF (at most 300)
    fail port_buffers: 6 ports meet logic with no buffer or pad between: cd_ready, rst_core_n, rst_reg_n, scan_in[2], scan_in[6] and 1 more
    fail setup/func/slow_1p08V_125C: -0.3579 ns (at least 0), u_pass1.u_sym.u_macro/A_DOUT[27] to u_pass1.read_symbols[27]$_DFF_P_/D
    fail hold/func/fast_1p32V_m40C: -0.000332 ns (at least 0), scan_in[6] to u_c2.g_lane[4].u_lane.norm_a[0]$_DFF_P_/SCD
    PASS  clocks       16 of 16 items passed, 557 s

Its DRC was stopped before it ended, once the capture registers were moved,
and the second whole run below took its place.

After the move, 235 of the 521 registers went beside their pins, and the
farthest now lies 105 um away. The flow's figures on the present RTL:

=======================  ==========  ==========  ===========  ===========  ===========
Layout                   Stage       WNS (ns)    Hold slow    Hold fast    Cell area
                                                 (ns)         (ns)         (um2)
=======================  ==========  ==========  ===========  ===========  ===========
as placed                cts         +0.207      +0.167       +0.100       1,385,870
as placed                grt         -1.766      +0.099       +0.098       1,397,211
registers moved          cts         +0.507      +0.183       +0.100       1,381,950
registers moved          grt         +0.287      +0.207       +0.100       1,390,150
registers moved          final       +0.542      +0.190       +0.071       1,390,150
=======================  ==========  ==========  ===========  ===========  ===========

The detailed route closed with no violation, and the clock report on the
extracted wires gives 1.705 ns of insertion and 0.363 ns of skew. The global
route now exceeds the derated capacity by 10,093 tracks at 3,546 gcell edges,
with free real tracks on all of them (3,474 in run 007). The tightest place is
the west strip at channel A's height (138% of what detailed routing can fill).

Second whole run
----------------

The second whole run took that layout (capture registers moved, every port
buffered, 2.6 um clearance). DRC, LVS, slack and clocks passed::

    PASS  drc          3 of 3 items passed, 2025 s
    PASS  lvs          11 of 11 items passed, 1909 s
    FAIL  electrical   11 of 20 items passed, 289 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst u_align.link_beat[18]$_DFF_P_/D 3.219 ns (at most 2.507),
            input27738/X 3.103 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 13 pins over; worst input27738/X 493 fF (at most 300),
            input27739/X 441.3 fF (at most 300)
    SIGNOFF FAIL rfe (not signed off): 24 passed; failed: structure, crossings, slack, electrical; open: mutants, record

The structure, crossings and slack failures were pending rows with nothing
left under them (the configuration had meanwhile listed the crossings and the
unread inputs), and are removed. The electrical misses sit on the new input
buffers: ``buffer_ports`` takes a single-strength buffer, which then drives
the whole wire from the pin to its registers, and sign-off extracts with
maximum RC, about 12% over the flow's nominal wires. The port buffers are now
``sg13g2_buf_4``, and repair keeps 20% of the slew and capacitance limits in
hand (``repair_margin``).

=======================  =========  =========  =========  =========  =========  =========
Run                      Setup      Hold       Latency    Skew       NW.b1      Ports
                         (ns)       (ns)       (ns)       (ns)       markers    unbuffered
=======================  =========  =========  =========  =========  =========  =========
first, run 007 layout    +0.095     +0.004     1.577      0.303      5          115
second, fixes            +0.378     +0.044     1.608      0.289      0          0
=======================  =========  =========  =========  =========  =========  =========

Latency is sign-off's mean clock arrival at the slow corner, and skew its own
figure. With the stronger port buffers and the repair margin, the flow gives
+0.452 ns of setup and +0.071 ns of hold on extracted wires, and the clock
report 1.684 ns of insertion and 0.309 ns of skew.

A check of that layout with ``signoff run --only electrical,slack,clocks``
leaves one pin of the electrical check::

    FAIL  electrical   17 of 19 items passed, 261 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_align.pass_reliability[7]$_DFF_P_/Q 318 fF (at most 300)
    PASS  slack        39 of 39 items passed, 262 s
    PASS  clocks       16 of 16 items passed, 543 s
    figures: period_ns=8.333 setup_slack_ns=0.13335 hold_slack_ns=0.060264

That net runs from the aligner to the reliability SRAMs of all four pass rows.
It stands in ``signoff/pending``. No whole run has been made on this layout.

Failed or unchecked
-------------------

- The capture registers are moved after placement, in the clock tree stage.
  Placing them beside their macro before global placement would serve the
  other stages too.
- One net, ``u_align.pass_reliability[7]``, stays 18 fF over its limit at
  sign-off while the flow's repair finds it within the margin.
- The routed layout of the present RTL has had the whole run only before the
  port buffer and margin changes.
