# Markdorf-RFE

Markdorf-RFE is the multi-read erasure-fusion retry engine of an enterprise
tape drive controller. When a sub data set fails, the drive reads it again up
to four times. The engine places each read by its sync anchors, fuses the reads
symbol by symbol into one array with erasure flags, and corrects the array in
place with an iterated C1/C2 Reed-Solomon product-code decoder. It is one flat
block, `rfe`, in IHP SG13G2 at 120 MHz, with twelve single-port SRAMs and 4
symbol lanes through fusion and the C1 syndromes.

![floorplan: SRAMs, cell density, registers by unit, channels and pin groups](doc/floorplan.png)

The picture is drawn from the final DEF of the base revision by
`make floorplan-picture` (scripts/floorplan_picture.py).

## Status

Two revisions are delivered from the same frozen RTL.

| revision | pins of `cd_*` | budgets | verdict | run |
|---|---|---|---|---|
| base | north edge, east end | `rc_*` 4.2 ns in, `cd_*` 3.3 ns | SIGNOFF PASS; release run SIGNOFF PASS | `make signoff` from a clean checkout of 2b9b2d8, then `signoff run signoff/rfe.toml --release` (runs/016) |
| ECO | upper east edge | `rc_*` 4.2 ns in, `cd_*` 4.0 ns | SIGNOFF PASS; release run SIGNOFF PASS | the same `make signoff`, then `signoff run signoff/rfe_eco.toml --release` (runs/016) |

