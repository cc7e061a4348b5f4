002 Full RTL through detailed placement
=======================================

The full RTL was synthesized at ``LANES=8`` and taken through detailed
placement three times while the units were still being edited. The last run is
the reference for the floorplan.

Synthesis
---------

The last netlist has 73,883 cells: 12 macros, 10,086 flops, 8 clock gates,
15,308 buffers and inverters, 2 tie cells and 48,467 other logic cells. The
standard cells cover 1.122 mm2, against the plan's estimate of 0.60 to 0.70 mm2
after scan, clock tree and repair. A build with the units kept as modules
(for this count only, 74,587 cells) splits them as follows.

================  =======  =======  ===========  ============
Unit              Cells    Flops    Buf and inv  Area (um2)
================  =======  =======  ===========  ============
``u_c2``          33,642   4,258    6,838        501,903
``u_c1``          19,937   1,615    3,668        267,828
``u_fuse``        5,947    814      617          89,282
``u_align``       5,247    882      1,180        81,162
``u_iter``        4,001    887      1,258        70,330
``u_regs``        2,698    728      935          52,626
``u_out``         1,430    331      367          26,481
``u_pass0..3``    170      97       58           5,320
``u_bank0..1``    322      82       126          6,050
top               359      4        209          3,263
================  =======  =======  ===========  ============

Floorplan
---------

At 54% of the core, counted as standard cells and macros over the core area,
the measured area gives a core of 2,738 x 1,826 um (1.50:1). The macro rows
need 2,364 um, so the map macros stay in one row and the spine takes the
remaining width (564 um instead of about 190). The placed design measures 54.3%.

Timing
------

``5_timing.rpt``, slow corner, ideal clocks, with derates, uncertainty, scan
flops and clock gates::

    placed: wns 0.744 ns, tns 0.0 ns, hold -0.509 ns, cells 83553, cell area 1334673 um2, utilization 54.3 %, scan flops 10086, clock gates 8
    u_bank0.u_sym.u_macro -> u_bank0.read_symbols[34]               0.744 (MET)
    u_c2.u_syndrome.held_zero[0] -> u_c2.u_solver_even.delta[75]     0.749 (MET)
    u_pass1.u_sym.u_macro -> u_pass1.read_symbols[21]               0.758 (MET)

The tightest paths are the SRAM reads (6.97 ns clock to output with derate) into
their capture registers, as the plan expects. The C1 key-equation loop
(``u_c1.u_kes.delta``) has 0.83 ns to spare. The hold misses are SRAM input
hold (0.89 ns) against an ideal clock, which the clock tree stage has to repair.

An intermediate RTL revision missed by 1.92 ns on
``u_align.skid_count[0] -> u_align.buffer[7]``: 30 logic levels through the
aligner's skid and buffer select, with five nets of 0.12 to 0.14 pF. That was a
path of the RTL, not of the floorplan, and the next revision of the aligner
removed it (``u_align.buffer`` now has 1.09 ns to spare).

====================  =========  =========  =========  ==========  ==========
RTL revision          WNS (ns)   TNS (ns)   Hold (ns)  Cells       Util (%)
====================  =========  =========  =========  ==========  ==========
first                 +0.417     0.0        -0.606     87,451      54.2
second                -1.923     -302.0     -0.707     87,617      54.2
third                 +0.744     0.0        -0.509     83,553      54.3
====================  =========  =========  =========  ==========  ==========

Open
----

- The platform's Liberty of the 512x64 SRAM gives ``A_DOUT`` a capacitance
  limit of ``"6.4e-14"`` pF, where the kit's has 0.064 pF. Repair cannot meet
  it, and all 384 such pins stay over it.
- Output ports have no slew limit in the constraints. The slowest is
  ``cd_data[35]`` at 1.07 ns.
- Not run yet: clock tree, routing, extraction, the fast corner.
