# Markdorf-RFE

Markdorf-RFE is the multi-read erasure-fusion retry engine of an enterprise
tape drive controller. When a sub data set fails, the drive reads it again up
to four times. The engine places each read by its sync anchors, fuses the reads
symbol by symbol into one array with erasure flags, and corrects the array in
place with an iterated C1/C2 Reed-Solomon product-code decoder. It is one flat
block, `rfe`, in IHP SG13G2 at 120 MHz, with twelve single-port SRAMs and 4
symbol lanes through fusion and the C1 syndromes. From release 2.0 the same
layouts also meet the 133 MHz speed grade, and from release 2.1 they hold the
outline's 54% utilization. Release 2.4 mends the sequence numbers of the
first set after a core reset when a register reset follows, with both
revisions laid out again.

![floorplan: SRAMs, cell density, registers by unit, channels and pin groups](doc/floorplan.png)

The picture is drawn from the final DEF of release 2.4's base revision by
scripts/floorplan_picture.py (`make floorplan-picture`). The red frames are
the 87 spare groups. The fusion lanes (red dots) stand in boxes on the west
side of the spine, between the heights of channels A and B.

## Status

Both revisions of every release are signed off. The latest is release 2.4,
signed off at both speed grades.

| release | commit | what changed | base | ECO | record |
|---|---|---|---|---|---|
| 2.4 | e2fcb08 | the sequence numbers of the first set after a core reset mended where a register reset follows; RTL frozen at ba86846; both revisions laid out again at 53.78% | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | runs/030 |
| 2.3 | fd5c2ab | two RTL defects mended (the 8-lane iteration budget in sets with many corrections, sequence numbers after a core reset) and the flow's port budgets read on each stage's wires, so that the ECO meets +0.15 ns at 7.5 ns again; RTL frozen at 93170e2; both revisions laid out again at 53.97% | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | runs/029 |
| 2.2 | cd85f4f | four RTL defects mended (a set's configuration kept with its opening beat, crossings after a reset, status numbering through a register reset, the 8-lane iteration budget) and the hand-off `func.sdc` period; RTL frozen at 7c8dcc3; both revisions laid out again at 53.9% | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | runs/028 |
| 2.1 | 5ae28d8 | release 2.0's footprint and grades at 53.9% utilization (55.7% in 2.0): layout levers, and the C2 restore copy removed | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | runs/026, 027 |
| 2.0 | d2c40b7 | both revisions built again at 133 MHz on release 1.3's footprint, with revision 1.3's function; each layout signed off at 120 and 133 MHz | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | 120 MHz: SIGNOFF PASS, release run SIGNOFF PASS; 133 MHz: SIGNOFF PASS, release run SIGNOFF PASS | runs/023 to 025 |
| 1.3 | 43600f2 | revision 1.3 in metal and vias alone on release 1.2's layouts: ID version 0x02, a write of 0 to the iteration limit stores 4, `enable` at 0 stalls an open set | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/022 |
| 1.2 | 6517b23 | 87 spare groups in the base layers of both revisions; the ECO's first stage times the base on the corner extraction; answers to the five mutant survivors | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/020, runs/019 |
| 1.1 | ed34194 | clock gates on 34 register banks of the RTL; workload power 58.1 to 38.5 mW | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/018 |
| 1.0.1 | 0bcbb35 | scan pins in one ordered group; the flow extracts as sign-off does; timing views at the sign-off corners, compared with flat timing | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/017 |
| 1.0 | 2b9b2d8 | first release | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/016 |

Each verdict comes from `make signoff SIGNOFF_ARGS=--record` run from a
clean checkout of the release's commit with an empty build folder, which
rebuilds both revisions to GDS and runs the sign-off configurations (two
until release 1.3, four from release 2.0) and every project script, followed
by `signoff run --release` on every configuration in the same checkout
(`make signoff-NAME SIGNOFF_ARGS=--release`). Every release builds again from its own
commit in the same way (`git checkout COMMIT`, an empty build folder, then
`make signoff`). Release 1.0's checkout keeps the die-area goal of its day
(5,074,600 um2), so against the present locked limits its lock check fails on
that one value, while its layouts build as recorded. The commits after
release 1.1's commit add its recorded figures, run records and documents, and
change no RTL, constraint, flow script, build stage or sign-off
configuration. The commits after release 1.2's commit add the metal-only ECO
stage (eco/metal.tcl, eco/metal_patch.tcl, their make targets and cases),
which no release build runs, and the recorded figures, run records and
documents. They change no RTL, constraint, build stage or sign-off
configuration of either revision. Release 1.3's `make signoff` builds release
1.2's layouts from commit 6517b23 before it patches them, so release 1.3
rests on release 1.2's commit as well as its own. The commits after release
1.3's commit add the change-only proof and its CI steps, the endpoint slack
report among the project checks of `make signoff`, the recorded figures, run
records and documents. They change no RTL, constraint, build stage, patch or
sign-off configuration. Release 2.0's commit d2c40b7 is the one whose
`make signoff` gave the four verdicts; its own clean run began at 1e9e4c5
and went on after f868ce5 and d2c40b7 in the same checkout (runs/025). The
commits after d2c40b7 add the recorded figures, run records and documents.
Release 1.3's revision targets (`make revision` and the patch) left the
tree with release 2.0, and release 1.3 builds from its own commit.

Release 2.4 is commit e2fcb08, the commit of its clean `make signoff`
(runs/030). The commits after it add the recorded figures, run records and
documents; they change no RTL, constraint, flow script, build stage or
sign-off configuration. Release 2.3's metal-only patches, which name its
netlist, stay in eco/release_2_3 outside the build and CI, and run on its
layouts at commit fd5c2ab.

Release 2.3 is commit fd5c2ab, the commit of its clean `make signoff`
(runs/029). The commits after it add the recorded figures, run records and
documents, and the core_reset_wrap run of the unit benches with its mutant
case; they change no RTL, constraint, flow script, build stage or sign-off
configuration. Release 2.2's metal-only patches, which name its netlist,
stay in eco/release_2_2 outside the build and CI, and run on its layouts at
commit cd85f4f.

Release 2.2 is commit cd85f4f, the commit of its clean `make signoff`
(runs/028). The commits after it add the recorded figures, run records and
documents. Release 2.1's metal-only patches, which name its netlist, stay in
eco/release_2_1 outside the build and CI, and run on its layouts at commit
5ae28d8.

Release 2.1 is commit 5ae28d8. Its clean `make signoff` began at 52121dc,
which builds the same layouts, and after the four verdicts stopped at the
metal-only stage, whose patches still named release 2.0's nets. The commits
up to 5ae28d8 add the patches written for the 2.1 netlist and documents, and
the metal-only stage then passed in the same checkout (runs/027). The
commits after it add the recorded figures, three CI steps, run records and
documents. Release 2.0 builds again from d2c40b7, and `make release-2-0`
does so as the footprint's reference.

**Release 2.4** (commit e2fcb08) mends one defect of release 2.3's RTL and
lays both revisions out again on release 2.0's footprint at both grades
(runs/030). Its test fails on release 2.3 and passes on 2.4
(doc/design_review.rst, row D10):

- A register reset after a core reset, before the first set after it
  ended, restarted the sequence numbers at 1. Now a configuration that
  carries no number leaves the core's count as it is, and once the core
  sees the register side acknowledge its held status since the reset, or a
  configuration name that status's number, the count is that number. The
  first set after a core reset is 1 more than the last number the register
  side has taken, also when a register reset follows, and 1 only when no
  number has reached the core since its reset, as after power-up or a reset
  of both domains at once. Unit bench run core_reset_register (125 trials,
  55 fail on release 2.3 at 4 and at 8 lanes) and the trials of
  core_reset_sequence with a register reset, which no longer accept 1.
- The RTL was frozen again at ba86846, and the locked bench passes
  unchanged. Sign-off's draw catches 27 of 30 and 19 of 20.
- The clean `make signoff SIGNOFF_ARGS=--record` and the release runs gave
  SIGNOFF PASS on all four configurations: 1,240,335 um2 (base) and
  1,240,431 um2 (ECO) of standard cells, 53.784% and 53.786%; setup at 7.5
  ns +0.280 ns on both; hold +0.086 ns at the fast corner; workload power
  39.15 mW at 120 MHz and 43.43 mW at 133 MHz (base). The metal-only
  patches are written again for the 2.4 netlist.

**Release 2.3** (commit fd5c2ab) mends two defects of release 2.2's RTL and
one of its flow, and lays both revisions out again on release 2.0's
footprint at both grades (runs/029). Each fix has a test that fails on
release 2.2 and passes on 2.3 (doc/design_review.rst, rows D6 to D8; row D9
is a fault of the flow found on 2.3's first layout):

- At 8 lanes the next C1 pass reads its first word only once C2 has written
  its last, so every iteration window holds its own iteration's words alone.
  Every set of the locked bench's runs and of eleven case folders counts at
  most 1,087 of the 1,100 cycles (`make bench-lanes8`, in CI), with 64 sets
  of scattered errors in cases scattered_errors_1 to 8. The 4-lane netlist
  is unchanged by this, and at 4 lanes those sets count at most 1,670 of
  2,200.
- Until the first set after a core reset ends, the core numbers sets from
  the sequence number that every configuration from the register side
  carries. The first set after a core reset is then 1 more than the last
  number the register side has taken, whichever edge the reset falls on,
  unless a register reset follows before that set ends (mended in release
  2.4). Unit benches core_reset_sequence (102 trials) and core_reset_wrap.
- Every flow stage reads the SDC again once its wires carry parasitics, so
  the port budgets count from the mean clock arrival of the tree as built
  and routed, and the ECO's repair goes on until the moved bus's paths reach
  0.2 ns on extracted wires. `make release-checks` holds both revisions to
  +0.15 ns at 7.5 ns (`make grade-timing` with `SETUP_TARGET`).
- The SRAM clock lead stage no longer hangs an SRAM pin on a one-x driver,
  and plans the leads at 0.20 to 0.30 ns. On global routes setup is
  repaired by sizing alone, and hold repairs aim at the stated 0.04 ns.
- The RTL was frozen again at 93170e2, and the locked bench passes
  unchanged. Sign-off's draw catches 26 of 30 and 18 of 20. The control
  draw's new survivor, `rfe_regs_core.v:92`, is killed by the unit bench
  core_reset_wrap (tests/cases/mutant_reported_valid.diff).
- The clean `make signoff SIGNOFF_ARGS=--record` and the release runs gave
  SIGNOFF PASS on all four configurations: 1,249,294 um2 (base) and
  1,249,389 um2 (ECO) of standard cells, 53.968% and 53.970%; setup at 7.5 ns
  +0.290 / +0.291 ns; hold +0.074 ns at the fast corner; workload power
  39.60 mW at 120 MHz and 43.92 mW at 133 MHz (base). The metal-only
  patches are written again for the 2.3 netlist.

**Release 2.2** (commit cd85f4f) mends four defects of release 2.1's RTL and
one of its hand-off views, and lays both revisions out again on release
2.0's footprint at both grades (runs/028). Each fix has a test that fails on
release 2.1 and passes on 2.2 (doc/design_review.rst, rows D1 to D5):

- A set keeps the configuration of the cycle its opening beat was accepted
  in. Each skid entry holds the 12 configuration bits sampled with its beat
  (24 flops), so two opening beats that wait together keep a copy each. Unit
  bench set_config and the aligner bench's queued sets.
- After its own reset a crossing's sender holds its request low and its held
  register for 3 `clk_reg` cycles (configuration) or 31 `clk_core` cycles
  (status), longer than three cycles of the other clock, and loads once the
  acknowledge is then seen low. A receiver acknowledges, but does not copy,
  a request that is high when it leaves reset. `rc_ready` rises on edge 7 at
  the earliest after a core reset. Unit bench crossing.
- Every status snapshot is numbered as it is taken. The older status is not
  resent while a snapshot is pending, and a snapshot lost to the next set's
  decoding stops its resend, so after a register reset no status older
  than the core's latest is shown. Unit bench status_sequence and the crossing bench's
  withdrawn snapshot.
- At 8 lanes the C2 lanes keep the restore copy and C1 waits for row 0 of
  C2's last group, and every set of the locked bench's runs and of three
  cases stays within 1,078 of the 1,100 cycles (`make bench-lanes8`, in CI).
  The 4-lane netlist is unchanged by this.
- The views' `func.sdc` states the grade's period and reads nothing from the
  environment (`make views-period` on the four view folders, `make
  views-period-cases` in CI).
- The RTL was frozen again at 7c8dcc3, and the locked bench passes
  unchanged. Sign-off's mutant draw stands at 26 of 30, the bar. Two of its
  survivors lie in the status crossing, which the locked bench does not
  reach and the crossing bench kills (tests/cases/mutant_status_withdrawn.diff
  and mutant_request_dropped.diff).
- The layouts are built by the flow of release 2.1 unchanged: 1,246,547 um2
  (base) and 1,246,974 um2 (ECO) of standard cells, 53.91% and 53.92%; setup
  at 7.5 ns +0.152 / +0.112 ns, the ECO's below the +0.15 ns aimed at (open
  items); hold +0.098 ns at the fast corner; workload power 39.56 mW at 120
  MHz and 43.87 mW at 133 MHz (base). The clean `make signoff
  SIGNOFF_ARGS=--record` and the release runs gave SIGNOFF PASS on all four
  configurations. The metal-only patches are written again for the 2.2
  netlist.

**Release 2.1** (commit 5ae28d8) brings both revisions of release 2.0 to the
outline's 54% utilization, on release 2.0's footprint, at both grades
(runs/026 and 027; specification section Area recovery (release 2.1)):

- Measured first: release 2.0 held 1,331,813 um2 of standard cells (ECO
  1,333,693), 80,951 um2 above the 1,250,862 um2 that 54.0% leaves. Of it,
  127,445 um2 were repair buffers, most kept from the timed placement's
  trial repairs, and 25,021 um2 hold cells, all repaired to the SRAMs' 0.10
  ns (`make area-classes`, `make repair-report`).
- Layout levers, each sized on a layout: SRAM tie-off pins share tie cells,
  synthesis's buffers are rebuilt on the placed nets and placement keeps no
  trial repair, density 0.72, two-x drivers for the clock clusters, hold
  aimed at 0.05 ns (stated margin 0.04 ns) with the SRAM inputs at 0.10 ns
  through a constraint on their clock pins, setup margins that follow what
  the routes read, and a removal stage after the tree. Together 49,800 um2
  (ECO 51,400), short of the bound.
- Structural cut: each C2 lane's 48-bit restore copy is gone (384 registers);
  the second sweep restarts from the solution store, which now holds until
  the first sweep ends. A solved group takes at least 37 cycles against 32.
  The sets with corrections in all 16 C2 groups at a limit of 4 count 2,019
  iteration cycles of 2,200 (case all_groups); the workload's goals stay at
  512 and 781.5. The RTL was frozen again at 36835e4, and the locked bench
  passes unchanged. One solver in place of two would have saved 62,500 um2
  but took such sets to 2,349 cycles, and was refused.
- The floorplan check now counts utilization exactly against 54.0% (release
  2.0's layout fails it), and a `cell_area_um2` goal of 1,250,862 um2 is in
  all four configurations.
- The clean `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS on all four
  configurations (30 checks each): 1,244,842 um2 (53.88%) on the base and
  1,245,235 um2 (53.88%) on the ECO. Setup at 7.5 ns +0.210 / +0.203 ns,
  hold +0.085 ns at fast, +0.174 ns at the SRAM inputs. Workload power 39.08
  mW at 120 MHz and 43.39 mW at 133 MHz (2.0: 41.44 and 46.00).
- The metal-only stage passes on both 2.1 layouts with patches written
  for the 2.1 netlist: 10 nets rerouted, slack unchanged, frozen 8 of 8,
  masks differ in metal and via layers alone.

**Release 2.0** (commit d2c40b7) is the 133 MHz speed grade of both
revisions (runs/023, 024 and 025; specification section Speed grade at
133 MHz):

- Measured first (runs/023): release 1.3's layouts missed 7.5 ns by 0.127 ns
  at 5 endpoints (base) and 10 (ECO) on sign-off's parasitics, in the fusion
  vote, the capture into C2 and `cd_ready`, with 1,755 data nets above
  0.6 ns and a buffer on every output of the six 512x64 SRAMs.
- Fixed at the causes, without an RTL change (runs/024): the flow reads the
  kit's SRAM Liberty, where the router platform's 512x64 copy writes the
  output capacitance limit as about zero and so buffered every read;
  transitions are at most 0.6 ns in all four SDCs; capture registers are
  placed along their SRAM's pin edge and their nets kept as built; each
  fusion lane's transport registers and vote logic share a box in the spine;
  the clock script plans an SRAM clock lead of 0.10 to 0.20 ns; the scan and
  mode trees meet the same transition limit; route repair rounds repair
  setup too. Seven layouts were judged at placement and global route; two
  placements of the lanes were dropped for congestion and for the iteration
  control's paths.
- Footprint: the floorplan places every pin at release 1.3's place from
  flow/pin_places.tcl (written from release 1.2's base layout, whose pins
  release 1.3 kept), and `make footprint-check` finds die, SRAM places and
  orientations, pins and power grid of both revisions equal to release
  1.2's of the same revision. Sign-off's frozen check holds the base's pins,
  pin order, outline and ports against release 1.2's base.
- The clean `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS on all
  four configurations (30 checks each). It needed two fixes on the way: the
  Makefile sets `ECO_BUILD` before the sign-off rule (commit f868ce5), and
  the 133 MHz configurations run the power workload at 7.5 ns (commit
  d2c40b7), as sign-off's power check asks; see runs/025 for how the run
  went on in the same checkout. Both final DEFs are byte for byte those of run 024's
  last layouts. Setup at 7.5 ns +0.170 ns on both revisions, at 8.333 ns
  +1.003 ns (functional mode; the shift mode's reset bound gives +0.535 ns);
  hold +0.108 ns (base) and +0.115 ns (ECO). Workload power 41.44 mW at
  120 MHz and 46.00 mW at 133 MHz.
- The ECO is built from 2.0's base: 263 cells added, 77 moved and 38
  resized (0.46%), clock tree 0 differences, equivalence in sign-off.
- The metal-only stage works on the 2.0 layouts: the logic-neutral patches,
  written again for the 2.0 netlist with scripts/metal_candidates.tcl,
  passed sign-off's frozen check with `base_layers` on both revisions, and
  the masks differ in metal and via layers alone.
- The locked bench passes unchanged on the RTL and, as gatesim, on both
  netlists in all four configurations.

**Release 1.3** (commit 43600f2) is revision 1.3 of the specification, made
in the metal and via layers of release 1.2's two layouts (runs/022):

- The change: ID reads version 0x02, a write of 0 to the DECODE iteration
  limit stores 4 instead of 1, and while `enable` is 0 `rc_ready` stays low
  inside an open set too, which pauses the set in flight (interface
  specification, section Revision 1.3). The RTL took it at commit eae8f0d,
  where it was frozen again, and `make equiv-frozen` points there.
- Five registers change their next state. Two take pin moves onto nets that
  already carry what they need, and three take five spares of group
  `spare_03_00` beside the register file, at most 134 um from the logic they
  join (eco/revision_1_3.patch of commit 43600f2). No spare flop is used.
- Its `make signoff` rebuilds release 1.2 from commit 6517b23, stops unless its
  final DEFs are the recorded ones byte for byte, patches both revisions with
  the metal-only stage (20 nets rerouted, 16 to 17 s each) and signs both off.
- Sign-off's frozen check holds `base_layers`, placement, pins, pin order,
  outline, ports and the clock tree against release 1.2 on both revisions,
  with 0 cells added, removed, moved or resized (signoff/rfe.toml and
  signoff/rfe_eco_frozen.toml of commit 43600f2). The mask comparison finds
  only Metal1 to Metal5 and Via1 to Via4 changed (`make mask-compare`). The
  ECO revision
  keeps its frozen check against the base of release 1.3.
- `make equiv-change` proves the RTL of revision 1.3 equal to release 1.2's,
  from reset and cycle by cycle at the ports, with writes of 0 to the limit
  held off, `enable` held at 1 and the version byte of ID accesses masked.
  The tool did not decide the whole block, so the proof is split into the
  two changed modules, a byte-for-byte check of the other 29 RTL files and a
  formal check of the enable hold. `make equiv-change-cases` shows each of
  the three holds lifted ending in a difference. Both targets landed after
  the release commit (commits a9d9452 and dc20149) and run in CI.
- The bench checks each point and each meeting case (`+test=revision`,
  `+test=pause`, and a check of `rc_ready` against `enable` in every run).
  Sign-off runs it on the RTL and, as gatesim, on both patched netlists.
- The clean `make signoff SIGNOFF_ARGS=--record` of 43600f2 took 84 minutes
  and gave SIGNOFF PASS on both configurations. Setup +0.705 ns (base) and
  +0.651 ns (ECO), hold +0.137 and +0.136 ns, workload power 40.78 and
  40.79 mW and IR drop 0.041% are those of release 1.2 within 0.001 mW. The
  views stand 0.044 ns (base) and 0.0495 ns (ECO) from flat timing on
  sign-off's parasitics, as in release 1.2, inside the 0.05 ns margin. The
  release runs in the same checkout gave SIGNOFF PASS with the same figures
  except the rtl check's simulation time.

**Release 1.2** (commit 6517b23) keeps the RTL, the outline, the SRAM places
and the pin plan of release 1.1 and adds spare cells to the base layers, so
that a fix found after the base masks are made can be done in metal and vias
alone (runs/020):

- 87 spare groups of 18 cells stand on a 260 x 180 um grid over the whole
  standard-cell area, channels A, B and E and the spine included: 1,578
  cells, 2.09% of the standard cells and 24,689 um2. No row position lies
  more than 159.1 um from a group. Each group has NAND, NOR, two inverters,
  a buffer, AND, OR, XOR, XNOR, a 2:1 multiplexer, AOI and OAI cells, two
  scan flops with reset on `clk_core` and its own tie cells. The four groups
  under the register file also hold two `clk_reg` flops. The plan and its
  reasons are in the specification (section Spare cells).
- Spares are inserted after the first global placement with inputs tied and
  outputs open, locked and dont_touch, and no repair step uses, resizes or
  removes one. Spare flops are sinks of their clock's tree and stay off the
  scan chains. The floorplan check checks every spare on each layout.
- The metal-only ECO stage (`make metal-eco`, specification section
  Metal-only ECO) applies a patch of spare connections to the routed final
  database of either revision and routes it in metal and vias alone. A
  logic-neutral patch (two spare buffers, one in each clock domain, and an
  inverter pair) passed sign-off's frozen check with `base_layers` on both
  revisions, with timing, DRC, LVS and equivalence (runs/021). It is not
  part of the release builds.
- Two clean builds of commit 6517b23 gave the same final DEF of each
  revision, byte for byte (sha256 767f0321... for the base and 88b92b4b...
  for the ECO), so a later metal-only fix starts from these layouts.
- The ECO's first stage now times the base on the base's extraction read at
  each corner's capacitance. Its base column reads setup 0.639 ns, as the
  base's final stage does. In release 1.1 it read the nominal SPEF at both
  corners and gave 0.924 ns against the final stage's 0.785 ns.
- Of the five mutant survivors, `rfe_align.v:562` is proved equal to the
  design, and `rfe_handshake_receive.v:25`, `rfe_sram_512x64.v:16` and
  `rfe_fuse.v:73` are killed by unit bench assertions. The invariant that
  hides `rfe_iter.v:635` is asserted in the control bench and fails on a
  copy of the RTL that breaks it (runs/019).

**Release 1.1** (commit ed34194) gates the clocks of 34 register banks that
load under one enable, through the existing clock gate wrapper (42 gates in
all, 8,023 of 9,594 registers behind one). The workload draws 38.46 mW
against 58.2 mW in release 1.0 (goal at most 46.5 mW, now in both sign-off
configurations). This RTL change after the freeze was proved equal to the
RTL of release 1.0 (commit c7cd810), cycle by cycle at the ports, by
`make equiv-frozen`, and the locked testbench passes unchanged. The RTL was
frozen again at commit be9ed47. Outline, SRAM places and pin plan are those
of release 1.0.1 (runs/018).

**Release 1.0.1** (commit 0bcbb35) keeps the RTL of release 1.0 and changes
three things (runs/017):

- The 16 scan pins are one ordered group on the south edge beside `scan_en`
  and `test_mode`, each `scan_in[k]` next to its `scan_out[k]`, and every
  chain starts and ends in the bottom band of its strip. The floorplan check
  holds the order.
- Every extraction of the flow sets the technology LEF's cut resistances
  (the database kept the wire estimate's, a tenth of them) and times the
  slow corner at 1.12 and the fast at 0.88 times the capacitance, as sign-off
  does. The flow's final slack is now within 34 ps of sign-off's.
- The hand-off views hold a slow SPEF and Liberty model from maximum RC and
  a fast pair from minimum RC. `make views-compare` holds each model to flat
  timing of its layout within 0.02 ns, and `make views-compare-signoff` to
  flat timing on sign-off's parasitics within the 0.05 ns margin that
  doc/integration.rst gives the top.

**RTL freeze.** Release 1.0 froze the RTL at commit c7cd810, release 1.1 at
commit be9ed47 after the gates, release 1.3 at commit eae8f0d after the
specification's revision 1.3, release 2.1 at commit 36835e4 after the C2
restore copy was removed, release 2.2 at commit 7c8dcc3 after its four
RTL fixes, release 2.3 at commit 93170e2 after its two, and release 2.4 at
commit ba86846 after its fix of the sequence numbers. An RTL change
needs a reason from a report, a review finding, a failing test or a revision
of the specification.
`make equiv-frozen` proves the synthesized netlist against the RTL of the
last freeze (`FROZEN_COMMIT`). The
outline was derived at the first freeze from the 4-lane netlist: core
2,700.96 x 1,803.06 um, die 2,710.56 x 1,810.62 um.

## Targets and results

Figures of release 2.4 are from its clean `make signoff` (runs/030: the four
sign-off runs of commit e2fcb08 and `make release-checks`), unless the row
names another run. runs/signoff.csv holds them. Release 2.3's figures are
from runs/029, and earlier releases' from their runs and the history of this
table.

| target | requirement | 2.4 at 133 MHz (7.5 ns), base / ECO | 2.4 at 120 MHz (8.333 ns), base / ECO | 2.3 at 133 MHz, base / ECO | source |
|---|---|---|---|---|---|
| utilization | at most 54.0% of the core, standard cells at most 1,250,862 um2, counted exactly | 53.784% / 53.786%: 1,240,335 / 1,240,431 um2, 10,528 / 10,432 um2 under the bound | same layouts | 53.968% / 53.970%, 1,568 / 1,474 um2 under | `make check-floorplan`, `make area-classes`; sign-off goal `cell_area_um2` |
| core clock | setup at slow with 5% derates and 0.25 ns uncertainty, at least +0.15 ns at 7.5 ns; hold at slow, typical and fast with 0.05 ns | setup +0.280 / +0.280 ns (func), +3.777 ns (shift); hold +0.086 ns (fast), +0.145 ns (typical) | setup +1.113 / +1.113 ns (func); hold as at 133 MHz | setup +0.290 / +0.291 ns; hold +0.074 ns | sign-off slack; `make grade-timing` with the target in `make release-checks` |
| hold by class | at least +0.10 ns at the SRAM inputs, the stated 0.04 ns elsewhere (fast corner) | SRAM inputs +0.163 ns, elsewhere +0.085 ns | same | +0.160 ns, +0.072 ns | `make grade-timing` |
| `clk_reg`, shift | 20 ns; both clocks 40 ns in shift | met | met | met | sign-off slack |
| crossings, resets | bounded at 7.0 ns (133 MHz) and 8.0 ns (120 MHz) | 7.0 ns in every mode, no endpoint within 1.0 ns of a miss | the same 7.0 ns bound | the same | sign-off sdc; `make grade-timing` |
| port budgets | `rc_*` in 4.2 ns; `cd_*` 3.3 ns (base), 4.0 ns (ECO); `reg_*` 9 ns; `scan_*` 10 ns | met; counted from the mean clock arrival in the flow's every stage as in sign-off | met | met | sign-off sdc and slack; ECO final stage |
| transitions | 0.6 ns on every net | met; worst 0.529 / 0.512 ns, no data net above 0.6 ns | met | worst 0.519 / 0.545 ns | sign-off electrical; `make grade-timing` |
| insertion delay | at most 3.0 ns | 1.815 ns (clock report); mean arrival of the port registers 1.465 ns at the slow corner (sign-off) | same tree | 1.927 ns | clock report; sign-off clocks |
| clock skew | at most 0.7 ns, SRAM lead included | 0.624 ns (clock report) | same tree | 0.468 ns | clock report; sign-off clocks |
| SRAM clock lead | 0.20 to 0.30 ns on the placement's wires, or each one outside listed | 0.212 to 0.367 ns on sign-off's parasitics; six above 0.30 ns (see below) | same tree | 0.214 to 0.375 ns, six above 0.30 ns | `make grade-timing` |
| port registers | sign-off's bar, at most 0.5 ns (`clk_core`) and 0.6 ns (`clk_reg`) from the mean arrival | 0.147 / 0.137 ns, 0.045 ns | same | 0.133 / 0.134 ns, 0.030 ns | sign-off clocks |
| footprint | release 2.0's die, SRAM places and orientations, pins and order, grid | the same on both revisions | same layouts | the same | `make footprint-check`; sign-off frozen (base against release 1.2) |
| ECO clock tree | buffers, gates and sinks as placed | 0 differences | same | 0 differences | `make eco-clock-tree`, sign-off frozen |
| ECO disturbance | at most 4% of standard cells added or moved | 6 added, 80 moved, 16 resized, 0.14% | same | 0.13% | sign-off frozen; ECO final stage |
| spare cells | the 87 groups and rules of release 1.2 | 87 groups, 1,575 cells (2.11%), farthest row position 159.4 um; three groups under the register file hold `clk_reg` flops | same | 87 groups, 159.3 um | `make check-floorplan` |
| metal-only stage | works on the release's layouts | patches for the 2.4 netlist on both revisions, 10 nets rerouted, slack unchanged, `base_layers` frozen 8 of 8, masks differ in metal and via only | same | the same on 2.3 | `make metal-checks` |
| static IR drop | at most 3% per rail | 0.053% (both revisions) | 0.048% | 0.094% | sign-off ir |
| power on the workload | at most 46.5 mW at 120 MHz and not above release 2.0's (41.44 / 46.00 mW); reported at 133 MHz | 43.43 / 43.44 mW | 39.15 / 39.16 mW | 43.92 / 43.93 mW | sign-off power |
| size | estimate about 31,000 cells | 59,969 synthesized cells, 74,516 / 74,522 placed | same netlist | 60,273, 75,709 / 75,719 | sign-off size |
| fusion cycles at 8 lanes | at most 512; 5 cycles from the read of the passes to the fused write | 512; the fusion unit bench checks each write 5 cycles after its read | same RTL | 512 | bench `workload`; unit bench `fuse` |
| iteration cycles at 8 lanes | at most 1,100 plus 2 per corrected word | 781.5 on the workload; at 8 lanes every set of every run and case within 1,087 (`make bench-lanes8`, CI on ba86846); at 4 lanes many_groups at 2,148, all_groups at 2,019 and scattered_errors at 1,670 of 2,200 (release 2.3's runs; the decoders and iteration control are unchanged) | same RTL | 781.5; 1,087 | bench; `make bench-lanes8`, `make bench-all-groups` |
| C1 key-equation loop | one iteration a cycle, never split | RTL unchanged; +0.789 ns at 7.5 ns | same | no path within 1.0 ns of a miss | `make grade-timing` |
| coverage | 90% of lines and branches | 99.3%, 97.7% | same RTL | 99.3%, 97.7% | sign-off coverage |
| mutants | 85% of all, 70% in control | 27 of 30, 19 of 20 | same RTL | 26 of 30, 18 of 20 | sign-off mutants |
| DRC, LVS | clean | clean (the kit's extra rules and density not run) | same layouts | clean | sign-off drc, lvs |
| scan | 8 chains, no mixed clocks | 403 + 1,263 + 6 x 1,264 flops, shift passes on both netlists; 180 spare flops off the chains | same | the same | `make scan-shift` |
| timing views | slow and fast, each grade | within 0.0050 ns of flat timing on their own extraction and 0.0391 ns on sign-off's parasitics, inside the 0.05 ns margin; `func.sdc` states the grade's period (`make views-period`) | the same | 0.0056 and 0.0320 ns | `make views-compare`, `make views-compare-signoff`, `make views-period` |

## Open items and known limits

signoff/pending is empty: no check of any configuration is open. These
limits of what was run are known:

- Port budgets of the ECO (`tool:` limit of the sign-off command). Sign-off
  times the ECO's ports at 4.0 ns (`cd_*`) and 4.2 ns (`rc_*` inputs), as its
  constraints set them, but in mode `func` the first matching port entry is
  the locked one at 3.3 ns, so its sdc check would also pass an ECO SDC left
  at the base budget. The ECO's first and last stages stand in: they read the
  constraints back as the timer holds them and stop on any `cd_*` port below
  4.0 ns or `rc_*` input below 4.2 ns (`make eco-budget-case` shows the stop,
  runs/013). Tried again on release 2.0's ECO at 7.5 ns: a copy of
  rfe_133_eco.toml whose `func` constraints are
  tests/cases/eco_short_budget.sdc (`cd_data[5]` at 3.3 ns) still passed the
  sdc check, 23 of 23 items (runs/025), as on releases 1.2 and 1.3, and
  again on the ECOs of releases 2.1 to 2.4 (runs/027 to 030).
- SRAM clock lead. The clock script sets each lead on the placement's wires,
  within 0.20 to 0.30 ns where a net of the SRAM's branch allows it. On
  sign-off's parasitics six SRAMs of release 2.4 lie above that range: both
  SRAMs of decode bank 0 (map 0.348, symbols 0.334 ns), the symbol SRAM of
  bank 1 (0.308 ns), the reliability SRAM of pass store 0 (0.305 ns) and
  both of pass store 2 (0.350 and 0.367 ns); none lies below it (0.212 ns at
  the least). Every read keeps +0.280 ns and every input +0.553 ns of setup,
  and +0.163 ns of hold, at 7.5 ns, and the skew, lead included, stays
  within 0.7 ns (0.624 ns in the clock report, 0.468 ns in release 2.3).
- Utilization is 53.784% (base) and 53.786% (ECO) against 54.0%, 10,528
  um2 and 10,432 um2 under the bound (release 2.3: 1,568 and 1,474 um2).
  The flow is release 2.3's; only the netlist changed, and the new draw
  came out 8,959 um2 smaller (74,516 placed cells against 75,709, 1,083
  hold cells and 10,736 um2 against 1,736 and 16,618 um2, `make
  repair-report`). The layouts made while release 2.3's flow was sized ran
  from 1,246,531 to 1,259,938 um2 (runs/029), so a new placement draw can
  still move the area by more than this margin. A change that places the
  block again must be checked against the bound; the floorplan check and
  the sign-off goal do so. At the first global placement the block stands
  at 52.19%, just above the floorplan check's lower bound of 52%.
- The flow's final stage read setup at 7.5 ns about 0.1 ns below sign-off
  on release 2.3 (+0.183 ns against +0.290 ns). On release 2.4 it reads
  +0.283 ns against sign-off's +0.280 ns. The cause of the earlier
  difference was not traced.
- The C2 restore copy's removal at 4 lanes costs iteration cycles: case
  many_groups counts 2,148 of the 2,200 allowed, all_groups 2,019 (1,559
  with the copy), and the locked bench's fusion run 1,967. The count's window
  moves with the start of the next C1 pass, which at 4 lanes may read its
  first word in a gap of the C2 reads, so the count can rise by far more
  than the cycles that C2 adds. At 8 lanes the copy is kept and the largest
  count of `make bench-lanes8` is 1,087 of 1,100 (case scattered_errors_3).
- The crossings' reset settling counts cycles of the sending clock, 3
  `clk_reg` cycles for configuration and 31 `clk_core` cycles for status. It
  holds while `clk_reg` runs faster than about 13 MHz with `clk_core` at 133
  MHz, and `clk_core` faster than `clk_reg`. In shift mode, with both clocks
  at 40 ns, the configuration count has no margin, but scan bypasses the
  resets there. The crossing bench runs the specification's periods alone.
- After a register reset, the first status transfer, which the register
  side acknowledges without copying, still counts as delivered at the core.
  A set whose first word leaves on it can lose its status to a core reset
  before the next resend. Of the sets that end while the register side is
  held in reset, only the latest one's status can arrive after it, and the
  sequence numbers show the gap.
- After a core reset the core counts on from its held status once it sees
  the register side acknowledge a transfer of it. A register side that
  leaves its reset with the status request high acknowledges without
  copying, and where a core reset follows within a few cycles the core can
  take that acknowledge as the held status taken. The next set then takes 1
  more than the held number while the register side shows no status, a gap
  in the numbers where 1 would also be due. This was found by reading the
  RTL; no trial of the core_reset_register run reached it (its reverse-order
  trials accept either number).
- The C2 unit bench builds C2 without the restore copy that the block keeps
  at 8 lanes, so the copy is covered by the whole-block runs at 8 lanes
  alone.
- The SRAM inputs take 706 of the 1,083 hold cells (7,127 um2 of 10,736),
  since the repairs aim them at 0.10 ns; the SRAM clock leads of 0.20 to
  0.30 ns give part of that margin (`make repair-report`).
- The mutant `rfe_iter.v:646` (`ITER_CYCLES` cleared to 8, line 635 before
  release 2.2) is neither proved nor killed. Only its hiding invariant is
  asserted, in the control bench, against that bench's stand-in decoders.
  The survivors killed in unit benches are not proved equal.
- Sign-off's draw on release 2.4's RTL finds 27 of 30 and 19 of 20 (26 of
  30, the bar, and 18 of 20 in release 2.3). The survivors of the whole draw
  are `rfe_iter.v:646`, `rfe_sram_512x64.v:16` and, in the status crossing,
  `rfe_handshake_send.v:65` (the request falling without the acknowledge),
  which the locked bench does not reach; the control draw's one survivor is
  `rfe_fuse.v:73`. Unit benches kill the crossing's and the control's
  (tests/cases/mutant_request_dropped.diff, mutant_fuse_request.diff), and
  those of release 2.3's survivors that the new draw did not take
  (mutant_status_withdrawn.diff, mutant_reported_valid.diff, the latter now
  on `follow_report`), but unit benches do not count in sign-off. The draw's
  aligner mutant `rfe_align.v:570` is proved equal in every run on release
  2.4's RTL. On release 2.2's RTL before its 8-lane change, on a loaded
  machine, its proof stayed undecided and it counted as a survivor
  (runs/028).
- The proof that the aligner's mutant survivor (`rfe_align.v:570`, line 562
  before release 2.2) is equal
  to the design depends on the equivalence checker's thread count and the
  machine's load: at 4 threads it ran out of its search share on an idle
  machine (three runs), at 8 threads it is proved in 14 to 19 s (four runs).
  CI runs it at 8 (runs/027).
- The rtl check proves the next states of 9,244 of 9,256 registers. The
  other 12, in the C1 Chien search, rest on random runs of 20,000 cycles.
- The farthest row position lies 159.3 um from a spare group, a little over
  the 150 um aimed at (159.1 um in release 1.2). A finer grid would need
  about 2.5% of the cells (runs/020). A fix that uses a spare flop adds a
  register that is not on a scan chain. The register file spans three
  bottom-row groups now, so three groups, not four, hold `clk_reg` flops.
- The spares cost about 2.3 mW on the workload at 120 MHz, measured on
  release 1.2 (runs/020) and not measured again.
- The metal-only stage's patches name the nets of one synthesized netlist,
  which a new synthesis renames, so a patch serves only the layouts it was
  written for; those of tests/cases are written for release 2.4's
  (scripts/metal_candidates.tcl), release 2.3's stay in eco/release_2_3 for
  its commit fd5c2ab, release 2.2's in eco/release_2_2 for cd85f4f, and
  release 2.1's in eco/release_2_1 for 5ae28d8. The patch check compares
  names alone, so a stale patch whose names all happen to exist in a new
  netlist would pass it; release 2.3's patch fails on the 2.4 base on two
  pins (`_085480_ has no pin C`). Every `clk_reg` candidate within 60 um of
  group spare_03_00 on the 2.4 layouts fed a repair buffer, so that edit
  uses group spare_04_01, 45.9 um away. The router may try to cure an
  antenna fault with a cell, which the stage then refuses.
- The change-only proof of revision 1.3 is not one proof of the whole block.
  The equivalence tool did not decide the block in 30 minutes, nor the
  register file as one unit, so the two changed modules are proved apart, the
  other 29 RTL files are compared byte for byte, and a formal check (with the
  simulation model of the clock gate cell) shows that the enable hold keeps
  the core's `enable` at 1. Nothing with `enable` at 0 is compared, only
  `LANES` = 4 was proved, and scan mode is not covered (runs/022). It
  compares the RTL of commits 43600f2 and 6517b23, so it says nothing of the
  RTL of releases 2.1 and 2.2, whose changes are covered by the freezes and
  the benches.
- The bench cannot make a change of `enable` land on a chosen cycle, since the
  crossing's delay is only bounded (64 cycles). It places pauses by beat
  counts and judges afterwards where each fell. The check that a set opened
  after a write of 0 decodes up to 4 iterations was not seen to fail on its
  own (doc/verification.rst, section Revision 1.3).
- The bench runs `clk_core` at 8.333 ns in every configuration but the 133
  MHz power workload, which runs at 7.5 ns. The bench is cycle based, so its
  checks and cycle figures do not depend on the period.
- The mask comparison counts layer 235/4, on which the kit's SRAM cells draw
  and which the kit's layer list does not name, as a base layer. It compares
  shapes exactly, not by area.
- The kit's extra DRC rules and the density check were not run: sign-off
  leaves the extra rules out above 10,000 cells, at release too.
- The hand-off timing models leave out exceptions with `-through` or `-to`,
  carry no derate on their delays and no crosstalk, and there is no typical
  model (doc/integration.rst). The models of the two grades are the same
  files; only the period in `func.sdc` differs.
- The timing views stand within 0.0320 ns of flat timing on sign-off's
  parasitics (release 1.3: 0.0495 ns), inside the 0.05 ns margin that the
  integration notes give the top.
- SRAMs are read on some cycles whose data is not used (a second read of each
  word at 4 lanes, map reads during C2, passes outside a set's mask), worth
  about 4 mW on the workload at 120 MHz (measured on release 1.1). They were
  left as they are, because the proof against the frozen RTL compares the
  macros at their pins (runs/018).
- Several gated banks hardly open on the workload, so part of the power
  saving belongs to it. The gates' effect on capture-mode test coverage was
  not measured, and no unit bench checks a gate's enable on its own.
- The ECO's worst `cd_*` output path keeps +1.865 ns at 4.0 ns and 7.5 ns in
  the ECO's final stage, and `cd_ready` +0.267 ns (sign-off's worst port
  path: +0.310 ns, `make grade-timing`).

## Using it

The project needs the installed `signoff` command (the project's sign-off) and
the synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst names with their versions, plus Yosys, Verilator, OpenROAD,
KLayout and Python 3 with pytest. build/ should be a link to a folder outside
the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, testbench with coverage and mutants through sign-off, the bench on case all_groups and at 8 lanes, lock and design checks of the other three configurations, unit benches with the mutant and invariant cases and the aligner proof, the change-only proof of revision 1.3 with its lifted holds, flow through global placement, scan shift, equivalence, early sign-off at both grades, floorplan check, the bad inputs of the area and repair reports, the hand-off period cases, four-state reset check |
| `make place`, `make gds` | synthesis through detailed placement, or through the clock tree, buffer removal (`make recover`), routing, repair on extracted wires and GDS, into build/rfe/, at 7.5 ns (`CORE_PERIOD`) |
| `make eco` | the ECO revision from the base's final database, into build/rfe_eco/, with its equivalence proof |
| `make signoff` | from release 2.1 on: releases 1.2 and 2.0 rebuilt from their commits as the references of the frozen pins and the footprint, both revisions to GDS, the four sign-off runs two at a time, then `make release-checks`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `SIGNOFF_ARGS=--release` runs the release bars |
| `make signoff-NAME` | one sign-off run of signoff/NAME.toml into build/signoff/NAME/ |
| `make release-checks` | the project's checks on both layouts: footprint and its cases, floorplan, clock reports, ECO clock tree, scan shift, four-state reset run, freeze proof, views, their period and their comparisons at both grades, timing by class at 7.5 ns against the setup target of +0.15 ns, metal-only stage |
| `make footprint-check`, `make footprint-check-cases` | die, SRAM places, pins and grid against release 2.0's layout of the same revision, and the bad copies that must fail it |
| `make release-2-0`, `make check-floorplan-previous` | release 2.0's layouts rebuilt from d2c40b7 and checked byte for byte, and its base failing the utilization bound |
| `make area-classes`, `make area-classes-cases` | standard cell area of a final netlist by class and by unit, and the bad netlists that must stop it |
| `make repair-report`, `make repair-report-cases` | the repair buffers by their drivers' slack at placement and on the final layout, and the hold cells by endpoint class and cause |
| `make bench-all-groups` | the locked bench's workload test on case all_groups, corrections in all 16 C2 groups at an iteration limit of 4 |
| `make bench-lanes8` | the locked bench's twelve runs at 8 lanes, on a copy of `rfe.v` whose lane default is 8, and its workload test on cases all_groups, random_symbols, many_groups and scattered_errors_1 to 8 |
| `make pin-places` | flow/pin_places.tcl written again from release 1.2's base layout |
| `make grade-timing` | a final layout at `GRADE_PERIOD` on a sign-off run's parasitics, misses and worst paths by class, SRAM paths and leads, slow nets; with `SETUP_TARGET` it fails when setup is below the target |
| `make metal-checks` | the metal-only stage on both release layouts with the neutral patches, its bad cases, the frozen checks and the masks |
| `make equiv-change`, `make equiv-change-cases` | the change-only proof of revision 1.3 (commit 43600f2) against release 1.2, and the same with each hold lifted |
| `make mask-compare` | two GDS files layer by layer (`MASK_OLD`, `MASK_NEW`); fails when a base layer differs |
| `make tb-verilator`, `make tb-sim` | every testbench run in two or four states |
| `make unit` | the unit benches at `LANES` lanes, the core_reset_sequence bench three times (trials, 256 sets to a wrap, and register resets around a core reset) |
| `make unit-invariant-cases`, `make mutant-proofs` | each mutant or broken invariant of tests/cases on a copy of the RTL, against its unit bench or by proof |
| `make metal-eco`, `make metal-eco-gds` | a metal-only ECO: the patch `METAL_PATCH` on the final database of `METAL_BASE` (the base by default), into `METAL_BUILD` |
| `make metal-eco-cases` | the bad patches and route faults that must stop the metal-only ECO stage |
| `make equiv-frozen` | the synthesized netlist against the RTL frozen at commit 93170e2 (`FROZEN_COMMIT`) |
| `make views` | the hand-off views of both revisions for both grades, in views_133/ and views_120/ (GDS, LEF, netlist, SDC, and Liberty and SPEF for the slow and the fast corner) |
| `make views-period`, `make views-period-cases` | each view folder's `func.sdc` read with `CORE_PERIOD` at 10 ns must time `clk_core` at its grade; the copies of both SDCs on the synthesized netlist, and the copy with the period line alone rewritten, which must fail |
| `make views-compare`, `make views-compare-signoff` | each timing model against flat timing of its layout at its grade, on its own parasitics or on those of the last sign-off runs |
| `make floorplan-picture` | the picture above, from the final DEF |
| `signoff run signoff/NAME.toml` | the whole sign-off of one configuration: rfe and rfe_eco at 120 MHz, rfe_133 and rfe_133_eco at 133 MHz |

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, handshakes and colliding requests
- doc/integration.rst: both revisions' views at both grades, pins, supplies, budgets, SRAM clock timing and resets for the top
- doc/design_review.rst: review findings and what covers each
- doc/verification.rst: the testbench, its runs, mutants and the scan shift check
- runs/: run table and records
- tools/README.rst: which tool runs each step, with versions
