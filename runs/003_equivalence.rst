003 Equivalence of the placed netlist
=====================================

``make equiv`` proves ``4_gpl.v``, the last netlist of ``make ci-flow`` with
its scan chains stitched and the buffers and sizes of timing-driven placement,
against the RTL. The scan outputs are taken off both sides and ``scan_en`` is
held at 0.

Cause
-----

The first jobs ended without an answer after 11 to 14 minutes each, also
between the RTL and the synthesized netlist of the same run. The checker found
no relation between the registers, and the 256 points it could not close were
the write data and masks of the decode bank SRAMs. A job that also named both
resets was still running after 23 minutes.

Those points reached unknown values of the reference. The RTL leaves seven
values open, all reads that can pass the end of an array, for example the read
of ``words`` in ``rfe_c2_merge.v`` line 40 (``[191:0]``), and the others in
``u_c2.u_control``, ``u_c2.u_merge`` and ``u_out``. The job treated each such
value as free, so the netlist had to agree with every value it could take,
which no netlist can.

Fix
---

The equivalence hook now reads the reference's list of open values and, where
there are any, lets such a value stand for whatever the netlist gives. It prints
the list with every run.

=============================  ==============  ==========
Unknown values                 Result          Wall time
=============================  ==============  ==========
must match every value         no answer       11.6 min
may take any value             equivalent      30 s
=============================  ==============  ==========

A copy of ``4_gpl.v`` with one NAND2 turned into a NOR2 was refused (the hook
exited 1 after 8.7 minutes, run without the synthesis stages as hints).

Open
----

The out-of-range reads themselves are not checked while they stay in the RTL.
Reads that stay inside their arrays (2^n entries, or a guarded index) would
let the job hold the reference's unknown values to every value again.
