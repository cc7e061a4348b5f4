Lane count
==========

The plan sets ``LANES`` to 8 and accepts 4 after the first synthesis, to come
nearest the estimate of about 31,000 cells. We synthesized the same RTL
(commit 785c9f1, before the decoder revisions) at both counts with
``make synth LANES=N``, into build/rfe and build/rfe_l4:

======  =========  =========  ==================
LANES   cells      registers  cell area (um2)
======  =========  =========  ==================
8       73,883     10,086     2,501,343
4       68,525     9,577      2,423,513
======  =========  =========  ==================

Both counts include the 12 macros. ``LANES`` only narrows fusion and the C1
syndrome and search lanes. The two decoders (C2 about 33,600 cells, C1 about
19,900, runs/002) make up most of the block at either count, so 4 lanes saves
7% of the cells and doubles the fusion and C1 read cycles.

The first decision kept 8 lanes, because 4 saved only 7%, C2 has no 4-lane
form and the 4-lane datapaths had never been simulated.

Decision: 4 lanes
-----------------

The specification sets the lane count after trial synthesis to the legal value
nearest the estimate of about 31,000 cells, which is 4, and the throughput
goals are stated at the 8-lane scale. ``LANES`` is therefore 4 from commit
8443ca3. C2 keeps its 8-column groups. Every bench run passes at 4 lanes in
both simulators, and the fusion, C1, control and smoke unit benches run at 4
(and also pass at 8).

Counts on the frozen RTL (commit c7cd810), from ``make synth`` and
``make synth LANES=8 BUILD=build/rfe_l8``:

======  =========  =========  ==================
LANES   cells      registers  cell area (um2)
======  =========  =========  ==================
8       74,824     10,103     2,515,465
4       69,636     9,594      2,436,049
======  =========  =========  ==================

The 4-lane count is the planned size of the specification. The estimate stays
beside it, and the difference is the two decoders (about 53,000 cells at
either count, runs/002), whose structure the specification fixes. The
estimate is not a limit, so the size row left signoff/pending.

Clock gates from enables
------------------------

About 10,000 each of ``a22oi_1`` and ``nand2_1`` cells sit beside the 10,100
registers, most of them enable multiplexers. We synthesized the RTL of commit
23c3133 once more with the synthesis tool's clock-gate inference turned on
(``sg13g2_slgcp_1``), in a scratch folder and not in the flow. It put in two
gates for 9 register bits and left the count at 74,947 (75,172 without). The
flow keeps every register with its enable cells so that sign-off can pair the
netlist's registers with the RTL, and the inference gates nothing that is kept
that way. The size gap therefore stays with the decoders' structure.
