# Markdorf-RFE

Markdorf-RFE is the multi-read erasure-fusion retry engine of an enterprise
tape drive controller. When a sub data set fails, the drive reads it again up
to four times. The engine places each read by its sync anchors, fuses the reads
symbol by symbol into one array with erasure flags, and corrects the array in
place with an iterated C1/C2 Reed-Solomon product-code decoder. It is one flat
block, `rfe`, in IHP SG13G2 at 120 MHz, with twelve single-port SRAMs and 4
symbol lanes through fusion and the C1 syndromes.

![floorplan: SRAMs, cell density, registers by unit, channels and pin groups](doc/floorplan.png)

The picture is drawn from the final DEF of release 1.3's base revision by
scripts/floorplan_picture.py (`make floorplan-picture` draws a full build's).
It is the same, byte for byte, as that of release 1.2, whose cells release
1.3 keeps in place. The red frames are the 87 spare groups.

## Status

Both revisions of every release are signed off. The latest is release 1.3.

| release | commit | what changed | base | ECO | record |
|---|---|---|---|---|---|
| 1.3 | 43600f2 | revision 1.3 in metal and vias alone on release 1.2's layouts: ID version 0x02, a write of 0 to the iteration limit stores 4, `enable` at 0 stalls an open set | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/022 |
| 1.2 | 6517b23 | 87 spare groups in the base layers of both revisions; the ECO's first stage times the base on the corner extraction; answers to the five mutant survivors | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/020, runs/019 |
| 1.1 | ed34194 | clock gates on 34 register banks of the RTL; workload power 58.1 to 38.5 mW | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/018 |
| 1.0.1 | 0bcbb35 | scan pins in one ordered group; the flow extracts as sign-off does; timing views at the sign-off corners, compared with flat timing | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/017 |
| 1.0 | 2b9b2d8 | first release | SIGNOFF PASS, release run SIGNOFF PASS | SIGNOFF PASS, release run SIGNOFF PASS | runs/016 |

Each verdict comes from `make signoff SIGNOFF_ARGS=--record` run from a
clean checkout of the release's commit with an empty build folder, which
rebuilds both revisions to GDS and runs both sign-off configurations and
every project script, followed by `signoff run --release` on both
configurations in the same checkout. Every release builds again from its own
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
sign-off configuration.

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
  join (eco/revision_1_3.patch). No spare flop is used.
- `make signoff` rebuilds release 1.2 from commit 6517b23, stops unless its
  final DEFs are the recorded ones byte for byte, patches both revisions with
  the metal-only stage (20 nets rerouted, 16 to 17 s each) and signs both off.
- Sign-off's frozen check holds `base_layers`, placement, pins, pin order,
  outline, ports and the clock tree against release 1.2 on both revisions,
  with 0 cells added, removed, moved or resized (signoff/rfe.toml and
  signoff/rfe_eco_frozen.toml). The mask comparison finds only Metal1 to
  Metal5 and Via1 to Via4 changed (`make mask-compare`). The ECO revision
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
commit be9ed47 after the gates, and release 1.3 at commit eae8f0d after the
specification's revision 1.3. An RTL change needs a reason from a report, a
review finding, a failing test or a revision of the specification.
`make equiv-frozen` proves the synthesized netlist against the RTL of the
last freeze (`FROZEN_COMMIT`). The
outline was derived at the first freeze from the 4-lane netlist: core
2,700.96 x 1,803.06 um, die 2,710.56 x 1,810.62 um.

## Targets and results

Figures of release 1.3 are from the clean `make signoff` of commit 43600f2
(runs/022), and those of release 1.2 from that of commit 6517b23 (runs/020),
unless the row names another run. The release runs gave the same figures.
runs/signoff.csv holds the recorded figures of release 1.3.

| target | requirement | 1.3 base | 1.3 ECO | 1.2 base and ECO | source |
|---|---|---|---|---|---|
| core clock | 120 MHz, setup and hold at slow, typical and fast | setup +0.705 ns (slow), hold +0.137 ns (fast), both modes | setup +0.651 ns, hold +0.136 ns, both modes; `cd_*` timed at 4.0 ns | the same, revision by revision | sign-off slack |
| port budgets | `rc_*` 4.2 ns in; `cd_*` 3.3 ns (base), 4.0 ns (ECO); `reg_*` 9 ns; `scan_*` 10 ns | met | met; the port paths are those of release 1.2, whose ECO stage gave `cd_*` out +2.056 ns, `cd_ready` +0.655 ns, `rc_*` in +2.174 ns at the final budgets | met | sign-off sdc and slack; ECO final stage of release 1.2 |
| insertion delay | at most 3.0 ns | 1.680 ns at the latest of 9,382 `clk_core` sinks, SRAM clock pins and 174 spare flops included; 1.509 ns mean arrival | same tree | 1.680 ns over 9,382 sinks; 1.509 ns mean | clock report; sign-off clocks |
| clock skew | at most 0.7 ns | 0.357 ns (clock report), 0.285 ns (sign-off) | same tree | 0.357 ns, 0.285 ns | clock report; sign-off clocks |
| port registers | sign-off's bar, at most 0.5 ns (`clk_core`) and 0.6 ns (`clk_reg`) from the mean arrival | 0.138 ns (`clk_core`), 0.007 ns (`clk_reg`) | 0.136 ns, 0.007 ns | 0.138 ns, 0.011 ns | clock report; sign-off clocks |
| metal-only change | every cell, fill and tap of release 1.2 in place; clock tree, pins and outline kept | 0 cells added, removed, moved or resized; 20 nets rerouted | 0 cells added, removed, moved or resized against release 1.2's ECO; 20 nets rerouted | | sign-off frozen (`base_layers`) |
| masks made anew | metal and via layers only | Metal1 to Metal5, Via1 to Via4 | the same nine layers | | `make mask-compare` |
| ECO clock tree | buffers, gates and sinks as placed | | 2,002 buffers, 42 gates, 9,788 sinks, 0 differences | 2,002 buffers, 42 gates, 9,788 sinks, 0 differences | `make eco-clock-tree`, sign-off frozen |
| ECO disturbance | at most 4% of standard cells added or moved | | 74 moved (the `cd_*` port buffers), 0 added, 0.10% of 75,418 | the same | sign-off frozen |
| spare cells | groups over the whole standard-cell area, about 150 um apart, 1.5 to 2% of the cells | 87 groups, 1,578 cells (2.09%), farthest row position 159.1 um; 5 in use by revision 1.3 | the base's spares | 87 groups, none in use | `make check-floorplan` on the final DEF |
| static IR drop | at most 3% per rail | 0.041% | 0.041% | 0.041% | sign-off ir |
| power on the workload | at most 46.5 mW (release 1.1) | 40.78 mW | 40.79 mW | 40.78 mW, 40.79 mW | sign-off power |
| utilization | 54% | 54.3% on the final layout, fill left out | same cells | 54.3% | `make check-floorplan` on the final DEF |
| size | estimate about 31,000 cells | 60,346 synthesized cells, of which the two decoders take most (runs/lanes.rst) | same netlist | 60,254 | sign-off size |
| fusion cycles at 8 lanes | at most 512 | 1,024 at 4 lanes, 512 at the 8-lane scale | same RTL | same | bench `workload` |
| iteration cycles at 8 lanes | at most 1,100 plus 2 per corrected word | 1,563 at 4 lanes on the workload, 781.5 at the 8-lane scale; every set of every run within the limit | same RTL | same | bench (each set checked) |
| coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | same RTL | same | sign-off coverage |
| mutants | 85% of all, 70% in control | 27 of 30 (90%), 19 of 20 (95%); the draw finds `rfe_align.v:562` equal, and the other four survivors are those of release 1.2, answered as there (runs/019) | same RTL | 26 of 30, 19 of 20 | sign-off mutants |
| DRC, LVS | clean | clean (the kit's extra rules and density not run) | clean (same decks) | clean | sign-off drc, lvs |
| scan | 8 chains, no mixed clocks | 398 + 2 x 1,313 + 5 x 1,314 flops, shift simulation passes; 182 spare flops off the chains | same chains | 398 + 2 x 1,313 + 5 x 1,314 | `make scan-shift` on each final netlist |
| timing views | slow and fast at the sign-off corners | within 0.0084 ns of flat timing on its own extraction, 0.044 ns against sign-off's parasitics | within 0.0084 ns on its own extraction, 0.0495 ns against sign-off's parasitics (`cd_ready` setup, the model pessimistic), inside the 0.05 ns margin | within 0.008 ns on own extraction; 0.044 ns (base) and 0.0495 ns (ECO) against sign-off's parasitics | `make views-compare`, `make views-compare-signoff` |

## Open items and known limits

signoff/pending is empty: no check of either configuration is open. These
limits of what was run are known:

- Port budgets of the ECO (`tool:` limit of the sign-off command). Sign-off
  times the ECO's ports at 4.0 ns (`cd_*`) and 4.2 ns (`rc_*` inputs), as its
  constraints set them, but in mode `func` the first matching port entry is
  the locked one at 3.3 ns, so its sdc check would also pass an ECO SDC left
  at the base budget. The ECO's first and last stages stand in: they read the
  constraints back as the timer holds them and stop on any `cd_*` port below
  4.0 ns or `rc_*` input below 4.2 ns (`make eco-budget-case` shows the stop,
  runs/013). Tried again with sign-off 1.6d on the spare layouts of release
  1.2: a copy of the ECO configuration whose `func` constraints are
  tests/cases/eco_short_budget.sdc (`cd_data[5]` at 3.3 ns) still passed the
  sdc check, 23 of 23 items (runs/020). Tried once more on the patched ECO
  layout of release 1.3, with the same result (23 of 23, runs/022).
- The mutant `rfe_iter.v:635` (`ITER_CYCLES` cleared to 8) is neither proved
  nor killed. Only its hiding invariant is asserted, in the control bench,
  against that bench's stand-in decoders. The three survivors killed in unit
  benches are not proved equal, and sign-off's draw, which runs only the
  top-level bench, still counts all five (26 of 30). Proofs of the whole
  block were not decided within 600 s (runs/019).
- The rtl check proves 31,522 of 31,535 compare points. 13 in the C1 Chien
  search rest on 64 random runs of 20,000 cycles (12 in release 1.2, 11 in
  release 1.1).
- The farthest row position lies 159.1 um from a spare group, a little over
  the 150 um aimed at. A finer grid would need about 2.5% of the cells
  (runs/020). A fix that uses a spare flop adds a register that is not on a
  scan chain.
- The spares cost about 2.3 mW on the workload: 0.92 mW in the spare flops'
  clock pins and 1.36 mW in the 82 extra clock buffers (runs/020).
- The metal-only stage's patches name the nets of release 1.2's synthesized
  netlist, which a new synthesis renames, so a patch serves only the layouts
  it was written for. The router may try to cure an antenna fault with a
  cell, which the stage then refuses. The revision 1.3 patch routed without
  one (runs/022).
- The change-only proof of revision 1.3 is not one proof of the whole block.
  The equivalence tool did not decide the block in 30 minutes, nor the
  register file as one unit, so the two changed modules are proved apart, the
  other 29 RTL files are compared byte for byte, and a formal check (with the
  simulation model of the clock gate cell) shows that the enable hold keeps
  the core's `enable` at 1. Nothing with `enable` at 0 is compared, only
  `LANES` = 4 was proved, and scan mode is not covered (runs/022).
- The bench cannot make a change of `enable` land on a chosen cycle, since the
  crossing's delay is only bounded (64 cycles). It places pauses by beat
  counts and judges afterwards where each fell. At a set close the pause
  lands in the fusion window just after the close, not in the closing cycle.
  The check that a set opened after a write of 0 decodes up to 4 iterations
  was not seen to fail on its own, because a bad copy of the RTL fails the
  read-back first (doc/verification.rst, section Revision 1.3).
- The list of registers whose next state changed comes from an equivalence
  run that may stop its search after the first differences. It is complete
  because the patched netlists prove equal to the new RTL (runs/022).
- The mask comparison counts layer 235/4, on which the kit's SRAM cells draw
  and which the kit's layer list does not name, as a base layer. It compares
  shapes exactly, not by area, so metal cut differently over the same area
  would count as changed.
- The kit's extra DRC rules and the density check were not run: sign-off
  leaves the extra rules out above 10,000 cells, at release too.
- The hand-off timing models leave out exceptions with `-through` or `-to`,
  carry no derate on their delays and no crosstalk, and there is no typical
  model (doc/integration.rst).
- SRAMs are read on some cycles whose data is not used (a second read of each
  word at 4 lanes, map reads during C2, passes outside a set's mask), worth
  about 4 mW on the workload. They were left as they are, because the proof
  against the frozen RTL compares the macros at their pins (runs/018).
- Several gated banks hardly open on the workload, so part of the power
  saving belongs to it. The gates' effect on capture-mode test coverage was
  not measured, and no unit bench checks a gate's enable on its own.
- The timing views come close to the 0.05 ns margin that the integration
  notes give the top: against flat timing on sign-off's parasitics the ECO's
  slow model reads `cd_ready` setup 0.0495 ns pessimistic and the base's
  0.044 ns, in release 1.3 as in release 1.2 (0.031 ns in release 1.1). The
  patch does not touch the port paths.
- The ECO's worst `cd_*` output path (+2.056 ns at 4.0 ns in the ECO's
  final stage) runs from `u_out.cd_data[24]` through its port buffer, which
  drives 0.173 pF to the east edge, and a hold buffer. It is met, with the
  least margin of the moved bus (release 1.1: `cd_status[2]`, +1.878 ns).

## Using it

The project needs the installed `signoff` command (the project's sign-off) and
the synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst names with their versions, plus Yosys, Verilator, OpenROAD,
KLayout and Python 3 with pytest. build/ should be a link to a folder outside
the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, testbench with coverage and mutants through sign-off, unit benches with the mutant and invariant cases and the aligner proof, the change-only proof of revision 1.3 with its lifted holds, flow through global placement, scan shift, equivalence, early sign-off, floorplan and four-state reset checks |
| `make place`, `make gds` | synthesis through detailed placement, or through routing, repair on extracted wires and GDS, into build/rfe/ (a full layout of the present RTL, which no release of 1.3 uses) |
| `make eco` | the ECO revision from the base's final database, into build/rfe_eco/, with its equivalence proof |
| `make signoff` | release 1.3: release 1.2 rebuilt from its commit and checked against its recorded DEFs, the revision patch on both revisions, both sign-off runs, the ECO revision's frozen check against release 1.2, and the project's own checks on both patched layouts with the hand-off views and the mask comparison; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make revision` | release 1.2's layouts and the revision 1.3 patch on both, into build/rev13/ |
| `make revision-diff`, `make revision-slacks` | the registers whose next state changed against release 1.2's synthesis, with their cones; the slack at their data pins on sign-off's parasitics |
| `make equiv-change`, `make equiv-change-cases` | the change-only proof of revision 1.3 against release 1.2, and the same with each hold lifted |
| `make mask-compare` | two GDS files layer by layer (`MASK_OLD`, `MASK_NEW`); fails when a base layer differs |
| `make tb-verilator`, `make tb-sim` | every testbench run in two or four states |
| `make unit` | the unit benches at `LANES` lanes |
| `make unit-invariant-cases`, `make mutant-proofs` | each mutant or broken invariant of tests/cases on a copy of the RTL, against its unit bench or by proof |
| `make metal-eco`, `make metal-eco-gds` | a metal-only ECO: the patch `METAL_PATCH` on the final database of `METAL_BASE` (the base by default), into `METAL_BUILD` |
| `make metal-eco-cases` | the bad patches and route faults that must stop the metal-only ECO stage |
| `make equiv-frozen` | the synthesized netlist against the RTL frozen at commit eae8f0d |
| `make views` | the hand-off views of both revisions (GDS, LEF, netlist, SDC, and Liberty and SPEF for the slow and the fast corner) |
| `make views-compare`, `make views-compare-signoff` | each timing model against flat timing of its layout, on its own parasitics or on those of the last sign-off runs |
| `make floorplan-picture` | the picture above, from the final DEF |
| `signoff run signoff/rfe.toml`, `signoff run signoff/rfe_eco.toml` | the whole sign-off of one revision; `signoff run signoff/rfe_eco_frozen.toml --only frozen` holds the ECO revision against release 1.2's ECO layout |

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, handshakes and colliding requests
- doc/integration.rst: both revisions' views, pins, supplies, budgets and resets for the top
- doc/design_review.rst: review findings and what covers each
- doc/verification.rst: the testbench, its runs, mutants and the scan shift check
- runs/: run table and records
- tools/README.rst: which tool runs each step, with versions
