023 Release 1.3 timed at 133 MHz
================================

Before any new layout, release 1.3's two final layouts were timed at the
133 MHz grade: ``clk_core`` at 7.5 ns, crossings and reset inputs bounded at
7.0 ns, on the parasitics of release 1.3's sign-off runs ``rfe`` and
``rfe_eco`` (slow corner for setup, fast corner for hold). The layouts and
parasitics are those of the clean ``make signoff`` of commit 43600f2. The
script is scripts/grade_timing.tcl (which ``make grade-timing`` runs), run with
``CORE_PERIOD=7.5`` on constraints/func.sdc and eco_func.sdc as they stand
after the speed-grade change (the period from ``CORE_PERIOD``, crossings at
7.0 ns). It classes each endpoint by its path; the worst slack of each class
is read from all endpoints within 1.0 ns of a miss, and "above" means none was.

Misses by class
---------------

Base (``rfe``), setup at the slow corner::

    grade timing at 7.500 ns: setup WNS -0.127 ns, TNS -0.474 ns (slow); hold WNS 0.137 ns (fast), 0.324 ns (slow)
      class                misses    tns_ns  worst_ns  worst endpoint
      crossing                  0     0.000     above
      port                      0     0.000     0.597  u_out.cd_data[21]$_DFFE_PP0P_/D
      sram_input                0     0.000     0.316  u_bank0.u_sym.u_macro/A_DIN[51]
      sram_read                 0     0.000     0.043  u_bank1.read_symbols[24]$_DFF_P_/D
      capture_to_fuse_c2        2    -0.153    -0.101  u_c2.u_syndrome.held_zero[3]$_DFF_P_/D
      fusion                    2    -0.205    -0.127  u_fuse.g_lane[2].u_lane.vote_symbol[0]$_DFF_P_/D
      c1_key_equation           0     0.000     above
      c2                        1    -0.116    -0.116  u_c2.u_syndrome.held_zero[7]$_DFF_P_/D
      iteration_control         0     0.000     0.633  u_iter.status_iteration_cycles[9]$_DFFE_PP_/D
      other                     0     0.000     0.341  u_align.pass_reliability[21]$_DFF_P_/D
      all                       5

The ECO (``rfe_eco``) has the same five and five more in the port class, all
behind ``cd_ready`` at its final 4.0 ns budget: setup WNS -0.127 ns, TNS
-0.900 ns, worst port path -0.126 ns at ``u_out.cd_data[21]`` (the ready of
the same cycle drives the load enables of the output and skid registers
through one gate). No class misses hold at the fast corner on either layout:
the worst hold slack is +0.137 ns (base, ``u_out`` scan input) and +0.136 ns
(ECO). The key-equation loop has no endpoint within 1.0 ns of a miss. In
shift mode at 40 ns, with the reset inputs bounded at 7.0 ns, the worst setup
slack is +0.822 ns on both layouts. Hold at the typical corner was not
measured here; sign-off measures it.

The worst paths
---------------

