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

We keep 8 lanes. At 4 lanes the block would still be more than twice the
estimate, C2 has no 4-lane form (its groups are 8 columns wide), and the 4-lane
datapaths of fusion and C1 were only elaborated, never simulated. The size gap
stays open (``cells-estimate`` in signoff/pending), and its cause is the
decoders, whose structure the plan fixes (two C2 solvers, 8 Forney units, a
C1 solver of 17 cells for up to 8 erasures).

After the decoder revisions of commit ac29379 the count at 8 lanes is 75,235
(whole sign-off run, runs/008).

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
