022 Change-only proof of revision 1.3
=====================================

Revision 1.3 changes three points of release 1.2 (Markdorf-RFE interface,
section Revision 1.3), in two RTL files: ``rfe_regs_port.v`` (ID version and
the stored iteration limit) and ``rfe_align.v`` (``rc_ready`` while enable is
0). We proved that with these three points held off the RTL of 1.3 (commit
eae8f0d) equals the RTL of release 1.2 (commit 6517b23, taken with ``git
archive``) cycle by cycle at the ports, from a reset. The whole block could
not be decided, so the proof is made of two unit proofs, a file comparison
and a formal check of the enable hold, put together by the argument below.

Holds
-----

The holds sit in front of the register port, in ``rfe_change_holds`` of
tb/proof/rfe_change_holds.v, which both designs get unchanged. Each has a
parameter that lifts it.

=============  ============  =====================================================
hold           parameter     exact effect
=============  ============  =====================================================
limit          HOLD_LIMIT    ``reg_wdata[0]`` is driven to 1 in every cycle with
                             ``reg_we`` = 1, ``reg_addr`` = 0x03 and
                             ``reg_wdata[2:0]`` = 0. A write of 0 to the DECODE
                             limit becomes a write of 1, which both revisions
                             store as 1. All other accesses pass unchanged.
enable         HOLD_ENABLE   ``reg_wdata[0]`` is driven to 1 in every cycle with
                             ``reg_we`` = 1 and ``reg_addr`` = 0x01. CONTROL
                             enable keeps its reset value of 1.
version        HOLD_VERSION  ``reg_rdata[15:8]`` reads 0 from the ``clk_reg`` edge
                             on which ``reg_ack`` rises for an access to 0x00
                             until the next access or register reset. The other
                             bits of ``reg_rdata`` are not touched.
=============  ============  =====================================================

The port samples ``reg_we``, ``reg_addr`` and ``reg_wdata`` on the same edge
and uses the data only for a write, so the two write holds change exactly the
writes named. The port loads ``reg_rdata`` on a write too, with the value of
the address written, so a write to 0x00 also puts the version byte on the
port. The version hold therefore follows every access to 0x00, not reads
alone. It tracks the access from ``reg_addr`` and ``reg_ack``: the data comes
from the address sampled one edge before ``reg_ack`` rises.

The enable hold is the widest of the three. With enable at 1 nothing that
depends on enable at 0 is compared, in either revision.

How the block result is put together
------------------------------------

* ``make change-files`` checks that the 29 other RTL files are the release's
  byte for byte, and that each changed file declares only the module of its
  name. ``rfe_regs_port`` has one instance (``u_regs.u_port``), fed by the
  register ports and by ``rst_reg_sync_n``. ``rfe_align`` has one instance
  (``u_align``) in ``clk_core``. Both instances sit in files that are
  unchanged.
* Port proof. ``rfe_regs_port`` of each revision, behind the holds and behind
  the same reset synchronizer as in ``rfe``, with ``scan_en`` and
  ``test_mode`` at 0, is proved equal from a reset under the limit and version
  holds (the enable hold lifted). Its outputs other than ``reg_rdata`` feed only
  unchanged logic, and ``reg_rdata`` goes only to the port. Replacing the port
  of 1.2 by that of 1.3 therefore changes nothing at the block's ports.
* Aligner proof. ``rfe_align`` of each revision is proved equal from a reset
  with ``config_enable`` held at 1 and every other input free.
