# Markdorf-RFE

Markdorf-RFE is the multi-read erasure-fusion retry engine of an enterprise
tape drive controller. When a sub data set fails, the drive reads it again up
to four times. The engine places each read by its sync anchors, fuses the reads
symbol by symbol into one array with erasure flags, and corrects the array in
place with an iterated C1/C2 Reed-Solomon product-code decoder. It is one flat
block, `rfe`, in IHP SG13G2 at 120 MHz, with twelve single-port SRAMs and 4
symbol lanes through fusion and the C1 syndromes.

![floorplan: SRAMs, cell density, registers by unit, channels and pin groups](doc/floorplan.png)

The picture is drawn from the final DEF of release 1.2's base revision by
`make floorplan-picture` (scripts/floorplan_picture.py). The red frames are
the 87 spare groups.

## Status

Both revisions of every release are signed off. The latest is release 1.2.

| release | commit | what changed | base | ECO | record |
|---|---|---|---|---|---|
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
configuration of either revision.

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

**RTL freeze.** Release 1.0 froze the RTL at commit c7cd810, and release 1.1
at commit be9ed47 after the gates. An RTL change needs a reason from a
report, a review finding or a failing test. `make equiv-frozen` proves the
synthesized netlist against the RTL of release 1.0 (`FROZEN_COMMIT`). The
outline was derived at the first freeze from the 4-lane netlist: core
2,700.96 x 1,803.06 um, die 2,710.56 x 1,810.62 um.

## Targets and results

Figures of release 1.2 are from the clean `make signoff` of commit 6517b23
(runs/020), and those of release 1.1 from that of commit ed34194
(runs/018), unless the row names another run. The release runs gave the same
figures. runs/signoff.csv holds the recorded figures of release 1.2.

