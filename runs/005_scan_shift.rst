005 Scan shift through every chain
==================================

``make scan-shift`` was run on ``4_gpl.v`` of the current build and then on
its ``5_dpl.v``, whose repair added buffers to some chain nets. It traces the
eight chains in the netlist and shifts all of them at once in the four-state
simulator, with the kit's cell and SRAM models and no timing. Both netlists
pass with the same chains.

Chains
------

The trace finds the lengths that the stitching step printed in its log, every
chain ending on its own ``scan_out``, no inversion on any chain, and all
10,086 scan flops on a chain::

    chain clock    length inverted first ... last
    0     clk_reg     398 no       \u_regs.u_port.status[183]$_DFFE_PP_ ... \u_regs.u_port.status[206]$_DFFE_PP_
    3     clk_core   1384 no       \u_core_reset.stage1$_DFF_PN0_ ... \u_c2.u_solver_odd.delta[64]$_DFFE_PP_
    scan shift: 10086 scan flops, 10086 on 8 chains

========  ========  =====  ============  ==================
chain     clock     flops  bits shifted  pattern seen after
========  ========  =====  ============  ==================
0         clk_reg   398    462           398 shifts
1 to 7    clk_core  1,384  1,448         1,384 shifts
========  ========  =====  ============  ==================

Chain 3 starts on the first stage of the core reset synchronizer, which is
allowed. The design holds six first stages (the two reset synchronizers and
four ``rfe_sync`` instances), and both rules of the trace, the name and the
source of D, find the same six. No chain ends on one.

Run time
--------

=============================  ==========  =======
step                           wall time   threads
=============================  ==========  =======
trace, read and check          9 to 14 s   1
shift in the simulator         2.4 s       2
``make scan-shift``            14 to 18 s
``make scan-shift-cases``      82 s
=============================  ==========  =======

Most of the trace is spent reading the 11 MB netlist. The shift takes 2,832
cycles of 40 ns after the reset, and the run ends at 113.4 us.

Bad inputs
----------

``make scan-shift-cases`` writes four bad copies of ``4_gpl.v`` to
``build/scan/cases``. Each is traced, and each is shifted against the chain
lengths of the good netlist::

    tests/cases/scan_cut_chain.tcl: trace failed with 'chain 5 ends after 100 flops at '', not at scan_out[5]'
    tests/cases/scan_cut_chain.tcl: shift failed with 'chain 5: pattern never seen on scan_out[5]'
    tests/cases/scan_held_reset.tcl: trace passed, as it must
    tests/cases/scan_held_reset.tcl: shift failed with 'chain 6: pattern never seen on scan_out[6]'
    tests/cases/scan_swap_inputs.tcl: trace failed with 'chain 1 ends after 1384 flops at 'scan_out[2]', not at scan_out[1]'
    tests/cases/scan_swap_inputs.tcl: shift failed with 'chain 1: pattern never seen on scan_out[1]'
    tests/cases/scan_sync_last.tcl: trace failed with 'a synchronizer's first stage'
    tests/cases/scan_sync_last.tcl: shift passed, as it must

Swapping the inputs of chains 1 and 2 leaves both at 1,384 flops, so a bench
with one pattern for all chains would pass it. The marker of each chain is
what fails it. A flop held in reset leaves every connection in place, so only
the shift sees it. A first stage moved to the end of a chain still shifts, so
only the trace sees it. A copy with the inputs of chains 0 and 1 swapped was
also traced once by hand, and it failed with ``chain 0 holds 1384 flops not
clocked by clk_reg``.

A bench run given a length one short for chain 3 failed with ``chain 3:
pattern seen after 1384 shifts, expected after 1383``.

Simulators
----------

The same bench and netlist gave the same result in Icarus Verilog
(``-gno-specify``), in 4 min 31 s on one thread. Verilator was not used for
the netlist, because the kit's flops read ``delayed_*`` nets that only their
timing checks drive, which Verilator ignores. Three kit flops in Verilator
stayed at 0 through eight shifts.

Open
----

- The netlist after the clock tree is not checked yet. The trace follows
  clock pins through buffers, inverters and clock gates, which should cover
  it, and ``make scan-shift SCAN_NETLIST=...`` runs it on any stage.
- Only shift is simulated. Capture, and the scan timing at 40 ns, are left to
  sign-off.
- ``scan-shift`` is not among the CI steps. It needs ``4_gpl.v`` from
  ``ci-flow`` and adds about 20 s.
- The Markdorf-RFE interface (section Ports) says that ``scan_out`` is 0 in
  functional mode. In the stitched netlist it follows the last flop of each
  chain in every mode.