**Release 1.0** is commit 2b9b2d8. `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of it, with an empty build folder, rebuilt both
revisions to GDS and gave SIGNOFF PASS for signoff/rfe.toml and
signoff/rfe_eco.toml, and every project script passed (clock report, final
floorplan check, scan shift on both netlists, four-state reset check, the
east pin plan at the final budgets, the ECO's equivalence proof and clock tree
comparison, the hand-off views of both revisions). `signoff run --release`
then gave SIGNOFF PASS on both configurations, with the same figures as the
table below. The commits after 2b9b2d8 add the recorded figures
(runs/signoff.csv), the run records and documents, and change no RTL,
constraint, flow script, build stage or sign-off configuration.

**RTL freeze** was declared at commit c7cd810, which holds the 4-lane top,
the part-select rewrite (runs/012) and the status order of the output stage
(commit c59f04f). From then on an RTL change needs a reason from a report, a
review finding or a failing test. `make equiv-frozen` proves the synthesized
netlist against the RTL of that commit. The outline was derived at the freeze
from the 4-lane netlist: core 2,700.96 x 1,803.06 um, die 2,710.56 x
1,810.62 um.

## Targets and results

Figures are from `make signoff` run from a clean checkout of commit
2b9b2d8 (runs/016), whose layouts equal those of the frozen RTL
c7cd810, unless the row names another run. runs/signoff.csv holds the
recorded figures of both revisions.

| target | requirement | base | ECO | source |
|---|---|---|---|---|
| core clock | 120 MHz, setup and hold at slow, typical and fast | setup +0.722 ns (slow), hold +0.113 ns (fast), both modes | setup +0.722 ns, hold +0.113 ns, both modes; `cd_*` timed at 4.0 ns | sign-off slack, runs/016 |
| port budgets | `rc_*` 4.2 ns in; `cd_*` 3.3 ns (base), 4.0 ns (ECO); `reg_*` 9 ns; `scan_*` 10 ns | met | met; at the final budgets `cd_*` out +2.820 ns, `cd_ready` +1.070 ns, `rc_*` in +1.992 ns | sign-off sdc and slack; ECO stage report, runs/016 |
| insertion delay | at most 3.0 ns | 1.459 ns at the latest of 9,208 `clk_core` sinks, SRAM clock pins included; 1.397 ns mean arrival | same tree | clock report; sign-off clocks |
| clock skew | at most 0.7 ns | 0.338 ns (clock report), 0.294 ns (sign-off) | same tree | clock report; sign-off clocks |
| port registers | sign-off's bar, at most 0.5 ns (`clk_core`) and 0.6 ns (`clk_reg`) from the mean arrival | 0.141 ns (`clk_core`), 0.007 ns (`clk_reg`) | same | sign-off clocks |
| ECO clock tree | buffers, gates and sinks as placed | | 1,642 buffers, 8 gates, 9,606 sinks, 0 differences | `make eco-clock-tree`, sign-off frozen |
| ECO disturbance | at most 4% of standard cells added or moved | | 74 moved (the `cd_*` port buffers), 0 added, 0.09% of 81,004 | ECO final stage, sign-off frozen |
| static IR drop | at most 3% per rail | 0.047% (`VDD`), 0.034% (`VSS`) | 0.047% (`VDD`), 0.034% (`VSS`) | sign-off ir |
| utilization | 54% | 54.8% on the final layout, fill left out | same cells | `make check-floorplan` on the final DEF |
| size | estimate about 31,000 cells | 69,624 synthesized cells (sign-off size), of which the two decoders take about 53,000 (runs/lanes.rst) | same netlist | sign-off size |
| fusion cycles at 8 lanes | at most 512 | 1,024 at 4 lanes, 512 at the 8-lane scale | same RTL | bench `workload` |
| iteration cycles at 8 lanes | at most 1,100 plus 2 per corrected word | 1,563 at 4 lanes on the workload, 781.5 at the 8-lane scale; every set of every run within the limit | same RTL | bench (each set checked) |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | same RTL | sign-off coverage |
| mutants | 85% of all, 70% in control | 27 of 30 (90%), 19 of 20 (95%) | same RTL | sign-off mutants; survivors in runs/015 |
| DRC, LVS | clean | clean (the kit's extra rules and density not run) | clean (same decks) | sign-off drc, lvs |
| scan | 8 chains, no mixed clocks | 398 + 2 x 1,313 + 5 x 1,314 flops, shift simulation passes | same chains | `make scan-shift` on each final netlist |
| power | | 58.2 mW on the workload | same | sign-off power |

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
  runs/013).
- Four mutants survive the draw (runs/015). No test at the ports can tell
  them from the design, by our own argument for each, which the tool has not
  proved. Unit bench checks catch two of them at their units' interfaces.
- The rtl check proves 31,525 of 31,535 compare points; 10 in the C1 Chien
  search rest on 64 random runs of 20,000 cycles.
- The kit's extra DRC rules and the density check were not run: sign-off
  leaves the extra rules out above 10,000 cells, at release too.
- The hand-off timing models use the flow's nominal extraction at both corners
  and leave out exceptions with `-through` or `-to` (doc/integration.rst).
- `scan_in[0]` and `scan_in[1]` sit at the south-west corner, away from the
  other scan pins, and `scan_out` is not in bit order along the edge.
- The frozen RTL missed placement by 0.464 ns (5.6% of the period, plan 5%)
  on a count of the iteration control; the tree stage's repair met it, and it
  stays met to sign-off (runs/016).

## Using it

The project needs the installed `signoff` command (the project's sign-off) and
the synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst names with their versions, plus Yosys, Verilator, OpenROAD,
KLayout and Python 3 with pytest. build/ should be a link to a folder outside
the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, testbench with coverage and mutants through sign-off, unit benches, flow through global placement, scan shift, equivalence, early sign-off, floorplan and four-state reset checks |
| `make place`, `make gds` | synthesis through detailed placement, or through routing, repair on extracted wires and GDS, into build/rfe/ |
| `make eco` | the ECO revision from the base's final database, into build/rfe_eco/, with its equivalence proof |
| `make signoff` | both revisions to GDS, both sign-off runs and the project's own checks on both final layouts, then the hand-off views; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make tb-verilator`, `make tb-sim` | every testbench run in two or four states |
| `make unit` | the unit benches at `LANES` lanes |
| `make equiv-frozen` | the synthesized netlist against the RTL of the freeze |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty for slow and fast, netlist, SPEF, SDC) |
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