| target | requirement | 1.2 base | 1.2 ECO | 1.1 base and ECO | source |
|---|---|---|---|---|---|
| core clock | 120 MHz, setup and hold at slow, typical and fast | setup +0.705 ns (slow), hold +0.137 ns (fast), both modes | setup +0.651 ns, hold +0.136 ns, both modes; `cd_*` timed at 4.0 ns | setup +0.824 ns, hold +0.138 ns | sign-off slack |
| port budgets | `rc_*` 4.2 ns in; `cd_*` 3.3 ns (base), 4.0 ns (ECO); `reg_*` 9 ns; `scan_*` 10 ns | met | met; at the final budgets `cd_*` out +2.056 ns, `cd_ready` +0.655 ns, `rc_*` in +2.174 ns | met; ECO at the final budgets `cd_*` out +1.878 ns, `cd_ready` +0.912 ns, `rc_*` in +2.471 ns | sign-off sdc and slack; ECO final stage |
| insertion delay | at most 3.0 ns | 1.680 ns at the latest of 9,382 `clk_core` sinks, SRAM clock pins and 174 spare flops included; 1.509 ns mean arrival | same tree | 1.603 ns over 9,208 sinks; 1.451 ns mean | clock report; sign-off clocks |
| clock skew | at most 0.7 ns | 0.357 ns (clock report), 0.285 ns (sign-off) | same tree | 0.365 ns, 0.243 ns | clock report; sign-off clocks |
| port registers | sign-off's bar, at most 0.5 ns (`clk_core`) and 0.6 ns (`clk_reg`) from the mean arrival | 0.138 ns (`clk_core`), 0.011 ns (`clk_reg`) | same | 0.100 ns, 0.013 ns | clock report; sign-off clocks |
| ECO clock tree | buffers, gates and sinks as placed | | 2,002 buffers, 42 gates, 9,788 sinks, 0 differences | 1,920 buffers, 42 gates, 9,606 sinks, 0 differences | `make eco-clock-tree`, sign-off frozen |
| ECO disturbance | at most 4% of standard cells added or moved | | 74 moved (the `cd_*` port buffers), 0 added, 0.10% of 75,417 | 74 moved, 0 added, 0.10% of 73,454 | ECO final stage, sign-off frozen |
| spare cells | groups over the whole standard-cell area, about 150 um apart, 1.5 to 2% of the cells | 87 groups, 1,578 cells (2.09%), farthest row position 159.1 um | the base's spares | none | `make check-floorplan` on the final DEF |
| static IR drop | at most 3% per rail | 0.041% | 0.041% | 0.042% | sign-off ir |
| power on the workload | at most 46.5 mW (release 1.1) | 40.78 mW, of which about 2.3 mW for the spares | 40.79 mW | 38.46 mW, 38.48 mW | sign-off power |
| utilization | 54% | 54.3% on the final layout, fill left out | same cells | 53.7% | `make check-floorplan` on the final DEF |
| size | estimate about 31,000 cells | 60,254 synthesized cells, of which the two decoders take most (runs/lanes.rst) | same netlist | 60,254 | sign-off size |
| fusion cycles at 8 lanes | at most 512 | 1,024 at 4 lanes, 512 at the 8-lane scale | same RTL | same | bench `workload` |
| iteration cycles at 8 lanes | at most 1,100 plus 2 per corrected word | 1,563 at 4 lanes on the workload, 781.5 at the 8-lane scale; every set of every run within the limit | same RTL | same | bench (each set checked) |
| coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | same RTL | same | sign-off coverage |
| mutants | 85% of all, 70% in control | 26 of 30 (86.7%), 19 of 20 (95%); every survivor answered (runs/019) | same RTL | 26 of 30, 19 of 20 | sign-off mutants |
| DRC, LVS | clean | clean (the kit's extra rules and density not run) | clean (same decks) | clean | sign-off drc, lvs |
| scan | 8 chains, no mixed clocks | 398 + 2 x 1,313 + 5 x 1,314 flops, shift simulation passes; 182 spare flops off the chains | same chains | same chains | `make scan-shift` on each final netlist |
| timing views | slow and fast at the sign-off corners | within 0.008 ns of flat timing on its own extraction, 0.044 ns against sign-off's parasitics | within 0.008 ns of flat timing on its own extraction, 0.0495 ns against sign-off's parasitics (`cd_ready` setup, the model pessimistic), inside the 0.05 ns margin | within 0.004 ns of flat timing on its own extraction, 0.031 ns against sign-off's parasitics | `make views-compare`, `make views-compare-signoff` |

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
  sdc check, 23 of 23 items (runs/020).
- The mutant `rfe_iter.v:635` (`ITER_CYCLES` cleared to 8) is neither proved
  nor killed. Only its hiding invariant is asserted, in the control bench,
  against that bench's stand-in decoders. The three survivors killed in unit
  benches are not proved equal, and sign-off's draw, which runs only the
  top-level bench, still counts all five (26 of 30). Proofs of the whole
  block were not decided within 600 s (runs/019).
- The rtl check proves 31,523 of 31,535 compare points. 12 in the C1 Chien
  search rest on 64 random runs of 20,000 cycles (11 in release 1.1).
- The farthest row position lies 159.1 um from a spare group, a little over
  the 150 um aimed at. A finer grid would need about 2.5% of the cells
  (runs/020). A fix that uses a spare flop adds a register that is not on a
  scan chain.
- The spares cost about 2.3 mW on the workload: 0.92 mW in the spare flops'
  clock pins and 1.36 mW in the 82 extra clock buffers (runs/020).
- The metal-only stage was tried on logic-neutral patches only. Its patches
  name synthesized nets, which a changed synthesis may rename. The router may
  try to cure an antenna fault with a cell, which the stage then refuses.
  Power, IR drop, routing, antenna and gatesim were not run on the patched
  layouts (runs/021).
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
- The timing views of release 1.2 come closer to the 0.05 ns margin that
  doc/integration.rst gives the top: against flat timing on sign-off's
  parasitics the ECO's slow model reads `cd_ready` setup 0.0495 ns
  pessimistic, the base's 0.044 ns (0.031 ns in release 1.1).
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
| `make ci` | the test command: model tests, testbench with coverage and mutants through sign-off, unit benches with the mutant and invariant cases and the aligner proof, flow through global placement, scan shift, equivalence, early sign-off, floorplan and four-state reset checks |
| `make place`, `make gds` | synthesis through detailed placement, or through routing, repair on extracted wires and GDS, into build/rfe/ |
| `make eco` | the ECO revision from the base's final database, into build/rfe_eco/, with its equivalence proof |
| `make signoff` | both revisions to GDS, both sign-off runs and the project's own checks on both final layouts, then the hand-off views; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make tb-verilator`, `make tb-sim` | every testbench run in two or four states |
| `make unit` | the unit benches at `LANES` lanes |
| `make unit-invariant-cases`, `make mutant-proofs` | each mutant or broken invariant of tests/cases on a copy of the RTL, against its unit bench or by proof |
| `make metal-eco`, `make metal-eco-gds` | a metal-only ECO: the patch `METAL_PATCH` on the final database of `METAL_BASE` (the base by default), into `METAL_BUILD` |
| `make metal-eco-cases` | the bad patches and route faults that must stop the metal-only ECO stage |
| `make equiv-frozen` | the synthesized netlist against the RTL of release 1.0 |
| `make views` | the hand-off views of both revisions (GDS, LEF, netlist, SDC, and Liberty and SPEF for the slow and the fast corner) |
| `make views-compare`, `make views-compare-signoff` | each timing model against flat timing of its layout, on its own parasitics or on those of the last sign-off runs |
| `make floorplan-picture` | the picture above, from the final DEF |
| `signoff run signoff/rfe.toml`, `signoff run signoff/rfe_eco.toml` | the whole sign-off of one revision |

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, handshakes and colliding requests
- doc/integration.rst: both revisions' views, pins, supplies, budgets and resets for the top
- doc/design_review.rst: review findings and what covers each
- doc/verification.rst: the testbench, its runs, mutants and the scan shift check
- runs/: run table and records
- tools/README.rst: which tool runs each step, with versions