* Formal check (tb/proof/rfe_change_checks.sby, SymbiYosys with ABC's PDR).
  ``rfe_regs`` of 1.3 behind the holds and both reset synchronizers, with free
  clocks, resets and inputs after a reset at the first step, keeps
  ``config_enable`` at 1 in every step. In the block the aligner therefore
  only ever sees ``config_enable`` at 1, and replacing the aligner of 1.2 by
  that of 1.3 changes nothing at the ports either.
* The same check shows that the version hold changes ``reg_rdata`` only while
  the port holds the ID value ``0x5246_02_04``, so it hides nothing but the
  version byte.

Both unit proofs leave the resets free after the first 4 ticks, so they also
cover the resets that the block's synchronizers give later.

Results
-------

``make equiv-change`` and ``make equiv-change-cases`` ran on 4 threads at
LANES = 4, in build/change, with other work on the machine (load about 9).

===============================  ========================  =================  ======
run                              holds                     verdict            time
===============================  ========================  =================  ======
file comparison                  none                      29 of 31 the same  <1 s
port proof                       limit, version            proved             5 s
aligner proof                    ``config_enable`` at 1    proved             1 s
formal check, task held          all three                 PASS               2 s
``make equiv-change``            all of the above          passes             11 s
limit lifted, port               version                   differ             4 s
version lifted, port             limit                     differ             1 s
enable lifted, aligner           none                      differ             6 s
formal check, task lifted        limit, version            FAIL, as it must   4 s
``make equiv-change-cases``      all of the above          passes             18 s
whole block, first attempt       all three                 not decided        1493 s
``make equiv-change-block``      all three                 not decided        1484 s
``rfe_regs`` as one unit         limit, version            not decided        325 s
===============================  ========================  =================  ======

For single runs the time is that of the check alone, without synthesis. The
block attempts took about 25 minutes each with synthesis (1504 s for the make
target).

Each lifted hold ended in a difference that the check found (its exit code
1), not in a spent budget. The first difference each reported:

===================  =============================  =====  =====================
case                 first output that differs      frame  meaning
===================  =============================  =====  =====================
limit lifted         ``config_held[10]``            22     limit sent to the
                                                           core, lowest bit
version lifted       ``reg_rdata[8]``               16     version byte
enable lifted        ``rc_ready``                   16     ready inside an open
                                                           set
formal, lifted       ``assert (config_enable)``     28     step of the formal
                                                           trace
===================  =============================  =====  =====================

The whole block (108,256 cells and 9,575 registers synthesized without
constraints) was tried first with a budget of 1,800 s on 4 threads, and again
through ``make equiv-change-block``. Both ended with no answer once the
search for a relation between the registers had used up its share of the
budget (at 1489 s and 1480 s). The points that it left differing were the
ones the holds act around: the data of ``reg_rdata[8]``, ``reg_rdata[9]`` and
``u_align.rc_ready``. The tools' own messages are quoted in Log excerpts,
section Run 022.

``rfe_regs`` as one unit, behind the limit and version holds, was not decided
either (325 s, no relation between the registers found). The goals that the
check listed as open were the next values of ``limit[0]`` and ``limit[2]`` and
the outputs ``reg_rdata[8]`` and ``[9]``. Each holds only under an invariant
that joins several registers, such as the sampled write, address and data of
the port. With either change alone in the golden it was again not decided
(432 s and 429 s). ``rfe_regs_port`` on its own was proved in 5 s, so
the proof is split at that module. An equivalence run that was to show
``config_enable`` at 1 (``rfe_regs`` behind the holds against the same with
``config_enable`` tied to 1) was not decided after 444 s either, so the
formal check stands in for it.

Each check was also seen to fail on a bad input. ``make change-files`` with
RELEASE_COMMIT=c7cd810 stopped at ``rtl/rfe.v differs from c7cd810``, and with
only ``rfe_regs_port.v`` listed as changed it stopped at ``rtl/rfe_align.v``.
``make equiv-change`` with a missing holds file stopped with ``port: no
verdict``. ``make equiv-change-cases`` with ``config_enable`` held at 1 in the
enable case stopped at ``enable_lifted: equivalence proved ..., not 'designs
differ'``. A copy of the holds that tracks the ID access one edge early failed
the formal check's version assertion at step 8.

What is not covered
-------------------

* The tool did not prove the whole block. The block result rests on the
  argument above, on the file comparison and on the formal check, which
  models the kit's clock gate by tb/sg13g2_slgcp_1.v rather than by its
  Liberty cell.
* Behaviour that the holds hide is not compared at all: writes of 0 to the
  iteration limit, every behaviour with enable at 0 (the new pause and the old
  one alike) and the version byte of the ID.
* Only LANES = 4 was proved. The port's LANES sets only ID bits [7:0], and the
  aligner has no parameter.
* The reference's open values (the x of case statements without a default)
  were taken as don't care, as in the earlier proofs. Glitches and clock
  crossings are not judged.
* Scan mode was not covered: ``scan_en`` and ``test_mode`` were held at 0, and
  ``scan_out`` was taken off both designs in the block attempt.
