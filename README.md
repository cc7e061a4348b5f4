# Markdorf-RFE

Markdorf-RFE is the multi-read erasure-fusion retry engine of an enterprise
tape drive controller. When a sub data set fails, the drive reads it again up
to four times. The engine places each read by its sync anchors, fuses the reads
symbol by symbol into one array with erasure flags, and corrects the array in
place with an iterated C1/C2 Reed-Solomon product-code decoder. It is one flat
block, `rfe`, in IHP SG13G2 at 120 MHz, with twelve single-port SRAMs.

![routed layout](doc/layout.png)

**Status: not signed off.** The block is routed to GDS, and the last whole
sign-off run (`make signoff` from a clean checkout, runs/011) passed every
check but one: timing in both modes at
every corner, electrical limits, DRC, LVS, clocks, crossings, equivalence,
routing, antennas, power and IR drop, with the testbench on the RTL and both
netlists. The mutant check cannot run on this design because of a fault in
the simulator that the check uses (see open items). The ECO revision has not
been started.

**RTL freeze** was declared at commit 23c3133. From then on an RTL change
needs a reason from a report, a review finding or a failing test, and the
outline stays at the core of 2,747.04 x 1,833.30 um measured on that RTL.

## Targets and results

Figures are from the third whole sign-off run (runs/011; RTL of commit
23c3133, flow of e1f146b), unless the row names another run. runs/signoff.csv
holds that run's recorded figures.

| target | requirement | result |
|---|---|---|
| core clock | 120 MHz, setup and hold at slow, typical and fast | setup +0.518 ns (slow), hold +0.126 ns (fast), both modes |
| port budgets | `rc_*` 4.2 ns in, `cd_*` 3.3 ns, `reg_*` 9 ns, `scan_*` 10 ns | met (slack and sdc checks pass) |
| east pin plan | `cd_*` 4.0 ns, `rc_*` 4.2 ns, pins on the east edge | +1.875 ns out, +0.491 ns on `cd_ready`, +2.438 ns in (`make east-pins`, runs/011) |
| insertion delay | at most 3.0 ns | 1.757 ns at the latest of 9,716 `clk_core` sinks, SRAM clock pins included (clock report); 1.62 ns mean arrival (sign-off) |
| clock skew | at most 0.7 ns | 0.410 ns (clock report), 0.40 ns (sign-off) |
| static IR drop | at most 3% per rail | 0.094% |
| utilization | 54% | 55.1% |
| size | about 31,000 cells | 75,160 synthesized cells (open, runs/lanes.rst) |
| fusion cycles at 8 lanes | at most 512 | 512 (bench `workload`) |
| iteration cycles at 8 lanes | at most 1,100 plus 2 per corrected word | 1,035 on the workload; every set of every run within the limit (the bench checks each) |
| coverage | 90% of lines and branches | 99.3% of lines, 98.0% of branches |
| DRC, LVS | clean | clean (the kit's extra rules and density not run) |
| scan | 8 chains, no mixed clocks | 398 + 5 x 1,386 + 2 x 1,387 flops, shift simulation passes on the final netlist (runs/011) |
| power | | 58.1 mW on the workload |

The design is one flat level, so there is no flat-timing script across a
hierarchy: sign-off times the whole block.

Open items, each also a row of `signoff/pending`:

- Mutants: with no mutant on, the check's own simulation of the flat RTL
  fails, because its simulator (Verilator 5.046) misreads the form in which
  Yosys writes part-select writes with a signal start. Yosys proves that form
  equal to the RTL, and the same netlist with those selects written as shifts
  passes every run (runs/010). The item is listed as a fault of the command
  (`tool:`). Our own check, `make mutants-own`, stands in for the three
  modules that hold these writes and catches 10 of 10 hand-made mutants. A
  trial draw with those modules kept out caught 26 of 30 (bar 26) and 19 of
  20 in control logic (bar 14); none of its survivors changes anything at the
  ports.
- Size: the decoders alone are about 53,000 cells, against a block estimate of
  31,000. The locked planned size (62,000) is twice the specification's figure.

## Using it

The project needs the installed `signoff` command (the project's sign-off) and
the synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst names with their versions, plus Yosys, Verilator, OpenROAD,
KLayout and Python 3 with pytest. build/ should be a link to a folder outside
the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, testbench with coverage and mutants through sign-off, flow through global placement, scan shift, equivalence, early sign-off, floorplan and four-state reset checks, own mutant check |
| `make place`, `make gds` | synthesis through detailed placement, or through routing, repair on extracted wires and GDS, into build/rfe/ |
| `make east-pins` | the ECO's east pin plan timed on the routed base at the final budgets |
| `make signoff` | everything to GDS, the whole sign-off and the project's own checks on the final layout |
| `make tb-verilator`, `make tb-sim` | every testbench run in two or four states |
| `make unit`, `make mutants-own` | the unit benches; the own mutant check of C1 write-back and C2 control |
| `make views` | the hand-off views (GDS, LEF, Liberty for slow and fast, netlist, SPEF, SDC) |
| `signoff run signoff/rfe.toml` | the whole sign-off |

## Documents

- doc/specification.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, registers, handshakes and colliding requests
- doc/integration.rst: views, pins, supplies, budgets and resets for the top
- doc/design_review.rst: review findings and what covers each
- doc/verification.rst: the testbench, its runs and the scan shift check
- runs/: run table and records
- tools/README.rst: which tool runs each step, with versions