Fusion vote (base, -0.127 ns). The transport register drives a ``max_cap``
buffer on a long net, and the last gate drives another into the vote
register, whose setup grows with that edge::

    Startpoint: u_fuse.transport_reliability[9]$_DFF_P_
         4    0.307    0.976    0.735    2.763 ^ max_cap26765/X (sg13g2_buf_2)
         1    0.144    1.330    1.110    8.126 v _088702_/Y (sg13g2_nand2_1)
                       1.331    0.039    8.165 v u_fuse.g_lane[2].u_lane.vote_symbol[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                               -0.636    8.037   library setup time

Capture into C2 (base, -0.101 ns). A bank's capture register, a one-x scan
flop, drives 0.217 pF toward the C2 syndrome stage::

    Startpoint: u_bank1.read_symbols[31]$_DFF_P_
         2    0.217    1.367    1.252    2.950 ^ u_bank1.read_symbols[31]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         2    0.126    0.798    0.927    4.001 ^ max_cap23710/X (sg13g2_buf_1)
    Endpoint: u_c2.u_syndrome.held_zero[3]$_DFF_P_ ... -0.101   slack (VIOLATED)

SRAM read (base, +0.043 ns). Two repair buffers stand between the macro
output and its capture register::

         1    0.003    0.063    6.776    8.322 ^ u_bank1.u_sym.u_macro/A_DOUT[24] (RM_IHPSG13_1P_512x64_c2_bm_bist)
         1    0.003    0.034    0.102    8.424 ^ rebuffer12559/X (sg13g2_buf_1)
         1    0.005    0.047    0.106    8.531 ^ rebuffer12560/X (sg13g2_buf_1)
                                0.109    8.892   clock reconvergence pessimism
                               -0.317    8.575   library setup time
                                         0.043   slack (MET)

The SRAMs
---------

Worst read slack into the capture registers and setup slack at the inputs
(slow corner), hold at the inputs (fast corner), the clock arrival at the
macro and its lead on the mean arrival at its capture registers (slow
corner), and the loads on the macro's outputs that are not registers (here
all repair buffers), base layout::

      macro                     read_ns    in_ns  in_hold clock_ns  lead_ns  gates
      u_bank0.u_map               0.291    2.768    0.193    1.464    0.175      0
      u_bank0.u_sym               0.111    0.316    0.188    1.453    0.196     64
      u_bank1.u_map               0.185    2.081    0.241    1.650    0.047      0
      u_bank1.u_sym               0.043    0.511    0.194    1.546    0.152     64
      u_pass0.u_rel               0.264    3.999    0.144    1.464    0.166      0
      u_pass0.u_sym               0.114    3.913    0.147    1.462    0.182     64
      u_pass1.u_rel               0.299    4.373    0.140    1.474    0.217      0
      u_pass1.u_sym               0.124    4.648    0.155    1.469    0.233     64
      u_pass2.u_rel               0.192    3.561    0.225    1.515    0.051      0
      u_pass2.u_sym               0.163    3.454    0.156    1.374    0.221     64
      u_pass3.u_rel               0.185    3.239    0.199    1.584    0.042      0
      u_pass3.u_sym               0.150    3.866    0.153    1.470    0.157     64

Every output of the six 512x64 macros has a buffer and none of the six
512x32 macros has one. The ECO layout gives the same table within 2 ps. The
leads run from 0.042 to 0.233 ns, as the tree left them; none was planned.

Slow data nets
--------------

1,755 data nets of the base (1,764 of the ECO) have an edge above 0.6 ns at
the slow corner. The slowest are one-x cells on 0.07 to 0.15 pF::

      1.925 ns  0.148 pF  sg13g2_a22oi_1     _061721_/Y -> _011111_
      1.877 ns  0.146 pF  sg13g2_xnor2_1     _067836_/Y -> _017226_
      1.853 ns  0.143 pF  sg13g2_a22oi_1     _061718_/Y -> _011108_
      1.784 ns  0.137 pF  sg13g2_a22oi_1     _061720_/Y -> _011110_
      1.678 ns  0.084 pF  sg13g2_a221oi_1    _091576_/Y -> _040966_
      1.597 ns  0.249 pF  sg13g2_buf_1       load_slew22387/X -> net22387
      1.494 ns  0.234 pF  sg13g2_buf_1       rebuffer12125/X -> net12125

Diagnosis
---------

- SRAM read: the 512x64 macros' outputs are buffered because the router
  platform's copy of their Liberty writes the output capacitance limit as
  ``"6.4e-14"`` (pF), about zero, where the kit's views give 0.064 pF. Repair
  meets the false limit with a buffer on every output. The 512x32 views,
  which come from the kit, have none. Without the buffers the read gains
  about 0.2 ns.
- SRAM clock lead: 0.04 to 0.23 ns as the tree left it. With the buffers
  gone the read of u_bank1's symbols would have about 0.24 ns at a lead of
  0.15 ns; the inputs of u_bank0's symbols (+0.316 ns) bound how much lead
  can be given.
- Fusion and capture into C2: both worst paths carry 0.14 to 0.31 pF on one-
  and two-x drivers with 1.0 to 1.4 ns edges, and the vote register's setup
  grows from 0.32 ns at a sharp edge to 0.64 ns. These are repair gaps, since
  no limit asked for sharper edges, and placement gaps, since the fusion
  lanes' transport registers and the C2 syndrome stage sit far from their
  sources or loads. No RTL path is at fault.
- Ports: ``cd_ready`` at its final 4.0 ns budget misses by up to 0.126 ns in
  the ECO only; the base's 3.3 ns entry budget leaves the same paths +0.597 ns.
- Crossings, iteration control and the key-equation loop meet 7.5 ns as they
  are.

The fixes and their runs are in run 024.
