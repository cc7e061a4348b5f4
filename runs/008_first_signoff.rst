008 First sign-off run
======================

The first whole sign-off run took the routed layout of run 007 (``6_final.def``,
``6_final.gds``, ``1_synth.v``) and the RTL it was built from, with the kit's
extra DRC rules left out (``[decks] extra_rules = false``). It took 35 minutes.
Timing, clocks, routing, LVS, power and IR drop passed. Six checks failed::

    SIGNOFF FAIL rfe (not signed off): 24 passed; failed: mutants, structure, crossings, drc, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

Figures
-------

==============================  =============  =====================================
Figure                          Value          Limit or note
==============================  =============  =====================================
setup slack, slow               +0.095 ns      SRAM read, ``u_pass3.u_rel``
hold slack, fast                +0.004 ns      ``scan_in[6]`` to its first flop
mean clock arrival, slow        1.577 ns       insertion at most 3.0 ns
clock skew                      0.303 ns       at most 0.7 ns
port skew                       0.151 ns       at most 0.5 ns
clock slew, typical             54 ps          at most 150 ps
IR drop                         0.057 %        at most 3 %
power                           57.7 mW        workload at 8.333 ns
wire length                     5.68 m         0 router violations
utilization                     55.0 %
==============================  =============  =====================================

Failed items
------------

The worst items of each failed check, as the report gives them::

    FAIL  drc          3 of 4 items passed, 2109 s
            fail rule/NW.b1: 5 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
            at (1097.76, 1263.35) in rfe, (2291.60, 885.35) in rfe, (487.28, 1263.35) in rfe and 2 more
    FAIL  electrical   18 of 19 items passed, 350 s
            fail port_buffers: 115 ports meet logic with no buffer or pad between: cd_data[0], cd_data[10],
            cd_data[11], cd_data[12], cd_data[13] and 110 more
    FAIL  structure    5 of 6 items passed, 177 s
            fail unread_input: 23 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[14],
            reg_wdata[15], reg_wdata[16], reg_wdata[17], reg_wdata[18] and 18 more
    FAIL  crossings    1 of 2 items passed, 354 s
            fail unlisted/func: 348 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to
            u_core_reset.stage2 (clk_core), rst_reg_n (asynchronous) to u_reg_reset.stage2 (clk_reg), ...
    ERROR mutants      0 of 1 items passed, 244 s
            error run: with no mutant on, run test=workload of rfe_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL status register 11 of workload set 1 reads 01000007, expected 01000008
            (test workload, core cycle 4515, 37626000)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rfe: run once with --record, and commit it

Diagnosis
---------

- ``drc``: the five markers run along the pin edge of each SRAM placed R0
  (pass rows 1 and 3, the symbol macro of bank 1), 0.885 um high. The cells'
  n-well reaches 0.39 um above their row, and the SRAM's n-well 0.225 um below
  its outline, so the 1.5 um pin-edge clearance of run 007 leaves 0.885 um of
  p-well between them. The MX macros face the p-well side of their row and are
  clean.
- ``electrical``: the 115 ports are every output. Each is driven straight from
  its register, as the plan states, and the flow placed no port buffer.
- ``structure``, ``crossings`` and ``mutants`` concern the RTL, the bench and
  the sign-off configuration, not the layout.
- ``record`` needs a row in ``runs/signoff.csv`` from a run with ``--record``.

The fixes to the layout are in the record of the layout fixes that follows.
The open items stand in ``signoff/pending``.
